#!/bin/bash
# Functional ECO on a routed layout, in sessions: edit and place, route the touched nets with every other route
# held, repair the new logic on extracted wires, route what the repair touched, then the final session.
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

# The touched nets routed with the others held as special wiring, then spliced into the session's DEF. Where the
# router finds no way into a new cell's pin, the held nets over that cell are routed too, and it starts again.
route_held() {
  local name=$1 edited=$2 list=$3 routed=$4
  if [ ! -s "$list" ]; then
    echo "functional eco: $name has no nets to route"
    cp "$edited" "$routed"
    return
  fi
  cp "$work/$name.cells.txt" "$work/$name.free.txt"
  for try in 1 2 3 4 5 6; do
    python3 "$FLOW_DIR/def_hold.py" hold --def "$edited" --route "$list" --lef "$PLATFORM_DIR/lef/sg13g2_tech.lef" \
      --free-cells "$work/$name.free.txt" --cell-lef "$PLATFORM_DIR/lef/sg13g2_stdcell.lef" \
      --released "$work/$name.released.txt" --out "$work/$name.hold.def" | tee "$logs/$name.hold.log"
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
  grep "held route:" "$logs/$name.log"
  grep -q "held route: 0 violations" "$logs/$name.log" || { echo "functional eco: $name left violations"; exit 1; }
  cat "$list" "$work/$name.released.txt" "$work/$name.beside.txt" > "$work/$name.all.txt"
  python3 "$FLOW_DIR/def_hold.py" splice --def "$edited" --route "$work/$name.all.txt" --routed "$work/$name.held.def" \
    --out "$routed" | tee "$logs/$name.splice.log"
  grep -q ", 0 of them without wires" "$logs/$name.splice.log" || { echo "functional eco: $name left nets open"; exit 1; }
  rm -f "$work/$name.hold.def" "$work/$name.held.def"
}

# The touched nets routed on the layout as it stands, the router free to move neighbours to make way
route_open() {
  local name=$1 edited=$2 list=$3 routed=$4
  if [ ! -s "$list" ]; then
    echo "functional eco: $name has no nets to route"
    cp "$edited" "$routed"
    return
  fi
  session "$name" OPEN_DEF="$edited" OPEN_NAME="$name" ROUTED_DEF="$routed" $PNR_RUN "$FLOW_DIR/route_open.tcl"
  grep "open route:" "$logs/$name.log"
  grep -q "open route: 0 violations" "$logs/$name.log" || { echo "functional eco: $name left violations"; exit 1; }
}
route=${ECO_ROUTE:-open}

[ "$from" = edit ] && session edit $PNR_RUN "$FLOW_DIR/functional_eco.tcl"
[ "$from" = repair ] || route_$route route1 "$work/edit.def" "$work/route1.txt" "$work/routed1.def"
session repair ECO_ROUTED_DEF="$work/routed1.def" $PNR_RUN "$FLOW_DIR/functional_eco_repair.tcl"
route_$route route2 "$work/repair.def" "$work/route2.txt" "$work/routed2.def"
session final ECO_ROUTED_DEF="$work/routed2.def" $PNR_RUN "$FLOW_DIR/functional_eco_final.tcl"
python3 scripts/def_changes.py --start "$ECO_START_DEF" --def "$STAGE_DEF" --out "$REPORTS_DIR/${ECO_NAME}_changes.txt"
cat "$REPORTS_DIR/${ECO_NAME}_summary.txt"
head -7 "$REPORTS_DIR/${ECO_NAME}_changes.txt"
