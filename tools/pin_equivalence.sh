#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# pin_equivalence.sh : eqcheck of a netlist copy against its original
# ------------------------------------------------------------------------------
# usage: tools/pin_equivalence.sh GOLDEN.v CANDIDATE.v WORK_DIR
# Functional mode (scan_en and test_mode held at 0), registers paired by
# name, and each library clock gate read as the enable of its flops, so a
# tied enable pin is judged by what its registers load. PROOF_MODE=capture
# holds the capture cycle instead (test_mode 1, scan_en 0, both reset pins
# 1). The exit status is eqcheck's: 0 equivalent, 1 not equivalent, 2 no
# answer, 3 and up refused. PROOF_THREADS sets the threads (2).
# In capture mode a difference leaves its first witness in
# WORK_DIR/witness.txt: a line "frames N", a line "complete yes|no", then
# one line a value, "register NAME 0|1", "input PORT 0|1" or "other NAME
# 0|1".
set -uo pipefail

golden=$(readlink -f "$1")
candidate=$(readlink -f "$2")
work=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
[ -f "$golden" ] && [ -f "$candidate" ] || { echo "pin_equivalence: missing netlist"; exit 5; }
case ${PROOF_MODE:-functional} in
  functional) constants="{scan_en: 0, test_mode: 0}" ;;
  capture)    constants="{scan_en: 0, test_mode: 1, rst_n: 1, aresetn: 1}" ;;
  *)          echo "pin_equivalence: unknown PROOF_MODE $PROOF_MODE"; exit 5 ;;
esac

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# With control_rule on, eqcheck 0.14.0 left every clock gate without a
# partner and gave no answer (exit 2), so the rule is off. Glitches on
# clocks and resets then go unseen, and each register is judged by what
# it loads.
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: 'mullein_hil'"
  echo "verilog_design2_top: 'mullein_hil'"
  printf "liberty_files: ['%s', '%s', '%s']\n" "${libs[@]}"
  echo "registers: paired"
  echo "clock: ['clk', 'aclk']"
  echo "constants: $constants"
  echo "clock_gates: as_enables"
  echo "control_rule: off"
  echo "threads: ${PROOF_THREADS:-2}"
  echo "budget_wall_s: 600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > result.txt 2>&1
status=$?
rm -f in/golden.v in/candidate.v witness.txt

# First witness of the report, for a capture pattern. Its register names
# carry the pin as ":q".
if [ "$status" -eq 1 ] && [ "${PROOF_MODE:-functional}" = capture ]; then
  python3 - report.json > witness.txt <<'WITNESS' || { echo "pin_equivalence: no witness in report.json"; exit 6; }
import json, re, sys
differences = json.load(open(sys.argv[1]))["comparison"]["differences"]
first = differences[0]
print("frames", first["frames"])
print("complete", "yes" if first["witness_complete"] else "no")
for name, value in sorted(first["witness"].items()):
    if name.endswith(":q"):
        print("register", name[:-2], value)
    elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name):
        print("input", name, value)
    else:
        print("other", name, value)
WITNESS
fi
if grep -q "Verdict" result.txt; then
  grep -h "Verdict" result.txt | sed 's/^.*\] //' | cut -c1-200
else
  tail -3 result.txt
fi
exit $status
