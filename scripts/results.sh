#!/bin/bash
# make results: every result of the project from the committed files, in two lanes.
# The case at the true one-second interval (about 3 h on one core, in build/tb_second)
# shares no folder with the rest, so it runs beside the other steps, which run one after
# the other: models, make test, the four seeds, packing of the 512-session image, the long
# cases (build/tb, after make test has used it), the gate-level cases, the routed netlist
# of seed 1 and seeds 5 to 8.
# Every step takes SESSIONS (560 unless set).
# Every step's log is in build/results/; the summary names each step, its exit status and
# its wall time, and the run fails when any step fails or does not report.
set -u
cd "$(dirname "$0")/.."
out=build/results
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
start=$(date +%s)
commit=$(git rev-parse --verify HEAD 2>/dev/null || echo unknown)
dirty=$(git status --porcelain 2>/dev/null | grep -q . && echo "with local changes" || echo "clean")
export SESSIONS=${SESSIONS:-560}
echo "results: commit $commit ($dirty), $SESSIONS sessions, started $(date -u '+%Y-%m-%d %H:%M:%S') UTC" | tee "$summary"

# run one step, log it, and write its line to the lane's file
step() {
  local lane=$1 name=$2
  shift 2
  local begin status
  begin=$(date +%s)
  echo "results: $name started $(date -u '+%H:%M:%S')"
  "$@" > "$out/$name.log" 2>&1
  status=$?
  printf "%-10s exit %3d  %6d s  %s\n" "$name" "$status" "$(( $(date +%s) - begin ))" "$*" >> "$out/lane$lane.txt"
  echo "results: $name exit $status after $(( $(date +%s) - begin )) s"
  return $status
}

lane1() {
  step 1 second bash tb/top/run_second.sh
}

lane2() {
  local failed=0
  step 2 model make model || failed=1
  step 2 test make test || failed=1
  step 2 seeds make seeds || failed=1
  step 2 pack-512 make pack SESSIONS=512 || failed=1
  step 2 long bash tb/top/run.sh --long --jobs 3 --sessions "$SESSIONS" || failed=1
  step 2 gate make gate || failed=1
  step 2 routed-sim make routed-sim SEED=1 || failed=1

  # seeds 5 to 8 give the share of seeds that close, so a seed that fails is counted, not fatal
  step 2 seeds-5-8 make seeds SEEDS="5 6 7 8"
  return $failed
}

lane1 &
pid1=$!
lane2
status2=$?
wait $pid1
status1=$?

{
  echo "steps (exit status, wall time, command):"
  cat "$out/lane2.txt" "$out/lane1.txt" 2>/dev/null
  # the seeds step passes when make does; each seed's own outcome is in its output
  for seed in 1 2 3 4 5 6 7 8; do
    file=build/pnr_seed$seed.out
    if [ -f "$file" ]; then
      echo "seed $seed: $(grep -E '^pnr: nextpnr [0-9]+, report' "$file" | tail -1 || true)"
    else
      echo "seed $seed: no output"
    fi
  done
  closed=0
  for seed in 5 6 7 8; do
    grep -qE '^pnr: nextpnr 0, report 0, crossings 0, floorplan 0, I/O cells 0, I/O budget 0, bitstream 0' \
      build/pnr_seed$seed.out 2>/dev/null && closed=$((closed + 1))
  done
  echo "seeds 5 to 8: $closed of 4 passed every check of make pnr"
  echo "wall time: $(( $(date +%s) - start )) s, ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
} | tee -a "$summary"

steps=$(cat "$out/lane1.txt" "$out/lane2.txt" 2>/dev/null | wc -l)
if [ "$steps" -ne 8 ]; then
  echo "results: FAILED, $steps of 8 steps reported" | tee -a "$summary"
  exit 1
fi
if [ $status1 -ne 0 ] || [ $status2 -ne 0 ]; then
  echo "results: FAILED, see $summary" | tee -a "$summary"
  exit 1
fi
echo "results: passed, 8 of 8 steps (seeds 5 to 8 counted, not required)" | tee -a "$summary"
