#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_capture.sh : scan capture runs, redundancy proofs and verdict
# ------------------------------------------------------------------------------
# usage: scripts/scan_capture.sh NETLIST FOLDER (settings as scripts/checks.mk passes them)
set -uo pipefail

netlist=$1
folder=$2
jobs=${CAPTURE_JOBS:-4}
chunk=64

cannot_run() {
  echo "ERROR: $1"
  echo "SCAN CAPTURE FAIL (the check could not run)"
  exit 2
}

[ -n "$netlist" ] && [ -f "$netlist" ] || cannot_run "no netlist '$netlist'"
for name in CAPTURE_TEST_ENABLE CAPTURE_PATTERNS CAPTURE_SEED CAPTURE_ALONE CAPTURE_ALONE_PATTERNS CAPTURE_AIMED \
  CHECK_OPENROAD PROOF_RUN; do
  [ -n "${!name:-}" ] || cannot_run "$name is not set"
done
case $CAPTURE_AIMED in
  yes | no) ;;
  *) cannot_run "CAPTURE_AIMED is $CAPTURE_AIMED, not yes or no" ;;
esac
rm -rf "$folder"
mkdir -p "$folder/runs" "$folder/proofs"
start=$(date +%s)

# ------------------------------------------------------------------ chains and selectors

CHECK_NETLIST=$netlist CHAIN_INCLUDE=$folder/chains.svh $CHECK_OPENROAD scripts/chain_lengths.tcl \
  > "$folder/chains.log" 2>&1 || { cat "$folder/chains.log"; cannot_run "the chains could not be traced"; }
grep -E "PASS|FAIL" "$folder/chains.log" | tail -1
CHECK_NETLIST=$netlist CAPTURE_DIR=$folder $CHECK_OPENROAD scripts/capture_faults.tcl \
  > "$folder/faults.log" 2>&1 || { grep -vE "^\[(INFO|WARNING)" "$folder/faults.log"; cannot_run "the gates could not be read"; }
grep -E "^(target|  test enable|.* (PASS|FAIL)$)|^CAPTURE" "$folder/faults.log"
gates=$(($(wc -l < "$folder/gates.tsv") - 1))

# ------------------------------------------------------------------ simulation
# Slices of the pattern set with every gate faulted at once, one polarity a
# machine, and a few gates with each fault alone on the first patterns.

simulate() {
  echo "SIM_THREADS=1 tools/run_sim.sh $folder/runs/$1.log scan_capture_tb 1 +incdir+$folder" \
    "scripts/scan_capture_tb.sv $folder/capture_netlist.v +seed=$CAPTURE_SEED +first=$2 +patterns=$3" \
    "+gate1=$4 +value1=0 +gate2=$4 +value2=1 > /dev/null"
}
{
  for ((first = 0; first < CAPTURE_PATTERNS; first += chunk)); do
    count=$((CAPTURE_PATTERNS - first < chunk ? CAPTURE_PATTERNS - first : chunk))
    simulate "$(printf 'grouped_%06d' "$first")" "$first" "$count" -1
  done
  for ((sample = 0; sample < CAPTURE_ALONE; sample++)); do
    gate=$(((2 * sample + 1) * gates / (2 * CAPTURE_ALONE)))
    simulate "$(printf 'alone_%04d' "$gate")" 0 "$CAPTURE_ALONE_PATTERNS" "$gate"
  done
} > "$folder/runs.txt"
simulation_start=$(date +%s)
xargs -P "$jobs" -I{} sh -c '{}' < "$folder/runs.txt" \
  || cannot_run "a simulation failed (logs in $folder/runs)"
echo "simulation: $(wc -l < "$folder/runs.txt") runs in $(($(date +%s) - simulation_start)) s"

# ------------------------------------------------------------------ proofs

CAPTURE_DIR=$folder tclsh scripts/capture_report.tcl plan || cannot_run "no proof plan"
prove() {
  local gate=$1 value=$2 name=$3
  local work=$folder/proofs/${gate}_$value
  tclsh scripts/tie_gate_pin.tcl "$netlist" "$name" "$value" "$work/tied.v" > /dev/null || return 2
  $PROOF_RUN "$netlist" "$work/tied.v" "$work" > "$work/verdict.txt" 2>&1
  local status=$?
  rm -f "$work/tied.v"
  echo "$gate $value $status" > "$folder/proofs/${gate}_$value.status"
}
export -f prove
export folder netlist PROOF_RUN
proof_start=$(date +%s)
awk '{print $1, $2, $3}' "$folder/proofs.todo" \
  | xargs -r -P "$(( jobs > 1 ? jobs / 2 : 1 ))" -L 1 bash -c 'prove "$@"' _ \
  || cannot_run "a proof could not be run (folders in $folder/proofs)"
echo "proofs: $(wc -l < "$folder/proofs.todo") in $(($(date +%s) - proof_start)) s"

# ------------------------------------------------------------------ aimed patterns
# Each fault that the random loads miss and the proof finds not redundant
# is proved again in the capture cycle, and the witness of that proof is
# loaded as one more pattern. CAPTURE_AIMED=no leaves them out, which only
# the bad input does.

aim_start=$(date +%s)
: > "$folder/aims.todo"
if [ "$CAPTURE_AIMED" = yes ]; then
  CAPTURE_DIR=$folder tclsh scripts/capture_report.tcl aim || cannot_run "no list of faults to aim at"
else
  echo "aimed patterns left out (CAPTURE_AIMED=no)"
fi
aim() {
  local gate=$1 value=$2 name=$3
  local work=$folder/aims/${gate}_$value
  tclsh scripts/tie_gate_pin.tcl "$netlist" "$name" "$value" "$work/tied.v" > /dev/null || return 2
  PROOF_MODE=capture $PROOF_RUN "$netlist" "$work/tied.v" "$work" > "$work/verdict.txt" 2>&1
  local status=$?
  rm -f "$work/tied.v"
  echo "$gate $value $status" > "$folder/aims/${gate}_$value.status"
}
export -f aim
awk '{print $1, $2, $3}' "$folder/aims.todo" \
  | xargs -r -P "$(( jobs > 1 ? jobs / 2 : 1 ))" -L 1 bash -c 'aim "$@"' _ \
  || cannot_run "a capture proof could not be run (folders in $folder/aims)"
CAPTURE_DIR=$folder tclsh scripts/capture_aims.tcl > "$folder/aims.log" 2>&1
case $? in
  0) grep -vE "^target" "$folder/aims.log" ;;
  1) cat "$folder/aims.log"
     echo "SCAN CAPTURE FAIL (an aimed pattern cannot be applied)"
     exit 1 ;;
  *) cat "$folder/aims.log"
     cannot_run "the aimed patterns could not be made" ;;
esac
aimed=$(awk -F'\t' 'NR > 1 && $1 >= 0' "$folder/aims.tsv" | wc -l)
if [ "$aimed" -gt 0 ]; then
  sh -c "$(simulate "$(printf 'aimed_%06d' "$CAPTURE_PATTERNS")" "$CAPTURE_PATTERNS" "$aimed" -1)" \
    || cannot_run "the aimed simulation failed (log $folder/runs/$(printf 'aimed_%06d' "$CAPTURE_PATTERNS").log)"
fi
echo "aimed: $aimed patterns in $(($(date +%s) - aim_start)) s"

# ------------------------------------------------------------------ verdict

CAPTURE_DIR=$folder CAPTURE_NETLIST=$netlist tclsh scripts/capture_report.tcl judge
status=$?
echo "run time: $(($(date +%s) - start)) s"
exit $status
