#!/usr/bin/env bash
# Tool layer: the team's synthesis, layout, simulation and equivalence tools must be on the path
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
