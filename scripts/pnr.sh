#!/bin/bash
# Place and route of the whole design, one seed
set -u
seed=${1:-1}
sessions=${2:-560}
top=heifer_oga_top
router=${PNR_ROUTER:-router1}
txc_phase=${EXPORT_TXC_PHASE:-0}
case $txc_phase in
    0) variant= ;;
    90) variant=_txc90 ;;
    *) echo "pnr: EXPORT_TXC_PHASE must be 0 or 90, not $txc_phase"; exit 1 ;;
esac
out=build/pnr/s${sessions}_seed${seed}${variant}
[ "$router" = router1 ] || out=${out}_$router
json=build/synth/${top}_${sessions}${variant}.json
mkdir -p "$out"

if [ ! -f "$json" ]; then
    echo "pnr: $json is missing, run make synth first"
    exit 1
fi

# router2 writes its overused wires by tile every iteration
router_options=(--router "$router")
rm -rf "$out/heatmap" "$out/placed_cells.json" "$out/router_state.md"
if [ "$router" = router2 ]; then
    mkdir -p "$out/heatmap"
    router_options+=(--router2-heatmap "$out/heatmap/congestion")
fi

# place and route, stopped at the time limit
limit=${PNR_LIMIT:-6000}
echo "pnr: seed $seed, $sessions sessions, TXC phase $txc_phase degrees, $router, time limit $limit s, log in $out/nextpnr.log"
start=$(date +%s)
CROSSING_REPORT=$out/crossings.json FLOORPLAN_REPORT=$out/floorplan.txt FLOORPLAN_TAP_FLOPS=${FLOORPLAN_TAP_FLOPS:-1} \
PLACED_CELLS=$out/placed_cells.json \
bash scripts/nextpnr_limit.sh "$limit" "$out" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$json" --lpf constraints/heifer_oga.lpf \
    --placer ${PNR_PLACER:-static} --seed "$seed" --threads ${PNR_THREADS:-4} "${router_options[@]}" \
    --pre-place scripts/floorplan.py \
    --pre-route scripts/placed_cells.py \
    --post-route scripts/post_route.py \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/$top.config" \
    --log "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
echo "pnr: nextpnr exit $status after $elapsed s"

# a seed past its time limit fails with the router's state as its summary
if [ $status -eq 124 ]; then
    {
        echo "# Place and route, seed $seed, $sessions sessions"
        echo
        echo "time limit: place and route passed PNR_LIMIT ($limit s), so the seed failed."
        echo
        cat "$out/router_state.md" 2>/dev/null || echo "The router's state was not written."
    } > "$out/summary.md"
    cat "$out/summary.md"
    echo "pnr: seed $seed FAILED, time limit of $limit s reached, router state in $out/router_state.md"
    exit 1
fi

# the clocks that nextpnr's global router leaves must have been routed after it
if grep -q "global_clocks: every load of the" "$out/nextpnr.stdout"; then
    grep "global_clocks:" "$out/nextpnr.stdout" | sed 's/^/pnr: /'
else
    echo "pnr: the global clock step did not report every clock load routed"
    status=1
fi

# pack the bitstream, also when timing failed, so the record shows it packs
if [ -f "$out/$top.config" ]; then
    ecppack --compress "$out/$top.config" "$out/$top.bit" > "$out/ecppack.log" 2>&1
    pack_status=$?
    echo "pnr: ecppack exit $pack_status"
else
    echo "pnr: no configuration written, nothing to pack"
    pack_status=1
fi

# summarize
python3 scripts/pnr_report.py "$out" --seed "$seed" --sessions "$sessions" > "$out/summary.md"
report_status=$?
cat "$out/summary.md"
# crossings, bounded through nextpnr's arcs and routed delays, written as SDF by a second nextpnr
rm -f "$out/crossing_delays.sdf"
if [ -f "$out/crossings.json" ] && [ -f "$out/routed.json" ]; then
    sdf_start=$(date +%s)
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/routed.json" \
        --run scripts/crossing_sdf_nextpnr.py --sdf "$out/crossing_delays.sdf" > "$out/crossing_sdf.log" 2>&1
    echo "pnr: crossing delays exit $?, $(grep -h "crossing_sdf: .* nets routed" "$out/crossing_sdf.log"), $(( $(date +%s) - sdf_start )) s"
    python3 scripts/crossing_check.py "$out/crossings.json" --routed "$out/routed.json" --clocks doc/clocks.rst \
        --sdf "$out/crossing_delays.sdf" --log "$out/nextpnr.log" \
        --markdown "$out/crossings.md" --failures "$out/crossing_failures.txt" --keys "$out/crossing_keys.txt"
    crossing_status=$?
else
    echo "pnr: crossing report or routed design missing"
    crossing_status=1
fi
if [ -f "$out/routed.json" ]; then
    python3 scripts/floorplan_figures.py "$out/routed.json" --log "$out/nextpnr.log" \
        --markdown "$out/floorplan_figures.md" --json "$out/floorplan_figures.json"
    floorplan_status=$?
    commit=$(git rev-parse --short HEAD 2>/dev/null) || commit=unknown
    [ "$commit" = unknown ] || git diff --quiet HEAD || commit="$commit with local changes"
    python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" --legend "$out/placement_legend.md" \
        --title "seed $seed, $sessions sessions, commit $commit"
else
    echo "pnr: routed design missing, no floorplan figures"
    floorplan_status=1
fi

# interface registers in I/O cells, and the drive in the configuration
python3 scripts/io_cells_check.py "$out/routed.json" --config "$out/$top.config" --txc-phase "$txc_phase" > "$out/io_cells.txt"
io_cells_status=$?
echo "pnr: I/O cell check exit $io_cells_status, $(tail -2 "$out/io_cells.txt" | head -1)"

# I/O budget from the routed delays, in a second nextpnr that reloads the routed design
IO_FIGURES=$out/io_figures.json nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$out/routed.json" --run scripts/io_budget_nextpnr.py > "$out/io_budget_nextpnr.log" 2>&1 &&
python3 scripts/io_budget.py "seed$seed=$out/io_figures.json" --config "seed$seed=$out/$top.config" --txc-phase "$txc_phase" > "$out/io_budget.md"
io_budget_status=$?
echo "pnr: I/O budget exit $io_budget_status, written to $out/io_budget.md"

echo "pnr: nextpnr $status, report $report_status, crossings $crossing_status, floorplan $floorplan_status," \
     "I/O cells $io_cells_status, I/O budget $io_budget_status, bitstream $pack_status"
[ $status -eq 0 ] && [ $report_status -eq 0 ] && [ $crossing_status -eq 0 ] && [ $floorplan_status -eq 0 ] &&
    [ $io_cells_status -eq 0 ] && [ $io_budget_status -eq 0 ] && [ $pack_status -eq 0 ]
