#!/bin/bash
# Four-state run of the top level
set -u
cd "$(dirname "$0")/.."

build=build/fourstate
run_us=${RUN_US:-45}
start=$(date +%s)
mkdir -p "$build"

for tool in iverilog vvp; do
  if ! command -v $tool >/dev/null; then
    echo "fourstate: $tool is not available"
    echo "fourstate: FAILED"
    exit 1
  fi
done

# Build and run one image. With PLANT_X the bid SRAM's clock gate counter starts unknown,
# and the run must then fail on bid_sram_clk.
run() {
  local name=$1 define=$2 log=$build/$1.log
  rm -f "$build/$name.vvp" "$log"
  if ! iverilog -g2012 $define -Ptb_fourstate.RUN_US=$run_us.0 -Irtl -s tb_fourstate -o "$build/$name.vvp" \
      tb/sim/ecp5_prims.v rtl/*.v tb/fourstate/tb_fourstate.v > "$build/$name.build.log" 2>&1; then
    head -20 "$build/$name.build.log"
    echo "fourstate: $name does not build"
    return 2
  fi
  if [ -s "$build/$name.build.log" ]; then
    head -20 "$build/$name.build.log"
    echo "fourstate: $name builds with messages, see $build/$name.build.log"
    return 2
  fi
  timeout 600 vvp -n "$build/$name.vvp" > "$log" 2>&1
  local status=$?
  grep -E "^fourstate: (ERROR|FAIL|PASS)" "$log" | head -5
  if [ $status -ne 0 ]; then
    echo "fourstate: $name ended with exit $status$([ $status -eq 124 ] && echo ', timed out')"
    return 2
  fi
  if grep -q "^fourstate: PASS" "$log" && ! grep -qE "^fourstate: (ERROR|FAIL)" "$log"; then
    return 0
  fi
  if grep -q "^fourstate: FAIL, [0-9]* unknown output values" "$log"; then
    return 1
  fi
  echo "fourstate: $name gave no verdict, see $log"
  return 2
}

# the design as it is
echo "fourstate: running the top level for $run_us us under Icarus Verilog"
run clean ""
clean=$?
grep -E "checked from here|sent on tap|export frame [0-9]+ starts" "$build/clean.log"
if [ $clean -eq 0 ]; then
  echo "fourstate: clean run passed"
else
  echo "fourstate: clean run FAILED, log in $build/clean.log"
fi

# the same run with an unknown value planted
echo "fourstate: running again with PLANT_X"
run planted "-DPLANT_X"
planted=$?
if [ $planted -eq 1 ] && grep -q "ERROR .*bid_sram_clk is unknown" "$build/planted.log"; then
  echo "fourstate: planted run failed on bid_sram_clk as it must"
  planted=0
else
  echo "fourstate: planted run FAILED to show the unknown bid_sram_clk, log in $build/planted.log"
  planted=1
fi

echo "fourstate: $(( $(date +%s) - start )) s in all"
if [ $clean -ne 0 ] || [ $planted -ne 0 ]; then
  echo "fourstate: FAILED"
  exit 1
fi
echo "fourstate: passed"
