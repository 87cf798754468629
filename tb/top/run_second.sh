#!/bin/bash
# Top-level cases at the true one-second PPS interval
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb_second
only=""
sessions=${SESSIONS:-560}
while [ $# -gt 0 ]; do
  case "$1" in
    --case) only=$2; shift ;;
    --sessions) sessions=$2; shift ;;
    *) echo "usage: $0 [--case NAME] [--sessions N]"; exit 2 ;;
  esac
  shift
done
mkdir -p "$build/logs"
start=$(date +%s)

for tool in verilator g++ make; do
  if ! command -v $tool >/dev/null; then
    echo "run_second: $tool is not available"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build the harness as tb/top/run.sh does, with the time base's true second on both references
echo "run_second: building the testbench with SESSIONS=$sessions, PPS_CYCLES=125000000 and REF_EDGES=10000000"
source "$root/tb/top/harness.sh"
sessions_header "$build/obj" "$sessions"
design=("$root"/rtl/*.v)
if ! build_harness "$build/obj" 4 "$build/build.log" -GPPS_CYCLES=125000000 -GREF_EDGES=10000000; then
  grep -E "%Error|error:" "$build/build.log" | head -20
  echo "run_second: the testbench does not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "run_second: built in $(( $(date +%s) - start )) s"

# run the cases one after the other
cases=()
for file in "$root"/tests/cases/top/second/*.case; do
  [ -f "$file" ] && cases+=("$(basename "$file" .case)")
done
[ -n "$only" ] && cases=("$only")
passed=0
failed=0
for name in "${cases[@]}"; do
  begin=$(date +%s)
  log=$build/logs/$name.log
  "$build/obj/tb_harness" --case "$root/tests/cases/top/second/$name.case" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $name" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - begin )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - begin )) s, exit $status): $(grep -m1 -E "^  ERROR|^FAIL|Segmentation|Abort" "$log")"
  fi
done
echo "run_second: logs in $build/logs, $(( $(date +%s) - start )) s in all"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
