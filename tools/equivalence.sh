#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equivalence.sh : eqcheck of a layout netlist against the RTL
# ------------------------------------------------------------------------------
# usage: tools/equivalence.sh DATABASE SYNTH_DIR WORK_DIR [break | differs]
# REFERENCE_RTL, when set, lists the RTL files of the reference in place of
# design.json's list, in the same order.
# PROOF_MODE=capture holds test_mode at 1 and scan_en at 0, the scan capture
# cycle, in place of the functional mode with both at 0.
# With "break" one gate of the netlist copy is swapped, and the run must then
# find a difference (exit 1); this is how the check is seen to fail. With
# "differs" the netlist is taken as it is and must differ from the
# reference (exit 1), for a netlist that does not hold the change.
set -euo pipefail

database=$(readlink -f "$1")
synth_dir=$(readlink -f "$2")
work=$3
mode=${4:-}
root=$(pwd)
case ${PROOF_MODE:-functional} in
  functional) test_mode=0 ;;
  capture)    test_mode=1 ;;
  *) echo "equivalence: unknown PROOF_MODE $PROOF_MODE"; exit 2 ;;
esac
case $mode in
  ""|break|differs) ;;
  *) echo "equivalence: unknown argument $mode"; exit 2 ;;
esac
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

[ -f "$database" ] || { echo "equivalence: no database $1"; exit 2; }
[ -d "$synth_dir/stages" ] || { echo "equivalence: no synthesis stages in $2"; exit 2; }

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# netlist of the layout
printf 'read_db %s\nwrite_verilog %s\n' "$database" "$work/layout.v" > "$work/write_netlist.tcl"
laypnr -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

# scan outputs leave both sides, because the RTL ties them low
python3 - "$work/layout.v" "$work/in/net.v" "$mode" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r',\s*\n\s*scan_out\);', ');', text, count=1)
text, decls = re.subn(r'output \[11:0\] scan_out;', 'wire [11:0] scan_out;', text, count=1)
if ports != 1 or decls != 1:
    sys.exit("equivalence: scan_out port not found in the layout netlist")
if sys.argv[3] == "break":
    text, swaps = re.subn(r'\bsg13g2_nand2_1\b', 'sg13g2_nor2_1', text, count=1)
    if swaps != 1:
        sys.exit("equivalence: no gate to swap")
open(sys.argv[2], 'w').write(text)
PY

# reference from the RTL
if [ -n "${REFERENCE_RTL:-}" ]; then
  read -r -a rtl <<< "$REFERENCE_RTL"
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
for index in "${!rtl[@]}"; do
  case ${rtl[$index]} in
    /*) ;;
    *) rtl[$index]=$root/${rtl[$index]} ;;
  esac
  [ -f "${rtl[$index]}" ] || { echo "equivalence: no RTL file ${rtl[$index]}"; exit 2; }
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top mullein_hil "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1
cp -r "$synth_dir/stages" "$work/in/stages"

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'mullein_hil'"
  echo "verilog_design2_top: 'mullein_hil'"
  printf "liberty_files: ['%s', '%s', '%s']\n" "${libs[@]}"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'aclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: $test_mode}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  # The swapped gate of the bad input is searched from a reset: from any
  # power-up, eqcheck found it in one run and ended undecided (exit 2,
  # asking for the reset) in another on the same netlist. The check of
  # the real netlist keeps every power-up.
  if [ "$mode" = "break" ]; then
    echo "reset: {rst_n: 0, aresetn: 0}"
    echo "reset_cycles: 8"
  fi
  echo "budget_wall_s: 1200"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > result.txt 2>&1
status=$?
set -e
grep -h "Verdict" result.txt || tail -5 result.txt
if [ "$mode" = "break" ]; then
  [ $status -eq 1 ] && { echo "equivalence: the swapped gate was found, as expected"; exit 0; }
  echo "equivalence: the swapped gate was NOT found (exit $status)"; exit 1
fi
# DIFFERS_AT, when set, is a pattern that the points found to differ must
# match, so that a difference elsewhere does not stand in for the expected one.
if [ "$mode" = "differs" ]; then
  [ $status -eq 1 ] || { echo "equivalence: no difference was found (exit $status)"; exit 1; }
  if [ -n "${DIFFERS_AT:-}" ] && ! grep "points that differ" result.txt | grep -q -- "$DIFFERS_AT"; then
    echo "equivalence: the points that differ do not match $DIFFERS_AT"; exit 1
  fi
  echo "equivalence: the netlist differs from the reference, as expected"; exit 0
fi
exit $status
