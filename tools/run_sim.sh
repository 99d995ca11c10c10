#!/bin/sh
# ------------------------------------------------------------------------------
# run_sim.sh : four-state Poppy run of a check bench
# ------------------------------------------------------------------------------
# usage: tools/run_sim.sh LOG TOP SEED FILE... [+plusarg...] [+incdir+DIR...]
# The kit's cell and SRAM models are added, SRAMs in their FUNCTIONAL form,
# without specify blocks. The run passes only on exit 0 and a last result
# line of "SIM PASS" (SIM_RESULT=BENCH takes "BENCH PASS" instead, for a
# testbench of the design). SIM_THREADS caps the threads of the build and of
# the run (4).

log=$1
top=$2
seed=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$(dirname "$log")"

timeout 1200 poppy sim +define+FUNCTIONAL -nospecify --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
  --top "$top" --seed "$seed" \
  "$@" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -ne 0 ]; then
  echo "SIM FAIL (simulator exit status $status, log $log)"
  exit 1
fi
result=${SIM_RESULT:-SIM}
if [ "$(grep -E "^$result (PASS|FAIL)" "$log" | tail -1)" != "$result PASS" ]; then
  echo "SIM FAIL (no passing result line, log $log)"
  exit 1
fi
