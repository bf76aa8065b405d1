#!/usr/bin/env bash
# Equivalence of a netlist to the RTL: equiv.sh NETLIST STAGES_DIR WORK_DIR
# DESIGN_JSON names another design.json for the RTL, whose paths count from the project's root.
# Seen to fail (not equivalent, exit 1) on a copy of the placed netlist with one nand2 made a nor2.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"

[ -f "$netlist" ] || { echo "equiv: missing $1"; exit 2; }
[ -f "$stages/hints.lec" ] || { echo "equiv: no stages in $2; synthesis must write them"; exit 2; }

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in"
mkdir -p "$work/in"

libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-$root/design.json}")
defines=()
for define in ${RTL_DEFINES:-}; do defines+=(-D "$define"); done

# Reference without the scan outputs, which the RTL ties low
(cd "$root" && gatesyn ref --top pcl_top "${defines[@]}" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $rtl) > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 2; }

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+pcl_top\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: no declaration of scan_out in the netlist")
open(sys.argv[2], "w").write(text)
PY

cp -r "$stages" "$work/in/stages"

sed -e "s|@LIBERTY@|$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')|" \
    -e "s|@THREADS@|${EQUIV_THREADS:-3}|" -e "s|@BUDGET@|${EQUIV_BUDGET_S:-3600}|" \
    "$root/tools/equiv/job.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equiv: the netlist equals the RTL" ;;
    1) echo "equiv: FAIL, not equivalent (log in $work/run.log)" ;;
    2) echo "equiv: FAIL, no answer within the budget (log in $work/run.log)" ;;
    *) echo "equiv: FAIL, the checker refused the job or could not run (exit $status, log in $work/run.log)" ;;
esac
exit $status
