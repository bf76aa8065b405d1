#!/bin/bash
# Functional ECO on a routed layout, in sessions: edit and place, route the touched nets with the clock nets and
# the nets on paths with little slack held, repair on extracted wires and route what the repair touched (twice),
# then the final session.
# Called by flow/functional_eco.mk, which sets the layout tool's command (PNR_RUN) and the paths.
set -euo pipefail

layout=$ECO_LAYOUT
work=$layout/work
logs=$layout/logs
export ECO_WORK=$work REPORTS_DIR=$layout/reports
mkdir -p "$work" "$logs" "$REPORTS_DIR"
# ECO_FROM=route1 or repair starts again after a session that stands, for work on the later ones
from=${ECO_FROM:-edit}
[ "$from" = edit ] && rm -f "$work"/*

session() {
  local log=$logs/$1.log
  shift
  echo "functional eco: $(basename "$log" .log), log in $log"
  env "$@" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
}

# The touched nets routed on the layout as it stands, with the guarded nets (clock nets and those on paths with
# little slack, from the edit session) held as special wiring: the router may move only the other neighbours
route_guarded() {
  local name=$1 edited=$2 list=$3 routed=$4
  if [ ! -s "$list" ]; then
    echo "functional eco: $name has no nets to route"
    cp "$edited" "$routed"
    return
  fi
  cp "$work/$name.cells.txt" "$work/$name.free.txt"
  for try in 1 2 3 4 5 6; do
    python3 "$FLOW_DIR/def_hold.py" hold --def "$edited" --route "$list" --hold-only "$work/guarded_nets.txt" \
      --lef "$PLATFORM_DIR/lef/sg13g2_tech.lef" --free-cells "$work/$name.free.txt" \
      --cell-lef "$PLATFORM_DIR/lef/sg13g2_stdcell.lef" --released "$work/$name.released.txt" \
      --out "$work/$name.hold.def" | tee "$logs/$name.hold.log"
    if env HOLD_DEF="$work/$name.hold.def" HOLD_NAME="$name" ROUTED_DEF="$work/$name.held.def" \
        RELEASED_NETS="$work/$name.beside.txt" \
        $PNR_RUN "$FLOW_DIR/route_held.tcl" > "$logs/$name.log" 2>&1; then
      break
    fi
    grep -q "DRT-0073" "$logs/$name.log" || { tail -20 "$logs/$name.log"; exit 1; }
    grep -o "No access point for [^ /]*" "$logs/$name.log" | awk '{print $5}' | sort -u >> "$work/$name.free.txt"
    echo "functional eco: $name try $try, no way into pins of $(grep -c . "$work/$name.free.txt") new cells so far"
    [ "$try" -lt 6 ] || { echo "functional eco: $name found no way into every pin"; exit 1; }
  done
  grep "held route" "$logs/$name.log"
  grep -q "held route: 0 violations" "$logs/$name.log" || { echo "functional eco: $name left violations"; exit 1; }
  echo "functional eco: $name released $(cat "$work/$name.released.txt" "$work/$name.beside.txt" | sort -u | grep -c .) guarded nets"
  python3 "$FLOW_DIR/def_hold.py" splice --def "$edited" --route all --needed "$list" \
    --routed "$work/$name.held.def" --out "$routed" | tee "$logs/$name.splice.log"
  grep -q ", 0 of them without wires" "$logs/$name.splice.log" || { echo "functional eco: $name left nets open"; exit 1; }
  rm -f "$work/$name.hold.def" "$work/$name.held.def"
}


[ "$from" = edit ] && session edit $PNR_RUN "$FLOW_DIR/functional_eco.tcl"
[ "$from" = repair ] || route_guarded route1 "$work/edit.def" "$work/route1.txt" "$work/routed1.def"
# Repair on extracted wires and routing of what it touched, in rounds: the second round mends what the first
# round's routing left (ECO_REPAIR_ROUNDS)
rounds=${ECO_REPAIR_ROUNDS:-2}
for round in $(seq 1 "$rounds"); do
  next=$((round + 1))
  tag=routed; [ "$round" -gt 1 ] && tag=routed$round
  session repair$([ "$round" -gt 1 ] && echo "$round") ECO_ROUTED_DEF="$work/routed$round.def" ECO_NEXT_ROUTE=route$next \
    ECO_REPAIRED_DEF="$work/repair$round.def" ECO_REPAIR_TAG=$tag $PNR_RUN "$FLOW_DIR/functional_eco_repair.tcl"
  route_guarded route$next "$work/repair$round.def" "$work/route$next.txt" "$work/routed$next.def"
done
session final ECO_ROUTED_DEF="$work/routed$((rounds + 1)).def" $PNR_RUN "$FLOW_DIR/functional_eco_final.tcl"
python3 scripts/def_changes.py --start "$ECO_START_DEF" --def "$STAGE_DEF" --out "$REPORTS_DIR/${ECO_NAME}_changes.txt"
cat "$REPORTS_DIR/${ECO_NAME}_summary.txt"
head -7 "$REPORTS_DIR/${ECO_NAME}_changes.txt"
