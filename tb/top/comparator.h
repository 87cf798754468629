// Comparison of the DUT's records and registers with the reference model
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "export_port.h"

namespace tb {

class ExpectedLog;

enum Purpose {
  PURPOSE_REQUEST = 0,
  PURPOSE_MOVE,
  PURPOSE_LOAD,
  PURPOSE_CLEAR,
  PURPOSE_CONFIRM,
  PURPOSE_DOMAIN_RESET,
  PURPOSE_COUNTERS,
  PURPOSE_HISTOGRAMS,
  PURPOSE_LEVELS,
  PURPOSE_BASES,
  PURPOSE_RAW,
  PURPOSE_AFTER_RESET,
  PURPOSE_FLASH_WAIT,
  PURPOSE_ARP_COUNT,
  PURPOSE_ARP_BURST,
};

struct ProbeEvent {
  std::string domain;  // device, core, stamp, mgmt, export, rx
  int tap = -1;
  bool asserted = false;
  Time time = 0;
};

// a message released by the merge, on the core clock edge that popped it
struct Release {
  Time time = 0;
  int tap = 0;
  int type = 0;  // message type code of the core
  uint32_t session = 0;
  uint32_t sequence = 0;
};

// a change of the band load mode bits of CONTROL, on the first core clock edge that samples it
struct LoadModeChange {
  Time time = 0;
  int modes = 0;  // bit 0 bid, bit 1 ask
  int phase = 0;  // slot phase that the edge ends
};

// the record stage as a core reset found it, from the probes of tb_top
struct CoreResetProbe {
  Time time = 0;
  int phase = 0;  // slot phase k that the asserting edge ends
  bool held = false;  // a record held behind a loss record
  int queued = 0;  // events in the event queue
  int holds = 0;  // events in the hold registers
  int folded = 0;  // exceptions folded and not yet summarized
  int aimed_phase = -1;
  int after_clear_side = -1;  // side whose clear ended after_clear core edges before the reset
  int after_clear = -1;
  Time clear_end = -1;
};

struct SimResult {
  Scenario* scenario = nullptr;
  ExportDecoder* decoder = nullptr;
  RegisterClient* client = nullptr;
  ExportMonitor* monitor = nullptr;
  std::vector<ProbeEvent> probes;
  std::vector<std::string> harness_errors;
  uint32_t sram_errors[2] = {0, 0};
  uint32_t sram_reads[2] = {0, 0};
  uint32_t sram_writes[2] = {0, 0};
  std::function<uint32_t(int side, uint32_t address)> peek;
  int frames_dropped_sent = 0;
  Time end_time = 0;
  int clear_symbols = 16;
  bool probes_present = true;
  std::vector<Release> releases;
  bool releases_recorded = false;
  std::vector<LoadModeChange> load_mode_changes;
  double core_period = 0;  // ps
  std::vector<CoreResetProbe> core_reset_probes;
  int queue_peak = -1;
  Time queue_peak_time = 0;
  int window_peak = -1;  // between the case's two marks
  Time window_peak_time = 0;
  int run_slots = 0;  // longest run of slots that all carry a message, held or loss record
  Time run_start = 0;
  Time run_end = 0;
  int run_peak = -1;
  Time run_peak_time = 0;
  ExpectedLog* expected_log = nullptr;  // records as the comparator expects them, when asked for
  std::vector<std::pair<Time, Time>> export_phy_resets;  // phy_reset_n[8] low outside a device reset
  Time export_power_up = -1;  // first rise of phy_reset_n[8] after power-up
  std::vector<std::pair<Time, bool>> link_led;  // every change of led_n[3], true while the LED is on
};

class Comparator {
 public:
  explicit Comparator(SimResult& result);
  int run();  // number of errors

 private:
  struct Impl;
  SimResult& result_;
};

}  // namespace tb
