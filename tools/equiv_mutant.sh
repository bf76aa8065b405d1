#!/usr/bin/env bash
# Equivalence of a mutant to the RTL: equiv_mutant.sh NAME [WORK_DIR]
# NAME is a row of equiv/mutants.txt, which gives the slice count, the patch in tests/mutants that
# makes the mutant, the top of the proof, the job and how the SRAM macros are seen (lib: boxes from
# their Liberty, pins: the stand-ins of tests/mutants/macro_pins.sv). The mutant is a patched copy of
# rtl/ in WORK_DIR/src (default build/mut-eq/NAME).
# Seen to fail (not equivalent, exit 1) on bistslot-hdr, whose mutant sends idle slots during BIST.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
row=$(awk -v name="$1" '$1 == name' "$root/tools/equiv/mutants.txt")
[ -n "$row" ] || { echo "equiv_mutant: no proof named $1 in tools/equiv/mutants.txt"; exit 4; }
read -r name slices patch top job macros <<< "$row"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# The checker refuses paths through links and inputs in its own folder
mkdir -p "${2:-$root/build/mut-eq/$name}"
work=$(realpath "${2:-$root/build/mut-eq/$name}")
rm -rf "$work/in" "$work/src"
mkdir -p "$work/in" "$work/src"

# Scratch copy of the RTL with the mutant
cp -r "$root/rtl" "$work/src/rtl"
[ "$patch" = - ] || patch -s -p1 -d "$work/src" < "$root/tests/mutants/$patch.patch"

defines=()
[ "$slices" = 2 ] || defines=(-D "PCL_NUM_SLICES=$slices")
extras=("$root/tests/mutants/scopes.sv" "$root/tests/mutants/tops.sv")
libraries=()
liberty=""
case $macros in
  lib)
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
      libraries+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
      liberty="$liberty${liberty:+, }'$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
    done
    ;;
  pins) extras+=("$root/tests/mutants/macro_pins.sv") ;;
  *) echo "equiv_mutant: macros must be lib or pins, not $macros"; exit 4 ;;
esac
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# References of the RTL and of the mutant; the mutant goes to gates, which the checker takes as
# the candidate, and its few x (case defaults that no select reaches) read as 0
(cd "$root" && gatesyn ref --top "$top" --ignore-assertions "${defines[@]}" "${libraries[@]}" \
    --findings "$work/golden.findings" -o "$work/in/golden.v" $rtl "${extras[@]}") > "$work/golden.log" 2>&1 \
    || { tail -20 "$work/golden.log"; exit 4; }
(cd "$work/src" && gatesyn ref --top "$top" --ignore-assertions "${defines[@]}" "${libraries[@]}" \
    --findings "$work/mutant.findings" --json "$work/mutant.json" -o "$work/mutant_ref.v" $rtl "${extras[@]}") \
    > "$work/mutant.log" 2>&1 || { tail -20 "$work/mutant.log"; exit 4; }
(cd "$work" && yosys -q -l gates.log -p 'read_json mutant.json; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr in/mutant.v') \
    || { tail -20 "$work/gates.log"; exit 4; }

sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|${EQUIV_THREADS:-3}|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET_S:-1200}|" "$root/tools/equiv/mutant_$job.yaml" > "$work/job.yaml"

# EQUIV_CPUS (a taskset list) holds the checker to those cores, as its threads key alone does not
pin=()
[ -z "${EQUIV_CPUS:-}" ] || pin=(taskset -c "$EQUIV_CPUS")
cd "$work"
status=0
"${pin[@]}" eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -a "Verdict:" run.log | tail -1 || tail -5 run.log
case $status in
  0) echo "equiv_mutant: $name is equivalent to the RTL" ;;
  1) echo "equiv_mutant: $name differs from the RTL (log in $work/run.log)" ;;
  2) echo "equiv_mutant: $name undecided, no answer within the budget, not a pass (log in $work/run.log)" ;;
  *) echo "equiv_mutant: $name, the checker refused the job or could not run (exit $status, log in $work/run.log)" ;;
esac
exit $status
