// Case description, stimulus generators and frame placement
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <utility>
#include <vector>

#include "net.h"
#include "oga_model.h"
#include "timing_plan.h"

// The build gives the model and the generators the SESSIONS of the RTL, as a define or in a header
// that tb/top/harness.sh writes beside the objects.
#ifndef TB_SESSIONS
#include "tb_sessions.h"
#endif

namespace tb {

using Time = int64_t;  // ps
constexpr Time NS = 1000;
constexpr Time US = 1000000;
constexpr Time MS = 1000000000;
constexpr Time NEVER = INT64_MAX / 4;
constexpr double TAP_PERIOD = 8000.0;
constexpr int PREAMBLE = 8;
constexpr int GAP = 12;

// stamp and hold figures of the specification
constexpr Time TICK = 8 * NS;
constexpr Time WATERMARK_L = 168 * TICK;
constexpr Time HOLD_H = 20500 * NS;
constexpr Time RESET_DELAY = 20 * US;
constexpr Time RESET_LENGTH = 10240 * NS;

struct ClockModel {
  struct Segment {
    int64_t first_cycle;
    Time start;
    double period;
    Time stop;
  };
  std::vector<Segment> segments;

  void build(Time phase, double ppm, const std::vector<std::pair<Time, Time>>& stops);
  const Segment& segment_of(int64_t cycle) const;
  Time rise(int64_t cycle) const;
  Time fall(int64_t cycle) const;
  int64_t cycle_at_or_after(Time time) const;
  bool segment_start(int64_t cycle) const;
};

struct TxFrame {
  int tap = 0;
  Time desired = 0;  // wanted start delimiter time
  int64_t start_cycle = -1;
  Bytes bytes;  // destination address to FCS
  int receive_error_byte = -1;
  bool is_message = false;
  oga::Message message;
  int order_ref = -1;
  bool first_ack = false;
  int equal_group = -1;
  bool dynamic = false;
  bool may_cut = false;
  int block = -1;
  std::string label;
  int line = 0;
  int preamble = PREAMBLE;  // bytes up to and including the start delimiter
  int gap = GAP;
  int stop_edges = 0;  // receive clock edges after the one sampling the low nibble of the last byte, then a stop
  bool stop_race = false;  // the clock returns about when the stop is declared, so its message may be written

  // filled by placement and by the tap driver
  Time sfd_time = -1;
  Time end_time = -1;
  bool sent = false;
  bool skipped = false;
  bool cut = false;
};

enum class ActionKind {
  Request,
  Move,
  Load,
  Clear,
  Confirm,
  DomainReset,
  CheckCounters,
  CheckHistograms,
  CheckLevels,
  CheckBases,
  Raw,
  Flip,
  ArpRound,
};

struct RegOp {
  uint8_t op = 1;  // 1 read, 2 write
  uint32_t address = 0;
  uint32_t data = 0;
  int expect_status = -1;
  bool expect_value = false;
  uint32_t value = 0;
  uint32_t mask = 0xFFFFFFFFu;
};

struct Action {
  Time time = 0;
  ActionKind kind = ActionKind::Request;
  std::vector<RegOp> ops;
  int side = 0;
  int symbol = 0;
  int tick = 0;
  uint32_t value = 0;
  uint32_t mask = 0;
  std::vector<int> ticks;
  std::string raw;
  bool quiet = false;
  bool no_answer = false;
  bool immediate = false;  // sent at its time even while another request waits for its answer
  int phase = -1;  // slot phase k whose ending core edge a core reset is aimed at
  int after_clear = -1;  // core edges after the end of side's clear at which a core reset is aimed
  std::vector<int> gaps;  // idle bytes after each ARP request of a round
  Time lead = 0;  // from the answer to the round's reset write to its first ARP request
  int line = 0;
};

struct AfterReset {
  bool during = false;  // 2 us after the reset asserts instead of the first cycle after it ends
  std::string domain;  // core, stamp, mgmt, export, tap
  int tap = -1;
  int frame = -1;  // index into frames for a tap frame
  Action action;
  int line = 0;
};

struct Window {
  int tap = -1;  // -1 for every tap
  Time from = 0;
  Time to = 0;
};

// a receive clock stop placed a number of edges after a labelled frame's last byte
struct FrameStop {
  std::string label;
  int edges = 0;
  Time resume = 0;
  bool relative = false;  // resume counted from the stop
  int line = 0;
};

struct SameLevelBlock {
  int block;
  int symbol;
  int price;
  int side;
  int repeat;
};

struct Scenario {
  std::string name;
  std::string title;
  uint64_t seed = 1;
  Time duration = 500 * US;
  bool confirm = false;
  int sessions = TB_SESSIONS;  // the SESSIONS the harness is built with
  double tap_ppm[8] = {};
  Time tap_phase[8] = {};
  std::vector<std::pair<Time, Time>> stops[8];
  std::vector<Window> links;
  std::vector<Window> pauses;
  std::vector<TxFrame> frames;
  std::vector<Action> actions;
  std::vector<AfterReset> after_resets;
  Time latency_bound = 0;
  bool report_rates = false;
  int equal_groups = 0;
  int blocks = 0;
  ClockModel clocks[8];
  std::vector<SameLevelBlock> same_level_blocks;
  double export_ppm = 0;
  Time export_phase = 1234;
  std::vector<Window> export_links;  // export link outages, tap -1
  std::vector<Window> overflows;  // tap FIFOs that may drop frames
  bool folding = false;
  TimingPlan timing;
  std::vector<Window> board_resets;  // reset_n low, tap -1
  std::vector<FrameStop> frame_stops;
  // what a case must reach at its core resets: slot phases, cut-off edges, a held record, queued events
  std::vector<int> require_phases;
  std::vector<int> require_edges;
  bool require_held = false;
  bool require_queued = false;
  bool require_folded = false;
  bool require_upper = false;  // every order class and acknowledgement outcome on sessions 512 and above
  bool report_queue = false;  // report the event queue's peak fill
  Time queue_from = -1;  // marks of the window in which the peak fill is also kept
  Time queue_to = -1;
  int queue_limit = -1;  // largest fill allowed inside the longest run of record slots
  int require_run = 0;  // slots that the longest run must reach

  bool load(const std::string& path, std::string* error);
  void place();
  void fill_same_level(const SameLevelBlock& block);
};

uint32_t register_address(const std::string& name, bool* ok);
bool parse_time(const std::string& text, Time* time);

}  // namespace tb
