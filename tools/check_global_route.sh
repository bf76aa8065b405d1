#!/usr/bin/env bash
# Passes a global route log whose last pass left no gcell edge short of tracks.
# laypnr reports overflow against the layer reserves as GRT-9010, and says there whether the edges over the
# reserve still have free tracks; a pass that it did not finish, or an edge without free tracks, fails.
set -euo pipefail
log=$1
last=$(sed -n '/^global route: last pass$/,/^global route: last pass done$/p' "$log")
if ! grep -q "^global route: last pass done$" <<<"$last"; then
    echo "global route: no finished last pass in $log"
    exit 1
fi
if grep "GRT-9010" <<<"$last" | grep -vq "all have free tracks"; then
    grep "GRT-9010" <<<"$last" | tail -1
    echo "global route: gcell edges short of tracks, so detailed routing is not started"
    exit 1
fi
grep "GRT-9010" <<<"$last" | tail -1 || echo "global route: no overflow"
