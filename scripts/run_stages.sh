#!/bin/bash
# Stages of make test, counted one by one
set -u
cd "$(dirname "$0")/.."
log_dir=build/stages
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.status

# quick checks one after another, then the long stages side by side
quick=(lint pins test-pins test-flow host-test)
lanes=("unit" "coverage" "four-state" "bram-halves" "synth pack" "faults" "host-tb")
listed=("${quick[@]}" unit coverage four-state bram-halves synth pack faults host-tb)
if [ $# -gt 0 ] && [ "$*" != "${listed[*]}" ]; then
    echo "stages: asked for \"$*\", but this script runs \"${listed[*]}\""
    exit 1
fi
start=$(date +%s)

run_stage() {
    local stage=$1 begin status
    begin=$(date +%s)
    make --no-print-directory "$stage" > "$log_dir/$stage.log" 2>&1
    status=$?
    echo "$status" > "$log_dir/$stage.status"
    if [ $status -eq 0 ]; then
        echo "stages: $stage passed in $(( $(date +%s) - begin )) s"
    else
        echo "stages: $stage FAILED in $(( $(date +%s) - begin )) s, last lines of $log_dir/$stage.log:"
        tail -15 "$log_dir/$stage.log" | sed 's/^/    /'
    fi
    return $status
}

for stage in "${quick[@]}"; do
    run_stage "$stage"
done

# a lane stops at its first failed stage, so pack never runs on a failed synthesis
for lane in "${lanes[@]}"; do
    (
        for stage in $lane; do
            run_stage "$stage" || break
        done
    ) &
done
wait

passed=()
failed=()
missing=()
for stage in "${listed[@]}"; do
    if [ ! -f "$log_dir/$stage.status" ]; then
        missing+=("$stage")
    elif [ "$(cat "$log_dir/$stage.status")" = 0 ]; then
        passed+=("$stage")
    else
        failed+=("$stage")
    fi
done
echo "stages: $(( $(date +%s) - start )) s in all"
[ ${#failed[@]} -gt 0 ] && echo "stages: failed: ${failed[*]}"
[ ${#missing[@]} -gt 0 ] && echo "stages: did not run: ${missing[*]}"
echo "${#passed[@]} passed, $(( ${#failed[@]} + ${#missing[@]} )) failed of ${#listed[@]} stages (${listed[*]})"
[ ${#passed[@]} -eq ${#listed[@]} ]
