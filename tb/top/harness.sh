# Top-level testbench sources
# Sourced by run.sh and run_second.sh, so that both build the same harness.
harness=(main.cpp scenario.cpp rgmii.cpp export_port.cpp comparator.cpp net.cpp selftest.cpp case_commands.cpp
         peripherals.cpp timing_ref.cpp probe_checks.cpp tb_probes.sv reset_rules.cpp)
harness+=(capture_out.cpp udp_bridge.cpp)
models=(sram_model.sv flash_model.sv mdio_phy.sv tb_top.sv)

# Stand-in commit and dirty flag for the image, which tests/cases/top/version.case reads back.
build_commit="32'hA5C30F96"

# Write the session count into the object folder for the C++ side. The header changes only with
# the count, so that the objects that include it are rebuilt exactly when it changes.
sessions_header() {
  local folder=$1 count=$2 text
  text="#define TB_SESSIONS $count"
  mkdir -p "$folder"
  [ "$(cat "$folder/tb_sessions.h" 2>/dev/null)" = "$text" ] || echo "$text" > "$folder/tb_sessions.h"
}

# Build the harness with Verilator: object folder, jobs, log, then extra options (line coverage) and
# top-level parameters (-G). Reads root, sessions and design, the RTL files, from the caller.
# Waived warnings: PINMISSING for the unused outputs of the PLL instances, ZERODLY for the PLL model's
# delays, whose values are only known once it has measured its input.
build_harness() {
  local folder=$1 jobs=$2 log=$3 argument
  local options=() parameters=()
  shift 3
  for argument in "$@"; do
    case "$argument" in
      -G*) parameters+=("$argument") ;;
      *) options+=("$argument") ;;
    esac
  done
  verilator --cc --exe --build --timing --timescale 1ps/1ps -j "$jobs" -Wno-PINMISSING -Wno-ZERODLY "${options[@]}" \
    --top-module tb_top -GSESSIONS=$sessions -GCLEAR_SYMBOLS=16 "${parameters[@]}" "-GBUILD=$build_commit" -GBUILD_DIRTY=1 \
    -I"$root/rtl" \
    -CFLAGS "-O2 -std=c++17 ${harness_cflags:-} -I$root/model -I$root/tb/top -I$folder" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
    --Mdir "$folder" -o tb_harness \
    "$root/tb/sim/ecp5_prims.v" "${design[@]}" "${models[@]/#/$root/tb/top/}" \
    "${harness[@]/#/$root/tb/top/}" "$root/model/oga_model.cpp" > "$log" 2>&1
}
