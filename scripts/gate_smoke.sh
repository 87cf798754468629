#!/bin/bash
# Gate-level smoke test
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
export TMPDIR=${TMPDIR:-/tmp}

sessions=${SESSIONS:-512}
case_name=${CASE:-smoke}
build=build/gate
netlist=$build/heifer_oga_top_gate_$sessions.v
start=$(date +%s)
mkdir -p "$build"

fail() {
  echo "gate: $1"
  echo "gate: FAILED after $(( $(date +%s) - start )) s"
  exit 1
}

for tool in yosys yosys-config verilator g++ make; do
  command -v $tool >/dev/null || fail "$tool is not available"
done
cells=$(yosys-config --datdir)/ecp5
for file in common_sim.vh ccu2c_sim.vh; do
  [ -f "$cells/$file" ] || fail "the Yosys cell model $cells/$file is missing"
done

# synthesize the netlist
echo "gate: synthesizing rtl/*.v with SESSIONS=$sessions and CLEAR_SYMBOLS=16"
step=$(date +%s)
python3 scripts/stage.py gate-synth-$sessions --inputs rtl/*.v scripts/gate_synth.tcl --outputs "$netlist" -- \
  bash -c "SESSIONS=$sessions OUT=$netlist yosys -c scripts/gate_synth.tcl > $build/yosys_$sessions.log 2>&1 || { tail -20 $build/yosys_$sessions.log; exit 1; }" \
  || fail "synthesis failed, see $build/yosys_$sessions.log"
echo "gate: netlist $netlist ($(( $(date +%s) - step )) s)"

# Build the harness around the netlist. The cell models are read where Yosys installs them,
# without its I/O and flip-flop wrappers (NO_INCLUDES), after the project's own TRELLIS_IO.
# Waived warnings: MODDUP for that TRELLIS_IO, SPECIFYIGN, WIDTHEXPAND and INITIALDLY in the
# cell models, UNOPTFLAT for the netlist's buses, and those of tb/top/run.sh.
step=$(date +%s)
harness=(tb/top/*.cpp)
sources=(tb/sim/ecp5_prims.v tb/gate/trellis_io.v "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tb/gate/dp16kd.v
         tb/gate/heifer_oga_top.v "$netlist" tb/top/sram_model.sv tb/top/tb_top.sv)
echo "gate: building the testbench around the netlist"
python3 scripts/stage.py gate-build-$sessions \
  --inputs "${sources[@]}" "${harness[@]}" tb/top/*.h model/oga_model.cpp model/*.h scripts/gate_smoke.sh \
  --outputs $build/obj_$sessions/tb_harness -- \
  bash -c "verilator --cc --exe --build --timing --timescale 1ps/1ps -j 4 \
    -Wno-PINMISSING -Wno-ZERODLY -Wno-MODDUP -Wno-SPECIFYIGN -Wno-WIDTHEXPAND -Wno-INITIALDLY -Wno-UNOPTFLAT \
    --top-module tb_top -GSESSIONS=$sessions -GCLEAR_SYMBOLS=16 -DNO_INCLUDES -DGATE_SESSIONS=$sessions -I$cells \
    -CFLAGS '-O1 -std=c++17 -I$root/model -I$root/tb/top' -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1' \
    --Mdir $build/obj_$sessions -o tb_harness ${sources[*]} ${harness[*]} model/oga_model.cpp \
    > $build/build_$sessions.log 2>&1 || { grep -m20 -E '%Error|error:' $build/build_$sessions.log; exit 1; }" \
  || fail "the testbench does not build around the netlist, see $build/build_$sessions.log"
echo "gate: built ($(( $(date +%s) - step )) s)"

# run the case on the netlist
step=$(date +%s)
log=$build/$case_name.log
echo "gate: running $case_name on the netlist"
timeout 3600 "$build/obj_$sessions/tb_harness" --case "tests/cases/top/$case_name.case" --sessions "$sessions" > "$log" 2>&1
status=$?
grep -E "^  ERROR|^FAIL|^PASS|bus errors|times " "$log" | head -20
if [ $status -eq 0 ] && grep -q "^PASS $case_name" "$log"; then
  echo "gate: PASS $case_name on the netlist ($(( $(date +%s) - step )) s), $(( $(date +%s) - start )) s in all"
  exit 0
fi
[ $status -eq 124 ] && echo "gate: $case_name timed out"
echo "gate: FAIL $case_name on the netlist (exit $status, $(( $(date +%s) - step )) s), log in $log"
echo "gate: FAILED after $(( $(date +%s) - start )) s"
exit 1
