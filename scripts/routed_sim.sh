#!/bin/bash
# Top-level cases on the routed netlist of the image
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
export TMPDIR=${TMPDIR:-/tmp}

sessions=${SESSIONS:-560}
seed=${SEED:-1}
routed=${ROUTED_JSON:-build/pnr/s${sessions}_seed${seed}/routed.json}
plant=${ROUTED_PLANT:-}
read -r -a cases <<< "${CASES:-smoke line_rate}"
jobs=${JOBS:-2}
build=build/routed_sim${plant:+_$plant}
start=$(date +%s)

fail() {
  echo "routed_sim: $1"
  echo "routed_sim: FAILED after $(( $(date +%s) - start )) s"
  exit 1
}

for tool in yosys verilator g++ make python3; do
  command -v $tool >/dev/null || fail "$tool is not available"
done
[ -f "$routed" ] || fail "$routed is missing, run make pnr SEED=$seed first or give ROUTED_JSON"
for name in "${cases[@]}"; do
  [ -f "tests/cases/top/routed/$name.case" ] || fail "case tests/cases/top/routed/$name.case is missing"
done
mkdir -p "$build/logs"
rm -f "$build"/logs/*

# The image's parameters, which the netlist was built with and the testbench must be given
image=()
for name in CLEAR_SYMBOLS PPS_CYCLES REF_EDGES PHY_RESET_CYCLES PHY_WAIT_CYCLES; do
  value=$(sed -n "s/^ *parameter integer $name = \([0-9]*\),\$/\1/p" rtl/heifer_oga_top.v)
  [ -n "$value" ] || fail "no default of $name in rtl/heifer_oga_top.v"
  image+=("-G$name=$value")
  [ $name = CLEAR_SYMBOLS ] && clear_symbols=$value
done
echo "routed_sim: netlist $routed ($(stat -c %s "$routed") bytes), image parameters ${image[*]#-G}"

# Show that bad cells are refused, check the cells against the models, tie unrouted pins,
# plant, and write the wrapper.
echo "routed_sim: preparing the netlist${plant:+ with the planted fault $plant}"
python3 scripts/routed_netlist.py "$routed" --json "$build/netlist.json" --wrapper "$build/heifer_oga_top.v" --refuse-test \
    ${plant:+--plant "$plant"} | sed 's/^routed_netlist:/routed_sim:/'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the netlist has cells or pins that tb/routed/cells.v does not model"

# convert to Verilog
step=$(date +%s)
yosys -q -p "read_json $build/netlist.json; write_verilog -noattr $build/netlist.v" > "$build/yosys.log" 2>&1 ||
  { tail -20 "$build/yosys.log"; fail "Yosys cannot convert the netlist, see $build/yosys.log"; }
echo "routed_sim: Verilog netlist $build/netlist.v ($(stat -c %s "$build/netlist.v") bytes, $(( $(date +%s) - step )) s)"

# Build the harness around the netlist as scripts/gate_smoke.sh does, with the image's parameters.
# Waived warnings: those of scripts/gate_smoke.sh, and PINCONNECTEMPTY for the cells' unused outputs.
step=$(date +%s)
harness=(tb/top/*.cpp tb/top/tb_probes.sv)
sources=(tb/routed/cells.v tb/gate/dp16kd.v "$build/heifer_oga_top.v" "$build/netlist.v" tb/top/sram_model.sv
         tb/top/flash_model.sv tb/top/mdio_phy.sv tb/top/tb_top.sv)
build_jobs=${BUILD_JOBS:-3}
echo "routed_sim: building the testbench around the netlist, $build_jobs jobs"
/usr/bin/time -f "%e s, %M kB peak" -o "$build/build_time.txt" \
  verilator --cc --exe --build --timing --timescale 1ps/1ps -j "$build_jobs" \
    -Wno-PINMISSING -Wno-ZERODLY -Wno-MODDUP -Wno-SPECIFYIGN -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
    -Wno-UNOPTFLAT -Wno-PINCONNECTEMPTY -Wno-REALCVT \
    --top-module tb_top "-GSESSIONS=$sessions" "${image[@]}" -DGATE -DGATE_SESSIONS=$sessions \
    -I"$root/rtl" \
    -CFLAGS "-O1 -std=c++17 -I$root/model -I$root/tb/top -DTB_SESSIONS=$sessions" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$build/obj" -o tb_harness "${sources[@]}" "${harness[@]}" model/oga_model.cpp \
    > "$build/build.log" 2>&1 ||
  { grep -m20 -E '%Error|error:' "$build/build.log"; fail "the testbench does not build around the netlist, see $build/build.log"; }
echo "routed_sim: built ($(cat "$build/build_time.txt"))"

# run the cases side by side
echo "routed_sim: running ${cases[*]} on the netlist, $jobs at a time"
run_case() {
  local name=$1 log="$build/logs/$1.log" begin status
  begin=$(date +%s)
  timeout 14400 "$build/obj/tb_harness" --case "tests/cases/top/routed/$name.case" --sessions "$sessions" \
    --clear-symbols "$clear_symbols" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $name" "$log"; then
    echo pass > "$build/logs/$name.result"
    echo "routed_sim: PASS $name ($(( $(date +%s) - begin )) s)"
  else
    echo fail > "$build/logs/$name.result"
    [ $status -eq 124 ] && echo "routed_sim: $name timed out" >> "$log"
    echo "routed_sim: FAIL $name ($(( $(date +%s) - begin )) s, exit $status), log in $log"
    grep -m10 -E "^  ERROR|^FAIL|^%Error|timed out|Segmentation|Abort" "$log" | sed 's/^/routed_sim:   /'
  fi
}
export -f run_case
export build sessions clear_symbols
printf "%s\n" "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case {}'

passed=0
failed=0
for name in "${cases[@]}"; do
  if [ "$(cat "$build/logs/$name.result" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "routed_sim: $passed passed, $failed failed, $(( $(date +%s) - start )) s in all"

# A planted fault must make every case fail.
if [ -n "$plant" ]; then
  if [ $passed -eq 0 ] && [ $failed -gt 0 ]; then
    echo "routed_sim: the planted fault $plant is caught by every case"
    exit 0
  fi
  echo "routed_sim: FAILED, the planted fault $plant passed $passed of ${#cases[@]} cases"
  exit 1
fi
[ $failed -eq 0 ] && [ $passed -gt 0 ]
