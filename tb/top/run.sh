#!/bin/bash
# Top-level testbench runner
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb
long=0
jobs=8
sessions=${SESSIONS:-560}
only=()
coverage=0
capture=0
txc_phase=0
while [ $# -gt 0 ]; do
  case "$1" in
    --long) long=1 ;;
    --jobs) jobs=$2; shift ;;
    --sessions) sessions=$2; shift ;;
    --case) only+=("$2"); shift ;;
    --coverage) coverage=1 ;;
    --capture) capture=1 ;;
    --folder) build=$root/build/$2; shift ;;
    --txc-phase) txc_phase=$2; shift ;;
    *) echo "usage: $0 [--long] [--jobs N] [--sessions N] [--case NAME]... [--coverage] [--capture] [--folder NAME] [--txc-phase 0|90]"; exit 2 ;;
  esac
  shift
done

# a build with TXC a quarter period late keeps a folder of its own
define=()
case $txc_phase in
  0) ;;
  90) build=$root/build/tb_txc90; define=(+define+EXPORT_TXC_PHASE_90) ;;
  *) echo "run: --txc-phase must be 0 or 90"; echo "0 passed, 1 failed"; exit 1 ;;
esac
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log "$build"/logs/*.result
start=$(date +%s)

for tool in verilator g++ make; do
  if ! command -v $tool >/dev/null; then
    echo "run: $tool is not available"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build the harness around the real top level, or around the stand-in while it does not exist yet
if [ -f "$root/rtl/heifer_oga_top.v" ]; then
  design=("$root"/rtl/*.v)
  echo "run: building the testbench around rtl/heifer_oga_top.v (SESSIONS=$sessions, TXC phase $txc_phase degrees)"
else
  design=("$root/tb/top/dut_stub.v")
  echo "run: rtl/heifer_oga_top.v not found, building the testbench around the stand-in top"
fi

# Line coverage builds into a folder of its own, so that no object built without it is linked in.
obj=obj
coverage_flags=()
if [ $coverage -eq 1 ]; then
  obj=obj_cov
  coverage_flags=(--coverage-line)
  rm -rf "$build/coverage"
  mkdir -p "$build/coverage"
  echo "run: line coverage on, one file a case in $build/coverage"
fi
source "$root/tb/top/harness.sh"
sessions_header "$build/$obj" "$sessions"

harness_cflags="-DEXPORT_TXC_PHASE=$txc_phase"
if ! build_harness "$build/$obj" "$jobs" "$build/build.log" "${coverage_flags[@]}" "${define[@]}"; then
  grep -E "%Error|error:" "$build/build.log" | head -20
  echo "run: the testbench does not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! verilator --binary --timing -j "$jobs" --top-module sram_selftest --Mdir "$build/obj_sram" -o sram_selftest \
    "$root/tb/top/sram_model.sv" "$root/tb/top/sram_selftest.sv" > "$build/build_sram.log" 2>&1; then
  grep -E "%Error" "$build/build_sram.log" | head -20
  echo "run: the SRAM model self-test does not build, see $build/build_sram.log"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ $capture -eq 1 ]; then
  mkdir -p "$build/capture"
  echo "run: export port capture and expected records of each case in $build/capture"
fi
echo "run: built in $(( $(date +%s) - start )) s"

# case list: the self-tests, then every case file
cases=(selftest sram_selftest)
for file in "$root"/tests/cases/top/*.case; do
  name=$(basename "$file" .case)
  case "$name" in
    long_*) [ $long -eq 1 ] || continue ;;
    *) [ $long -eq 0 ] || continue ;;
  esac
  cases+=("$name")
done
if [ ${#only[@]} -gt 0 ]; then
  cases=("${only[@]}")
fi
echo "run: ${#cases[@]} cases, $jobs at a time"

run_case() {
  local name=$1 log="$build/logs/$1.log" begin status
  begin=$(date +%s)
  case "$name" in
    selftest) timeout 300 "$build/$obj/tb_harness" --selftest > "$log" 2>&1 ;;
    sram_selftest) timeout 300 "$build/obj_sram/sram_selftest" > "$log" 2>&1 ;;
    *)
      local coverage_file=()
      [ "$coverage" -eq 1 ] && coverage_file=(--coverage "$build/coverage/$name.dat")
      local capture_files=()
      [ "$capture" -eq 1 ] && capture_files=(--pcap "$build/capture/$name.pcap" --expected "$build/capture/$name.expected.jsonl")
      timeout 1800 "$build/$obj/tb_harness" --case "$root/tests/cases/top/$name.case" --sessions "$sessions" \
        "${coverage_file[@]}" "${capture_files[@]}" > "$log" 2>&1 ;;
  esac
  status=$?
  if [ $status -eq 0 ] && grep -qE "^(PASS $name|0 failed|[0-9]+ passed, 0 failed)" "$log"; then
    echo pass > "$build/logs/$name.result"
    echo "PASS $name ($(( $(date +%s) - begin )) s)"
  else
    echo fail > "$build/logs/$name.result"
    [ $status -eq 124 ] && echo "run: $name timed out" >> "$log"
    echo "FAIL $name ($(( $(date +%s) - begin )) s, exit $status): $(grep -m1 -E "^  ERROR|^FAIL|^%Error|timed out|Segmentation|Abort" "$log")"
  fi
}
export -f run_case
export build root sessions obj coverage capture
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
echo "run: logs in $build/logs, $(( $(date +%s) - start )) s in all"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
