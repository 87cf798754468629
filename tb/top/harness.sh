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
