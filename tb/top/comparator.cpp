// Comparison of the DUT's records and registers with the reference model
#include "comparator.h"

#include "timing_ref.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <map>
#include <memory>
#include <set>

#include "capture_out.h"
#include "reset_rules.h"

namespace tb {

namespace {

constexpr uint64_t LOW27 = (1ull << 27) - 1;
constexpr int64_t MASK48 = (int64_t(1) << 48) - 1;
constexpr int ZONE_RECORDS = 6;

// The core's event copy of R passes two synchronizer flops and a register, so in the cycle of a raise it
// holds R as the first flop sampled it on the third core clock edge before the edge that ends that cycle.
constexpr int EVENT_COPY_EDGES = 3;
// an event record written this soon after the first-lock step may have been converted either way
constexpr Time LOCK_SETTLE = 1 * US;
constexpr int REPORT_LIMIT = 40;
constexpr uint32_t PHY_CONTROL = 0x000062;

// a loss record with the counts that the comparator expects and no time
oga::Record loss_expected(int cause, long orders, long exceptions, long events) {
  oga::Record record;
  record.set(127, 124, oga::R_LOSS);
  record.set(123, 120, uint64_t(cause));
  record.set(119, 88, uint64_t(orders));
  record.set(87, 72, uint64_t(exceptions));
  record.set(71, 56, uint64_t(events));
  return record;
}

struct Identity {
  int type = 0;
  uint32_t gateway = 0, session = 0, sequence = 0, a = 0, b = 0, c = 0;
  bool operator==(const Identity& o) const {
    return type == o.type && gateway == o.gateway && session == o.session && sequence == o.sequence && a == o.a &&
           b == o.b && c == o.c;
  }
  bool operator<(const Identity& o) const {
    return std::tie(type, gateway, session, sequence, a, b, c) < std::tie(o.type, o.gateway, o.session, o.sequence, o.a, o.b, o.c);
  }
};

Identity record_identity(const oga::Record& record) {
  Identity id;
  id.type = record.type();
  if (id.type == oga::R_ORDER) {
    id.gateway = uint32_t(record.field(120, 119));
    id.session = uint32_t(record.field(111, 102));
    id.sequence = uint32_t(record.field(101, 70));
    id.a = uint32_t(record.field(69, 60));
    id.b = uint32_t(record.field(118, 118));
    id.c = uint32_t(record.field(59, 59));
  } else if (id.type == oga::R_EXCEPTION) {
    id.gateway = uint32_t(record.field(118, 117));
    id.session = uint32_t(record.field(112, 97));
    id.sequence = uint32_t(record.field(96, 65));
    id.a = uint32_t(record.field(121, 119));
    id.b = uint32_t(record.field(116, 116));
  }
  return id;
}

Identity message_identity(const oga::Message& message, bool as_record) {
  Identity id;
  if (message.is_order()) {
    id.type = oga::R_ORDER;
    id.gateway = uint32_t(message.gateway());
    id.session = message.session & 0x3FFu;
    id.sequence = message.sequence;
    id.a = message.symbol & 0x3FFu;
    id.b = message.side;
    id.c = message.type == oga::NEW_IOC;
  } else {
    id.type = as_record ? oga::R_EXCEPTION : 0;
    id.gateway = uint32_t(message.gateway());
    id.session = message.session;
    id.sequence = message.sequence;
    id.a = uint32_t(message.type - 0x10);
    id.b = message.side;
  }
  return id;
}

struct Expected {
  int frame = -1;
  oga::Message message;
  Time sfd = 0;
  bool optional = false;
  bool consumed = false;
  Time release = -1;  // core clock edge on which the merge popped it
  bool cut = false;  // cut off by a core reset
};

struct ExpectedEvent {
  int code = 0;
  int unit = -1;
  Time from = 0;
  Time to = 0;
  bool required = true;
  bool exact_argument = false;
  uint64_t argument = 0;
  uint64_t argument_required = 0;
  uint64_t argument_allowed = ~0ull;
  std::string why;
  int matched = -1;
  Time matched_time = -1;
  Time loss_from = -1;  // reception stops somewhere in [loss_from, loss_to]
  Time loss_to = -1;
  int up = -1;  // index of the TAP_UP that ends the outage
  bool lost = false;  // its record was lost while the export link was down
  int64_t raw = -1;  // raw count of a time base event's raise, from the reference
};

enum ActionType {
  A_FRAME,
  A_CLEAR_START,
  A_LEVEL_LOAD,
  A_HISTOGRAM_CLEAR,
  A_CORE_RESET,
  A_SNAPSHOT,
  A_LOAD_MODE,
  A_BASE_WRITE,
  A_FLIP,
  A_LEVEL_READ,
  A_FIFO_DROP,
  A_DEVICE_RESET,
  A_TAP_STATE,
  A_CLEAR_LOST,
};

struct TimedAction {
  Time time = 0;
  ActionType type = A_FRAME;
  int tap = 0;
  int side = 0;
  int symbol = 0;
  int tick = 0;
  uint32_t value = 0;
  int key = -1;
  oga::Verdict verdict = oga::V_ACCEPTED;
};

struct Held {
  int expected = -1;
  oga::Outcome outcome;
  int age = 0;
};

struct Missing {
  Time sfd;
  int type;
};

struct OffWindow {
  Time loss_from, loss_to, up;
  bool sharp = false;  // a frame that ends before loss_from is delivered, one that ends after it is not
};

// a core reset and the messages it cut off
struct CoreCut {
  Time from, to;
  long orders = 0;
  long acknowledgements = 0;
  long pairs = 0;  // first acknowledgements after the reset of orders before it
  long written = 0, unwritten = 0;  // cut-off messages of audited sessions with and without their window write
  CoreResetProbe probe;
  bool probed = false;
};

struct Snapshot {
  bool taken = false;
  std::unique_ptr<oga::Model> model;
  std::vector<uint32_t> bins_up, bins_down;  // first acknowledgements that a histogram clear may have raced
};

// a histogram clear and the time in which it may meet acknowledgements
struct HistogramClear {
  Time from, to, applied;
  unsigned mask;
};

// an export link outage and the records it may lose
struct ExportOutage {
  Time down, up;
  long lost_events = 0;
  bool power_up = false;  // the export PHY's reset after power-up
};

}  // namespace

struct Comparator::Impl {
  SimResult& result;
  Scenario& scenario;
  const std::vector<DutRecord>& records;
  int errors = 0;
  double period = 8000.0;
  int64_t offset = 0;
  oga::Model model;
  // orders by class and acknowledgements by outcome of the sessions beyond the 512-session image
  static constexpr int UPPER_FIRST = 512;
  long upper_classes[7] = {};
  long upper_outcomes[7] = {};
  std::vector<Expected> expected;
  std::vector<ExpectedEvent> events;
  std::vector<int> record_event;
  std::vector<Time> record_raise;  // core clock edge of the probed raise of each event record
  size_t clear_done_scan[2] = {0, 0};
  std::vector<TimedAction> actions;
  size_t next_action = 0;
  std::map<int, Snapshot> snapshots;
  std::vector<OffWindow> off[8];
  std::vector<std::pair<Time, Time>> stamp_resets, core_resets, export_resets, mgmt_resets;
  struct ArpRound {
    int line = 0;
    Time from = -1;  // start delimiter of the first request
    Time counted = -1;  // start of the read after the burst
    long replies = 0;
    int64_t rise = -1;  // of the frames dropped counter, -1 when not read
  };
  std::vector<ArpRound> arp_rounds;
  std::vector<std::pair<Time, Time>> tap_resets[8];
  std::vector<std::pair<Time, Time>> device_resets;
  std::vector<std::pair<Time, int64_t>> epochs;  // R restarts from zero after a device reset
  std::vector<CoreCut> core_cuts;
  std::set<int> edges_reached;  // core edges from a pop to a core reset, at the boundaries of the cut-off rule
  std::vector<Time> record_release;
  size_t devices_passed = 0;
  bool counted_tap[8] = {};  // frame counters checked after a clock stop
  std::vector<Held> held;
  size_t cursor = 0;
  Time last_matched_sfd = 0;
  long skews[5] = {};
  std::vector<Time> record_sfd;
  std::vector<Missing> missing;
  std::vector<int> pending_clear[2];
  std::set<int> clear_applied_early;
  std::vector<int> moves[2];  // accepted move commands by transaction
  size_t move_next[2] = {0, 0};
  std::multiset<Identity> dut_identities;
  long compared = 0;
  long matched_records = 0;
  long late_records = 0;
  std::vector<Time> latencies;
  int uncertain_frames[8] = {};
  bool tap_rx_reset_before[8] = {};
  std::vector<HistogramClear> histogram_clears;
  std::vector<uint32_t> bins_up = std::vector<uint32_t>(oga::GATEWAYS * oga::BINS),
                        bins_down = std::vector<uint32_t>(oga::GATEWAYS * oga::BINS);
  std::vector<ExportOutage> outages;
  long fifo_drops = 0;
  long summaries = 0;
  bool exception_after_summary = false;
  size_t load_mode_next[2] = {0, 0};
  TimeCheck time_check;
  ProbeChecks probe_checks;

  explicit Impl(SimResult& r)
      : result(r), scenario(*r.scenario), records(r.decoder->records), model(r.scenario->sessions) {
    time_check.error = probe_checks.error = [this](const std::string& text) { error("%s", text.c_str()); };
    time_check.info = probe_checks.info = [this](const std::string& text) { info("%s", text.c_str()); };
  }

  void error(const char* format, ...) {
    ++errors;
    if (errors > REPORT_LIMIT) return;
    va_list args;
    va_start(args, format);
    printf("  ERROR ");
    vprintf(format, args);
    printf("\n");
    va_end(args);
  }

  void info(const char* format, ...) {
    va_list args;
    va_start(args, format);
    printf("  ");
    vprintf(format, args);
    printf("\n");
    va_end(args);
  }

  int64_t offset_at(Time time) const {
    int64_t value = offset;
    for (const auto& epoch : epochs)
      if (time >= epoch.first) value = epoch.second;
    return value;
  }
  Time to_sim(uint64_t disciplined, Time arrival = 0) const {
    return Time(double(int64_t(disciplined) - offset_at(arrival)) * period);
  }
  Time event_sim_time(uint64_t disciplined, Time arrival) const {
    if (!time_check.active()) return to_sim(disciplined, arrival);
    return to_sim(uint64_t(time_check.raw_of_event(disciplined, int64_t(stamp_of(arrival)))), arrival);
  }
  uint64_t stamp_of(Time time) const { return uint64_t(int64_t(std::floor(double(time) / period)) + offset_at(time)); }
  // T at a time, which is R before first lock and whenever the case drives no time reference
  uint64_t time_at(Time time) const { return uint64_t(time_check.time_of(int64_t(stamp_of(time)))); }
  static double us(Time time) { return double(time) / US; }

  const Transaction& transaction(int id) const { return result.client->log[size_t(id)]; }

  bool calibrate();
  bool calibrate_from(Time from, int64_t* value);
  void collect_resets();
  void map_releases();
  void cut_off(Expected& entry, oga::Outcome& outcome, const oga::Session* before);
  void pass_device_reset(size_t index);
  void check_core_losses();
  void check_requirements();
  void build_events();
  void match_events();
  void check_event_times();
  void log_event(size_t k, const std::vector<int64_t>& times, uint64_t raised_argument, bool probed);
  void check_event_writes();
  bool event_lost_at(Time time) const;
  void build_expected();
  void build_actions();
  Time load_mode_time(int side, bool on, Time sent);
  long book_slot_distance(const Expected& entry, Time change, int edges) const;
  void end_clears_reached(const Expected& entry);
  void apply_actions_before(Time time, bool from_event = false);
  Time first_unconsumed();
  void advance_cursor();
  void apply_action(const TimedAction& action);
  bool in_windows(const std::vector<std::pair<Time, Time>>& windows, Time time, Time before, Time after) const;
  bool near_event(int index, int code, int side) const;
  void apply_event(int index);
  void end_clear(size_t index);
  bool clear_started(size_t from, int side) const;
  bool process_until_match(size_t record_index);
  void compare(const oga::Outcome& outcome, const Expected& entry, size_t record_index);
  void record_missing(const Expected& entry, const oga::Outcome& outcome);
  oga::Outcome process(Expected& entry);
  bool in_outage(Time time) const;
  void fold(size_t index);
  void lockstep();
  void check_losses();
  void check_transactions();
  void check_arp_rounds();
  void report_upper();
  void check_counters(const Transaction& transaction, const oga::Model& state);
  void check_histograms(const Transaction& transaction, const Snapshot& snapshot);
  void check_levels(const Transaction& transaction, const oga::Model& state);
  void check_bases(const Transaction& transaction, const oga::Model& state);
  void check_batches();
  void check_book();
  void check_latency_and_rates();
  void check_equal_stamps();
  void check_move_starts();
  void check_domain_resets();
  void check_histogram_clears();
  void check_export_phy_resets();
  int run();
};

// calibration of R against simulation time from the first order record

bool Comparator::Impl::calibrate() {
  double measured = result.monitor->period();
  if (measured < 7900 || measured > 8100) {
    error("export transmit clock period %.1f ps, not 8 ns", measured);
    return false;
  }
  period = measured;
  int first = -1;
  for (size_t i = 0; i < records.size(); ++i)
    if (records[i].record.type() == oga::R_ORDER && records[i].record.field(114, 113) == oga::TS_UNLOCKED) {
      first = int(i);
      break;
    }
  if (first < 0) {
    error("no order record arrived, so the stamp offset cannot be calibrated");
    return false;
  }
  Identity id = record_identity(records[size_t(first)].record);
  Time sfd = -1;
  for (const TxFrame& frame : scenario.frames) {
    if (!frame.sent || frame.tap < 0 || frame.tap > 3 || !frame.is_message) continue;
    if (message_identity(frame.message, true) == id && (sfd < 0 || frame.sfd_time < sfd)) sfd = frame.sfd_time;
  }
  if (sfd < 0) {
    error("the first order record (%s) matches no frame that was sent", oga::describe_record(records[size_t(first)].record).c_str());
    return false;
  }
  int64_t base = int64_t(std::floor(double(sfd) / period));
  int64_t difference = int64_t((records[size_t(first)].record.field(58, 32) - uint64_t(base)) & LOW27);
  if (difference >= (1 << 26)) difference -= (1 << 27);
  offset = difference;
  info("calibration: stamp clock %.3f ps, R = floor(t / period) %+lld", period, (long long)offset);
  for (const auto& reset : device_resets) {
    int64_t value;
    if (!calibrate_from(reset.second, &value)) return false;
    epochs.push_back({reset.second, value});
    info("calibration after the device reset at %.3f us: R = floor(t / period) %+lld", us(reset.first), (long long)value);
  }
  return true;
}

// the offset of R from the first order record that arrives after a time, and its frame
bool Comparator::Impl::calibrate_from(Time from, int64_t* value) {
  int first = -1;
  for (size_t i = 0; i < records.size(); ++i)
    if (records[i].record.type() == oga::R_ORDER && records[i].arrival > from) {
      first = int(i);
      break;
    }
  if (first < 0) {
    error("no order record arrived after %.3f us, so the stamp offset cannot be calibrated", us(from));
    return false;
  }
  Identity id = record_identity(records[size_t(first)].record);
  Time sfd = -1;
  for (const TxFrame& frame : scenario.frames) {
    if (!frame.sent || frame.tap < 0 || frame.tap > 3 || !frame.is_message || frame.sfd_time <= from) continue;
    if (message_identity(frame.message, true) == id && (sfd < 0 || frame.sfd_time < sfd)) sfd = frame.sfd_time;
  }
  if (sfd < 0) {
    error("the first order record (%s) matches no frame that was sent", oga::describe_record(records[size_t(first)].record).c_str());
    return false;
  }
  int64_t base = int64_t(std::floor(double(sfd) / period));
  int64_t difference = int64_t((records[size_t(first)].record.field(58, 32) - uint64_t(base)) & LOW27);
  if (difference >= (1 << 26)) difference -= (1 << 27);
  *value = difference;
  return true;
}

void Comparator::Impl::collect_resets() {
  std::map<std::string, Time> open;
  for (const ProbeEvent& probe : result.probes) {
    std::string key = probe.domain + (probe.tap >= 0 ? std::to_string(probe.tap) : "");
    if (probe.asserted) {
      open[key] = probe.time;
      continue;
    }
    if (!open.count(key)) continue;
    Time from = open[key];
    open.erase(key);
    if (from < 5 * US) continue;
    std::pair<Time, Time> window(from, probe.time);
    if (probe.domain == "core") core_resets.push_back(window);
    if (probe.domain == "stamp") stamp_resets.push_back(window);
    if (probe.domain == "export") export_resets.push_back(window);
    if (probe.domain == "mgmt") mgmt_resets.push_back(window);
    if (probe.domain == "rx") tap_resets[probe.tap].push_back(window);
    if (probe.domain == "device") device_resets.push_back(window);
  }
  for (auto& entry : open) {
    if (entry.second < 5 * US) continue;
    error("domain %s still in reset at the end", entry.first.c_str());
  }

  // every domain reset that a device reset makes belongs to it
  auto drop_device_parts = [&](std::vector<std::pair<Time, Time>>& windows) {
    windows.erase(std::remove_if(windows.begin(), windows.end(),
                                 [&](const std::pair<Time, Time>& window) {
                                   return in_windows(device_resets, window.first, 100 * NS, 5 * US);
                                 }),
                  windows.end());
  };
  for (auto* windows : {&core_resets, &stamp_resets, &export_resets, &mgmt_resets}) drop_device_parts(*windows);
  for (int tap = 0; tap < 8; ++tap) drop_device_parts(tap_resets[tap]);
  for (const auto& reset : core_resets) {
    CoreCut cut;
    cut.from = reset.first;
    cut.to = reset.second;
    for (const CoreResetProbe& probe : result.core_reset_probes)
      if (probe.time == reset.first) {
        cut.probe = probe;
        cut.probed = true;
      }
    if (!cut.probed) error("no probe of the record stage at the core reset at %.3f us", us(reset.first));
    core_cuts.push_back(cut);
  }
  for (const auto& reset : device_resets) info("device reset from %.3f to %.3f us", us(reset.first), us(reset.second));
}

// events that the stimulus implies, each with the window in which it must be reported

void Comparator::Impl::build_events() {
  auto add = [&](int code, int unit, Time from, Time to, bool required, const std::string& why) -> ExpectedEvent& {
    ExpectedEvent event;
    event.code = code;
    event.unit = unit;
    event.from = from;
    event.to = to;
    event.required = required;
    event.why = why;
    events.push_back(event);
    return events.back();
  };

  // power-up
  for (int tap = 0; tap < 8; ++tap) {
    add(oga::E_TAP_DOWN, tap, 0, 100 * US, false, "power-up");
    ExpectedEvent& up = add(oga::E_TAP_UP, tap, 5 * US, 100 * US, true, "power-up readmission");
    (void)up;
  }
  // A clear writes one SRAM word a core cycle, 512 a symbol, so every clear of an image built with more
  // symbols than the testbench's 16 takes that much longer (the routed image's 1,024 take about 7 ms).
  const Time clear_longer = Time(std::max(result.clear_symbols - 16, 0)) * 512 * 13334;
  for (int side = 0; side < 2; ++side) {
    ExpectedEvent& done = add(oga::E_CLEAR_DONE, side, 20 * US, 300 * US + clear_longer, true, "power-up clear");
    done.exact_argument = true;
  }

  // clock stops and link outages, one outage when a tap goes down again within the hold time
  // A core reset leaves the admission state of every tap as it is, so a loss that starts while the core is
  // held is declared once the reset ends.
  for (const Outage& outage : tap_outages(scenario)) {
    bool clock = outage.first_cause == 1;
    Time declared = outage.loss;
    for (const auto& reset : core_resets)
      if (outage.loss >= reset.first && outage.loss <= reset.second) declared = reset.second;
    ExpectedEvent& down = add(oga::E_TAP_DOWN, outage.tap, outage.loss + (clock ? 500 * NS : 0), declared + 2000 * NS,
                              true, clock ? "clock stop" : "link down");
    down.argument_required = uint64_t(outage.first_cause);
    down.argument_allowed = uint64_t(outage.causes);
    down.loss_from = down.loss_to = outage.loss;
    int down_index = int(events.size()) - 1;
    add(oga::E_TAP_UP, outage.tap, outage.back + 19 * US, outage.back + 35 * US, true,
        clock ? "rejoin after the clock stop" : "rejoin after the link returns");
    events[size_t(down_index)].up = int(events.size()) - 1;
  }

  // time base: first lock and holdovers
  for (const TimeCheck::Event& time_event : time_check.expected_events()) {
    ExpectedEvent& event = add(time_event.code, 0, time_event.from, time_event.to, true, time_event.why);
    event.exact_argument = time_event.exact;
    event.argument = time_event.argument;
    event.raw = time_event.raw;
  }

  // receive domain resets that are not part of a clock stop or a link outage
  for (int tap = 0; tap < 8; ++tap) {
    for (const auto& reset : tap_resets[tap]) {
      bool stopped = false;
      for (const auto& stop : scenario.stops[tap])
        if (reset.first >= stop.first - 100 * NS && reset.first <= stop.second + 2 * US) stopped = true;
      for (const Window& link : scenario.links)
        if (link.tap == tap && reset.first >= link.from - 100 * NS && reset.first <= link.to + 2 * US) stopped = true;
      // A disable through CONTROL resets the receive domain for one slot as the tap goes down, and once more
      // after a core reset that the tap is still leaving the watermark in.
      for (const Transaction& t : result.client->log)
        for (size_t i = 0; i < t.ops.size() && i < t.status.size(); ++i) {
          if (t.ops[i].op != 2 || t.ops[i].address != oga::reg::CONTROL || ((t.ops[i].data >> tap) & 1) ||
              t.status[i] != oga::status::WRITE_DONE)
            continue;
          Time limit = t.answered + 2500 * NS;
          for (const auto& core : core_resets)
            if (core.first <= limit && core.second >= t.started) limit = std::max(limit, core.second + 2500 * NS);
          if (reset.first >= t.started && reset.first <= limit) stopped = true;
        }
      if (stopped) {
        tap_rx_reset_before[tap] = true;
        continue;
      }
      tap_rx_reset_before[tap] = true;
      ExpectedEvent& down = add(oga::E_TAP_DOWN, tap, reset.first, reset.first + 2000 * NS, true, "receive domain reset");
      down.argument_required = 8;
      down.argument_allowed = 0xE;
      down.loss_from = down.loss_to = reset.first;
      int down_index = int(events.size()) - 1;
      add(oga::E_TAP_UP, tap, reset.second + 19 * US, reset.second + 35 * US, true, "rejoin after the receive reset");
      events[size_t(down_index)].up = int(events.size()) - 1;
    }
  }

  // Core resets: the books are cleared afterwards, and the liveness state may report taps again. A core
  // reset within the clear of the one before ends that clear without its CLEAR_DONE.
  for (size_t c = 0; c < core_resets.size(); ++c) {
    const auto& reset = core_resets[c];
    bool cut_short = c + 1 < core_resets.size() && core_resets[c + 1].first < reset.second + 300 * US + clear_longer;
    for (int side = 0; side < 2; ++side) {
      ExpectedEvent& done = add(oga::E_CLEAR_DONE, side, reset.second + 50 * US, reset.second + 300 * US + clear_longer, !cut_short,
                                "clear after the core reset");
      done.exact_argument = true;
    }
    for (int tap = 0; tap < 8; ++tap) {
      add(oga::E_TAP_DOWN, tap, reset.first, reset.second + 40 * US, false, "core reset");
      add(oga::E_TAP_UP, tap, reset.first, reset.second + 40 * US, false, "core reset");
    }
  }

  // device resets: every tap is readmitted and both books clear, as at power-up
  for (const auto& reset : device_resets) {
    for (int tap = 0; tap < 8; ++tap) {
      add(oga::E_TAP_DOWN, tap, reset.first, reset.second + 100 * US, false, "device reset");
      add(oga::E_TAP_UP, tap, reset.second + 5 * US, reset.second + 100 * US, true, "readmission after the device reset");
    }
    for (int side = 0; side < 2; ++side) {
      ExpectedEvent& done =
          add(oga::E_CLEAR_DONE, side, reset.second + 20 * US, reset.second + 300 * US + clear_longer, true,
              "clear after the device reset");
      done.exact_argument = true;
    }
  }

  // register commands
  uint32_t control = 0xFF;
  for (const Transaction& t : result.client->log) {
    if (t.answered < 0 || t.status.size() != t.ops.size()) continue;
    for (size_t i = 0; i < t.ops.size(); ++i) {
      const RegOp& op = t.ops[i];
      if (op.op != 2 || t.status[i] != oga::status::WRITE_DONE) continue;
      if (op.address == oga::reg::BOOK_COMMAND) {
        int side = int(op.data >> 24) & 1;
        int command = int(op.data & 0xF);
        // A clear sweeps the in-book flags for at least 210 us, so a core or device reset that asserts sooner
        // after the request cuts it, and the clear after the reset reports the side instead. A reset later
        // than that but within the event's window may come before or after the end.
        Time reset_at = NEVER;
        bool ambiguous = false;
        // a core reset aimed a number of edges after this clear's end keeps its CLEAR_DONE
        auto follows_end = [&](Time at) {
          for (const CoreResetProbe& probe : result.core_reset_probes)
            if (probe.time == at && probe.after_clear_side == side && probe.clear_end > t.started) return true;
          return false;
        };
        for (const auto* windows : {&core_resets, &device_resets})
          for (const auto& reset : *windows) {
            if (windows == &core_resets && follows_end(reset.first)) continue;
            if (reset.first > t.started && reset.first < t.started + 210 * US) reset_at = std::min(reset_at, reset.first);
            if (reset.first >= t.started + 210 * US && reset.first < t.answered + 300 * US + clear_longer) ambiguous = true;
          }
        ExpectedEvent& done = add(oga::E_CLEAR_DONE, side, t.started, std::min(reset_at, t.answered + 300 * US + clear_longer),
                                  reset_at == NEVER && !ambiguous, command == 2 ? "confirm" : "clear");
        done.exact_argument = true;
        done.argument = command == 2 ? 1 : 0;
        if (reset_at != NEVER)
          info("the %s of side %d answered at %.3f us is cut by the reset at %.3f us, so the clear after the reset "
               "reports the side", command == 2 ? "confirm" : "clear", side, us(t.answered), us(reset_at));
        else if (ambiguous)
          info("the %s of side %d answered at %.3f us may end before or after a later reset, its CLEAR_DONE is optional",
               command == 2 ? "confirm" : "clear", side, us(t.answered));
      } else if (op.address == oga::reg::MOVE_COMMAND) {
        int side = int(op.data >> 24) & 1;
        add(oga::E_BAND_MOVED, side, t.started, t.answered + 3 * MS, true, "band move");
        moves[side].push_back(t.id);
      } else if (op.address == oga::reg::CONTROL) {
        for (int tap = 0; tap < 8; ++tap) {
          bool was = (control >> tap) & 1, now = (op.data >> tap) & 1;
          if (was && !now) {
            ExpectedEvent& down = add(oga::E_TAP_DOWN, tap, t.started, t.answered + 2000 * NS, true, "tap disabled");
            down.argument_required = 0x10;
            down.argument_allowed = 0x10;
            down.loss_from = t.started;
            down.loss_to = t.answered;
          } else if (!was && now) {
            add(oga::E_TAP_UP, tap, t.started + 19 * US, t.answered + 35 * US, true, "tap enabled");
            for (auto& event : events)
              if (event.code == oga::E_TAP_DOWN && event.unit == tap && event.why == "tap disabled" && event.up < 0)
                event.up = int(events.size()) - 1;
          }
        }
        for (int side = 0; side < 2; ++side) {
          bool was = (control >> (8 + side)) & 1, now = (op.data >> (8 + side)) & 1;
          if (was && !now) {
            ExpectedEvent& loaded = add(oga::E_BAND_LOADED, side, t.started, t.answered + 300 * US, true,
                                        "band load mode left");
            loaded.exact_argument = true;
            loaded.argument = fault("band-loaded") ? 1 : 0;
            ExpectedEvent& done = add(oga::E_CLEAR_DONE, side, t.started, t.answered + 300 * US + clear_longer, true,
                                      "clear after band load mode");
            done.exact_argument = true;
          }
        }
        control = op.data;
      }
    }
  }
}

void Comparator::Impl::match_events() {
  record_event.assign(records.size(), -1);
  for (size_t k = 0; k < records.size(); ++k) {
    const oga::Record& record = records[k].record;
    if (record.type() != oga::R_EVENT) continue;
    int code = int(record.field(123, 116));
    int unit = int(record.field(115, 112));
    uint64_t argument = record.field(63, 0);
    Time when = event_sim_time(record.field(111, 64), records[k].arrival);
    // a required expectation is matched before an optional one
    int found = -1;
    for (int pass = 0; pass < 2 && found < 0; ++pass)
      for (size_t e = 0; e < events.size() && found < 0; ++e) {
        ExpectedEvent& event = events[e];
        if (event.required != (pass == 0)) continue;
        if (event.matched >= 0 || event.code != code || (event.unit >= 0 && event.unit != unit)) continue;
        if (when < event.from || when > event.to) continue;
        found = int(e);
      }
    info("event at %.3f us, record %zu: %s", us(when), k, oga::describe_record(record).c_str());
    if (found < 0) {
      error("unexpected event record at %.3f us: %s", us(when), oga::describe_record(record).c_str());
      continue;
    }
    ExpectedEvent& event = events[size_t(found)];
    event.matched = int(k);
    event.matched_time = when;
    record_event[k] = found;
    bool argument_ok = true;
    if (code == oga::E_TAP_DOWN)
      argument_ok = (argument & event.argument_required) == event.argument_required && (argument & ~event.argument_allowed) == 0;
    else if (code == oga::E_TAP_UP)
      argument_ok = argument == 0;
    else if (code == oga::E_TIME_LOCKED)
      argument_ok = time_check.locked_argument_ok(argument);
    else if (event.exact_argument && code == oga::E_CLEAR_DONE)
      argument_ok = (argument & ~2ull) == event.argument;
    else if (event.exact_argument)
      argument_ok = argument == event.argument;
    if (!argument_ok)
      error("event %s (%s) has argument 0x%llx", oga::describe_record(record).c_str(), event.why.c_str(),
            (unsigned long long)argument);
  }
  for (ExpectedEvent& event : events) {
    if (!event.required || event.matched >= 0) continue;
    ExportOutage* outage = nullptr;
    for (ExportOutage& candidate : outages)
      if (event.to >= candidate.down - 50 * US && event.from <= candidate.up + 2 * US) outage = &candidate;
    if (outage) {
      // TAP_UP has no effect on the model, so its record may be lost. Its frames count from the latest time allowed.
      // The image's own PHY reset outlasts its power-up clear, so that CLEAR_DONE may be lost too, and the model
      // ends the clear at the latest time allowed.
      const bool power_up_clear = outage->power_up && event.why == "power-up clear";
      if (event.code != oga::E_TAP_UP && !power_up_clear)
        error("%s event for unit %d (%s) lost while the export link was down; the case must keep it out of the outage",
              oga::event_name(event.code), event.unit, event.why.c_str());
      event.lost = true;
      event.matched_time = event.to;
      ++outage->lost_events;
      info("%s event for unit %d (%s) expected while the export link was down, taken as lost", oga::event_name(event.code),
           event.unit, event.why.c_str());
      continue;
    }
    error("missing %s event for unit %d (%s) between %.3f and %.3f us", oga::event_name(event.code), event.unit,
          event.why.c_str(), us(event.from), us(event.to));
  }

  // outages of each tap's receiver
  for (int tap = 0; tap < 8; ++tap) {
    Time first_up = NEVER;
    for (const ExpectedEvent& event : events)
      if (event.code == oga::E_TAP_UP && event.unit == tap && event.why == "power-up readmission" &&
          (event.matched >= 0 || event.lost))
        first_up = event.matched_time;
    off[tap].push_back({0, 0, first_up});
  }
  for (const ExpectedEvent& event : events) {
    if (event.code != oga::E_TAP_DOWN || event.loss_from < 0) continue;
    Time up = NEVER;
    if (event.up >= 0 && (events[size_t(event.up)].matched >= 0 || events[size_t(event.up)].lost))
      up = events[size_t(event.up)].matched_time;
    off[event.unit].push_back({event.loss_from, event.loss_to, up});
  }
  for (const auto& reset : device_resets)
    for (const ExpectedEvent& event : events)
      if (event.code == oga::E_TAP_UP && event.why == "readmission after the device reset" && event.matched >= 0 &&
          event.from == reset.second + 5 * US)
        off[event.unit].push_back({reset.first, reset.first, event.matched_time, true});
  for (int tap = 0; tap < 8; ++tap)
    for (const auto& reset : device_resets) {
      bool readmitted = false;
      for (const OffWindow& window : off[tap]) readmitted = readmitted || (window.sharp && window.loss_from == reset.first);
      if (!readmitted) off[tap].push_back({reset.first, reset.first, NEVER, true});
    }
}

// frames the DUT must deliver, may deliver, or must not deliver

void Comparator::Impl::build_expected() {
  for (const DutRecord& record : records)
    if (record.record.type() == oga::R_ORDER || record.record.type() == oga::R_EXCEPTION)
      dut_identities.insert(record_identity(record.record));
  for (const TxFrame& frame : scenario.frames) {
    if (frame.stop_edges <= 0) continue;
    counted_tap[frame.tap] = true;
    if (!frame.sent || frame.cut) error("frame of line %d, followed by its clock stop, was not sent whole", frame.line);
  }

  for (size_t i = 0; i < scenario.frames.size(); ++i) {
    TxFrame& frame = scenario.frames[i];
    if (!frame.sent || frame.tap < 0) continue;
    oga::Message message;
    oga::Verdict verdict = oga::classify_frame(frame.tap, frame.bytes, frame.receive_error_byte, &message);
    if (frame.cut) continue;

    // delivery against the tap's outages
    int delivery = 0;  // 0 delivered, 1 optional, 2 absent
    for (const OffWindow& window : off[frame.tap]) {
      if (frame.end_time <= window.loss_from - (window.sharp ? 0 : 200 * NS)) continue;
      if (frame.sfd_time > window.up + 300 * NS) continue;
      if (frame.sfd_time >= window.up || (!window.sharp && frame.end_time <= window.loss_to))
        delivery = std::max(delivery, 1);
      else
        delivery = 2;
    }

    TimedAction count;
    count.time = frame.end_time;
    count.type = A_FRAME;
    count.tap = frame.tap;
    count.verdict = verdict;

    // A clock stop before the fourth edge after the last byte cuts the frame, one before the sixth drops its
    // message as a stop drop, and one after the sixth leaves it written.
    // A clock that returns as its stop is declared may still write an ended frame, which the record stream
    // shows.
    if (frame.stop_edges > 0) {
      bool written = frame.stop_edges >= 6;
      if (!written && frame.stop_race && frame.stop_edges >= 4) {
        if (!message.is_order()) {
          error("frame of line %d on tap %d returns as its stop is declared and must be an order", frame.line, frame.tap);
          continue;
        }
        written = verdict == oga::V_ACCEPTED && dut_identities.count(message_identity(message, true));
      }
      if (!written) {
        if (frame.stop_edges >= 4) {
          count.verdict = verdict == oga::V_ACCEPTED ? oga::V_STOP_DROP : verdict;
          actions.push_back(count);
        }
        info("frame of line %d on tap %d stopped %d edges after its last byte was sampled: %s", frame.line, frame.tap,
             frame.stop_edges, frame.stop_edges >= 4 ? "dropped as a stop drop" : "cut, not counted");
        continue;
      }
      if (frame.stop_edges < 6)
        info("frame of line %d on tap %d stopped %d edges after its last byte was sampled: written as its clock returned",
             frame.line, frame.tap, frame.stop_edges);
      delivery = 0;
    }
    if (delivery == 2) continue;
    if (delivery == 1 && counted_tap[frame.tap]) {
      error("frame of line %d lies in an uncertain window of tap %d, whose frame counters are checked; the case must "
            "move it", frame.line, frame.tap);
      continue;
    }
    if (verdict != oga::V_ACCEPTED) {
      if (delivery == 1)
        ++uncertain_frames[frame.tap];
      else
        actions.push_back(count);
      continue;
    }
    // A frame that ends while its tap FIFO may be full is delivered or dropped, as the record stream shows.
    bool overflow = false;
    for (const Window& window : scenario.overflows)
      if (window.tap == frame.tap && frame.end_time >= window.from && frame.end_time <= window.to) overflow = true;
    if (overflow && delivery == 0) {
      if (!message.is_order()) {
        error("acknowledgement of line %d lies in an overflow window of tap %d, the case must move it", frame.line, frame.tap);
        continue;
      }
      if (!dut_identities.count(message_identity(message, true))) {
        TimedAction drop;
        drop.time = frame.end_time;
        drop.type = A_FIFO_DROP;
        drop.tap = frame.tap;
        actions.push_back(drop);
        ++fifo_drops;
        continue;
      }
    }
    message.stamp = stamp_of(frame.sfd_time);
    Expected entry;
    entry.frame = int(i);
    entry.message = message;
    entry.sfd = frame.sfd_time;
    entry.optional = delivery == 1;
    if (entry.optional) {
      if (!message.is_order()) {
        error("acknowledgement of line %d lies in an uncertain window of tap %d, the case must move it", frame.line, frame.tap);
        continue;
      }
      if (!dut_identities.count(message_identity(message, true))) continue;
    }
    actions.push_back(count);
    expected.push_back(entry);
  }
  std::stable_sort(expected.begin(), expected.end(), [](const Expected& a, const Expected& b) {
    return a.sfd != b.sfd ? a.sfd < b.sfd : a.message.tap < b.message.tap;
  });
}

// Each tap's releases follow its FIFO, so they are matched to the tap's expected messages in order. A
// release that matches none is a message the DUT delivered and the model did not.
// a raise whose record may have been lost: in an export link outage, a stamp-domain reset or a device reset
bool Comparator::Impl::event_lost_at(Time time) const {
  for (const ExportOutage& outage : outages)
    if (time >= outage.down - 50 * US && time <= outage.up + 2 * US) return true;
  return in_windows(stamp_resets, time, 400 * US, 10 * US) || in_windows(device_resets, time, 300 * US, 0);
}

// Every event record carries the time of its raise, converted as the record stage converts a stamp. A core
// event takes R of the core's event copy in the cycle in which the liveness unit or its book engine passes it
// to the record stage, TIME_LOCKED the raw count R(E) + 256 of the first-lock step, and HOLDOVER_ENTER and
// HOLDOVER_EXIT R in the stamp cycle in which the time base's status changes. A record written while the
// time base is locked adds the step, also to a raise from before first lock, and one written before first
// lock carries the raw count.
void Comparator::Impl::check_event_times() {
  const Observations& seen = observations();
  record_raise.assign(records.size(), -1);
  if (!seen.raises_probed) {
    info("the raises of events are not probed in this build, so event times are checked against the windows of "
         "their causes only");
    return;
  }
  double core = result.core_period > 0 ? result.core_period : 1e6 / 75.0;
  int64_t lag = std::llround(EVENT_COPY_EDGES * core / period);
  Time step_time = time_check.locked() ? time_check.step_time() : NEVER;

  // the raises of each core source in order, and the event records as the record stage wrote them
  std::vector<size_t> by_source[3];
  for (size_t r = 0; r < seen.raises.size(); ++r)
    if (seen.raises[r].source >= 0 && seen.raises[r].source < 3) by_source[seen.raises[r].source].push_back(r);
  size_t next[3] = {0, 0, 0};
  size_t next_write = 0;
  long compared_events = 0, stepped = 0, unknown = 0;
  long differences[5] = {};

  for (size_t k = 0; k < records.size(); ++k) {
    const oga::Record& record = records[k].record;
    if (record.type() != oga::R_EVENT) continue;
    int code = int(record.field(123, 116));
    int unit = int(record.field(115, 112));
    uint64_t argument = record.field(63, 0);
    std::string name = oga::describe_record(record);

    Time written = -1;
    for (size_t w = next_write; w < seen.event_writes.size(); ++w)
      if (seen.event_writes[w].high == record.hi && seen.event_writes[w].low == record.lo) {
        written = seen.event_writes[w].time;
        next_write = w + 1;
        break;
      }
    if (written < 0) error("event record %zu (%s) was never seen written by the record stage", k, name.c_str());

    // the raw count of the raise
    int64_t raw = -1;
    Time raised = -1;
    uint64_t raised_argument = argument;
    bool time_event = code == oga::E_TIME_LOCKED || code == oga::E_HOLDOVER_ENTER || code == oga::E_HOLDOVER_EXIT;
    if (time_event) {
      if (record_event[k] >= 0) raw = events[size_t(record_event[k])].raw;
      if (raw < 0) {
        ++unknown;
        continue;
      }
    } else {
      int source = code == oga::E_TAP_DOWN || code == oga::E_TAP_UP ? 0 : 1 + (unit & 1);
      const std::vector<size_t>& list = by_source[source];
      size_t j = next[source];
      while (j < list.size()) {
        const Observations::Raise& raise = seen.raises[list[j]];
        if (raise.code == code && raise.unit == unit && raise.argument == argument) break;
        ++j;
      }
      if (j == list.size()) {
        error("event record %zu (%s) matches no raise of its source after the one at %.3f us", k, name.c_str(),
              next[source] > 0 ? us(seen.raises[list[next[source] - 1]].time) : 0.0);
        continue;
      }
      for (size_t skipped = next[source]; skipped < j; ++skipped) {
        const Observations::Raise& raise = seen.raises[list[skipped]];
        if (event_lost_at(raise.time))
          info("event %s of unit %d raised at %.3f us has no record, which a loss allows", oga::event_name(raise.code),
               raise.unit, us(raise.time));
        else
          error("event %s of unit %d raised at %.3f us was never written, the next record of its source is %zu (%s)",
                oga::event_name(raise.code), raise.unit, us(raise.time), k, name.c_str());
      }
      next[source] = j + 1;
      raised = seen.raises[list[j]].time;
      raised_argument = seen.raises[list[j]].argument;
      record_raise[k] = raised;
      raw = (seen.raises[list[j]].raw - lag) & MASK48;
    }
    if (fault("event-time")) raw += 3;

    // The record is converted with the step when it is written after first lock. A time event is raised
    // at or after the step.
    bool before_lock = !time_event && (written >= 0 ? written < step_time : records[k].arrival < step_time);
    bool after_lock = time_event || (written >= 0 && written >= step_time + LOCK_SETTLE);
    bool raised_unlocked = time_check.locked() && raw < time_check.lock_raw();
    if (fault("event-step") && raised_unlocked) {
      after_lock = false;
      before_lock = true;
    }
    std::vector<int64_t> wants;
    if (!after_lock) wants.push_back(time_check.event_time(raw, false));
    if (!before_lock) wants.push_back(time_check.event_time(raw, true));
    if (result.expected_log && record_event[k] >= 0) log_event(k, wants, raised_argument, raised >= 0);

    int64_t got = int64_t(record.field(111, 64));
    int64_t best = 0;
    bool first = true;
    for (int64_t want : wants) {
      int64_t difference = ((got - want) & MASK48);
      if (difference >= (int64_t(1) << 47)) difference -= int64_t(1) << 48;
      if (first || std::llabs(difference) < std::llabs(best)) best = difference;
      first = false;
    }
    ++compared_events;
    if (!before_lock && raised_unlocked) ++stepped;
    if (std::llabs(best) <= 2) {
      ++differences[best + 2];
      continue;
    }
    if (raised >= 0)
      error("event record %zu (%s) written at %.3f us carries time %lld, its raise at %.3f us (R %lld) gives %lld, "
            "%+lld ticks", k, name.c_str(), us(written), (long long)got, us(raised), (long long)raw,
            (long long)wants.back(), (long long)best);
    else
      error("event record %zu (%s) written at %.3f us carries time %lld, its raise at R %lld gives %lld, %+lld ticks", k,
            name.c_str(), us(written), (long long)got, (long long)raw, (long long)wants.back(), (long long)best);
  }

  // raises that were never written, unless the case ended or a loss came first
  Time last_arrival = records.empty() ? 0 : records.back().arrival;
  for (int source = 0; source < 3; ++source)
    for (size_t j = next[source]; j < by_source[source].size(); ++j) {
      const Observations::Raise& raise = seen.raises[by_source[source][j]];
      if (raise.time > last_arrival - 300 * US || event_lost_at(raise.time)) continue;
      error("event %s of unit %d raised at %.3f us was never written", oga::event_name(raise.code), raise.unit,
            us(raise.time));
    }
  info("event times: %ld records compared with their raise (the core's event copy of R %lld ticks behind the stamp "
       "domain), difference -2: %ld, -1: %ld, 0: %ld, +1: %ld, +2: %ld",
       compared_events, (long long)lag, differences[0], differences[1], differences[2], differences[3], differences[4]);
  if (stepped > 0) info("%ld event records raised before the first-lock step may carry it, written %s", stepped,
                        "after the step or within 1 us of it");
  if (unknown > 0)
    info("%ld time base event records without a probed raise were checked against their windows only", unknown);
}

// An event record as the capture comparison expects it: code and unit of the expected event, the time of
// its raise, and the argument the expectation gives. An argument that the expectation leaves open, a
// TAP_DOWN cause within its mask, is taken from the probed raise. CLEAR_DONE and BAND_MOVED take theirs
// from the model's replay later, except a CLEAR_DONE next to a TAP_DOWN.
void Comparator::Impl::log_event(size_t k, const std::vector<int64_t>& times, uint64_t raised_argument, bool probed) {
  const ExpectedEvent& event = events[size_t(record_event[k])];
  int unit = event.unit >= 0 ? event.unit : int(records[k].record.field(115, 112));
  uint64_t argument = raised_argument;
  bool known = true;
  switch (event.code) {
    case oga::E_TAP_UP: argument = 0; break;
    case oga::E_TIME_LOCKED: argument = event.argument & uint64_t(MASK48); break;
    case oga::E_TAP_DOWN:
      if (event.argument_allowed == event.argument_required) argument = event.argument_required;
      else known = false;
      break;
    case oga::E_CLEAR_DONE: case oga::E_BAND_MOVED: known = false; break;
    default:
      if (event.exact_argument) argument = event.argument;
      else known = false;
  }
  if (!known && !probed) return;
  result.expected_log->event(k, oga::event_record(event.code, unit, uint64_t(times[0]), argument), times, !known);
}

// After a core reset the record stage writes no event record until the core has taken the time base's
// first status word again, so that no event is converted with a cleared offset.
void Comparator::Impl::check_event_writes() {
  const Observations& seen = observations();
  if (!seen.raises_probed) return;
  double core = result.core_period > 0 ? result.core_period : 1e6 / 75.0;
  for (const auto& reset : core_resets) {
    Time word = NEVER;
    for (Time taken : seen.status_words)
      if (taken >= reset.second) {
        word = taken;
        break;
      }
    if (word == NEVER) {
      error("the core took no status word after the core reset that ended at %.3f us", us(reset.second));
      continue;
    }
    // a record chosen on the edge at which the reset asserts is still written
    Time from = reset.first + Time(1.5 * core);
    long after = 0;
    for (const Observations::EventWrite& write : seen.event_writes) {
      if (write.time > from && write.time <= word)
        error("event record %s written at %.3f us, inside the core reset from %.3f to %.3f us or before the first "
              "status word after it at %.3f us", oga::describe_record(oga::Record{write.high, write.low}).c_str(),
              us(write.time), us(reset.first), us(reset.second), us(word));
      if (write.time > word && write.time < word + 300 * US) ++after;
    }
    info("core reset %.3f to %.3f us: first status word at %.3f us, %ld event records written in the 300 us after it",
         us(reset.first), us(reset.second), us(word), after);
  }
}

void Comparator::Impl::map_releases() {
  bool needed = !core_cuts.empty();
  for (int tap = 0; tap < 8; ++tap) needed = needed || counted_tap[tap];
  if (!result.releases_recorded) {
    if (needed) error("no merge release was noted, so the core reset and clock stop rules cannot be checked");
    return;
  }
  std::vector<size_t> by_tap[8];
  for (size_t i = 0; i < expected.size(); ++i) by_tap[expected[i].message.tap].push_back(i);
  size_t next[8] = {};
  long matched = 0, unexpected = 0;
  for (const Release& release : result.releases) {
    const std::vector<size_t>& list = by_tap[release.tap];
    size_t j = next[release.tap], limit = std::min(list.size(), j + 600);
    for (; j < limit; ++j) {
      const oga::Message& message = expected[list[j]].message;
      if (message.session == release.session && message.sequence == release.sequence &&
          core_type_code(message.type) == release.type)
        break;
    }
    if (j >= limit) {
      if (++unexpected <= 10)
        error("the merge released a message the model does not expect at %.3f us: tap %d type %d session %u seq %u",
              us(release.time), release.tap, release.type, release.session, release.sequence);
      continue;
    }
    expected[list[j]].release = release.time;
    next[release.tap] = j + 1;
    ++matched;
  }
  info("merge releases: %zu noted, %ld matched to expected messages, %ld unexpected", result.releases.size(), matched,
       unexpected);
}

// A side's book validity is checked twice for a message popped on the edge that ends slot n - 1: the session
// stage takes the engine's valid flag as it stands after the edge that ends slot n, 6 core edges after the
// pop, and the engine closes its slot n + 2 from its state on the edge that ends slot n + 1, 12 edges after
// the pop. An order finds the side valid only when both do, so a change that makes the side not valid reaches
// it from 12 edges after its pop and one that makes it valid from 6. This gives the core edges from the change
// to that edge, negative when the message misses it.
long Comparator::Impl::book_slot_distance(const Expected& entry, Time change, int edges) const {
  return std::lround(double(entry.release - change) / result.core_period) + edges + (fault("book-slot") ? 12 : 0);
}

// The model takes a change of band load mode before the first message popped from 12 edges before the edge
// that first samples it, and no later than that edge, so that a clear it starts precedes the clear's end. Both
// changes leave the side not valid, since leaving the mode starts a clear.
// Without the probes (the gate-level build) it takes it at the write's send time.
Time Comparator::Impl::load_mode_time(int side, bool on, Time sent) {
  if (!observations().raises_probed || !result.releases_recorded) return sent;
  const std::vector<LoadModeChange>& changes = result.load_mode_changes;
  size_t& next = load_mode_next[side];
  int before = next > 0 ? (changes[next - 1].modes >> side) & 1 : 0;
  for (; next < changes.size(); ++next) {
    int mode = (changes[next].modes >> side) & 1;
    if (mode == before) continue;
    if (mode == int(on)) break;
    info("band load mode of side %d changed at %.3f us with no CONTROL write", side, us(changes[next].time));
    before = mode;
  }
  if (next == changes.size()) {
    error("band load mode of side %d, written %s at %.3f us, never reached the book engine", side, on ? "on" : "off",
          us(sent));
    return sent;
  }
  const LoadModeChange& change = changes[next++];
  Time first = NEVER;
  long last_before = -1000, first_after = 1000;
  for (const Expected& entry : expected) {
    if (entry.release < 0) continue;
    long distance = book_slot_distance(entry, change.time, 12);
    if (distance >= 0) first = std::min(first, entry.sfd);
    if (!entry.message.is_order() || entry.message.side != side) continue;
    if (distance < 0) last_before = std::max(last_before, distance);
    else first_after = std::min(first_after, distance);
  }
  info("band load mode of side %d %s on the core edge at %.3f us, which ends k = %d: the side's nearest orders popped "
       "%ld edges before and %ld edges after the first pop that it reaches", side, on ? "entered" : "left",
       us(change.time), change.phase, -last_before, first_after);
  return std::min(change.time, first - 1);
}

void Comparator::Impl::build_actions() {
  for (const auto& reset : device_resets) {
    TimedAction action;
    action.time = reset.first;
    action.type = A_DEVICE_RESET;
    actions.push_back(action);
  }
  for (const auto& reset : core_resets) {
    TimedAction action;
    action.time = reset.first;
    action.type = A_CORE_RESET;
    actions.push_back(action);
  }
  for (const Action& flip : scenario.actions) {
    if (flip.kind != ActionKind::Flip) continue;
    TimedAction action;
    action.time = flip.time;
    action.type = A_FLIP;
    action.side = flip.side;
    action.symbol = flip.symbol;
    action.tick = flip.tick;
    action.value = flip.value;
    action.key = int(flip.mask);
    actions.push_back(action);
  }
  uint32_t control = 0xFF;
  for (const Transaction& t : result.client->log) {
    if (t.purpose == PURPOSE_COUNTERS || t.purpose == PURPOSE_HISTOGRAMS || t.purpose == PURPOSE_LEVELS ||
        t.purpose == PURPOSE_BASES) {
      if (!snapshots.count(t.action)) {
        TimedAction action;
        action.time = t.started;
        action.type = A_SNAPSHOT;
        action.key = t.action;
        actions.push_back(action);
        snapshots[t.action];
      }
    }
    if (t.answered < 0 || t.status.size() != t.ops.size()) continue;
    for (size_t i = 0; i < t.ops.size(); ++i) {
      const RegOp& op = t.ops[i];
      if (op.op != 2 || t.status[i] != oga::status::WRITE_DONE) continue;
      TimedAction action;
      action.time = t.sent;
      if (op.address == oga::reg::BOOK_COMMAND) {
        action.type = A_CLEAR_START;
        action.side = int(op.data >> 24) & 1;
        action.time = t.answered;
        actions.push_back(action);
      } else if (op.address == oga::reg::LEVEL_LOAD) {
        action.type = A_LEVEL_LOAD;
        action.side = int(op.data >> 24) & 1;
        action.symbol = int(op.data >> 8) & 0x3FF;
        action.tick = int(op.data & 0xFF);
        action.value = 0;
        for (size_t j = 0; j < i; ++j)
          if (t.ops[j].address == oga::reg::LEVEL_VALUE && t.ops[j].op == 2) action.value = t.ops[j].data;
        actions.push_back(action);
      } else if (op.address == oga::reg::LEVEL_READ) {
        action.type = A_LEVEL_READ;
        action.side = int(op.data >> 24) & 1;
        action.symbol = int(op.data >> 8) & 0x3FF;
        action.tick = int(op.data & 0xFF);
        actions.push_back(action);
      } else if (op.address == oga::reg::HISTOGRAM_CLEAR) {
        action.type = A_HISTOGRAM_CLEAR;
        action.value = op.data & 0xF;
        actions.push_back(action);
        // The sweep runs between the arrival of the request and its answer, so an acknowledgement stamped in
        // that time may be counted before its bin is swept or after it.
        histogram_clears.push_back({t.sent - 3 * US, t.answered, t.sent, op.data & 0xF});
      } else if (op.address == oga::reg::CONTROL) {
        for (int side = 0; side < 2; ++side) {
          bool was = (control >> (8 + side)) & 1, now = (op.data >> (8 + side)) & 1;
          if (was == now) continue;
          action.type = A_LOAD_MODE;
          action.side = side;
          action.value = now;
          action.time = load_mode_time(side, now, t.sent);
          actions.push_back(action);
        }
        control = op.data;
      } else if (op.address >= oga::reg::BAND_BASE && op.address < oga::reg::BAND_BASE + 0x800) {
        action.type = A_BASE_WRITE;
        action.side = int((op.address - oga::reg::BAND_BASE) >> 10) & 1;
        action.symbol = int(op.address & 0x3FF);
        action.value = op.data;
        actions.push_back(action);
      }
    }
  }
  // admission state of each tap, from the raise of its TAP_DOWN to that of its TAP_UP
  for (const ExpectedEvent& event : events) {
    if (event.code != oga::E_TAP_DOWN && event.code != oga::E_TAP_UP) continue;
    if (event.matched < 0 && !event.lost) continue;
    TimedAction action;
    action.time = event.matched_time;
    action.type = A_TAP_STATE;
    action.tap = event.unit >= 0 ? event.unit : int(records[size_t(event.matched)].record.field(115, 112));
    action.value = event.code == oga::E_TAP_DOWN;
    actions.push_back(action);
  }
  // clears whose CLEAR_DONE was lost
  for (const ExpectedEvent& event : events) {
    if (event.code != oga::E_CLEAR_DONE || !event.lost) continue;
    TimedAction action;
    action.time = event.matched_time;
    action.type = A_CLEAR_LOST;
    action.side = event.unit;
    actions.push_back(action);
  }
  std::stable_sort(actions.begin(), actions.end(), [](const TimedAction& a, const TimedAction& b) { return a.time < b.time; });
  for (int side = 0; side < 2; ++side) pending_clear[side].clear();
  for (size_t i = 0; i < actions.size(); ++i)
    if (actions[i].type == A_CLEAR_START) {
      actions[i].key = int(i);
      pending_clear[actions[i].side].push_back(int(i));
    }
}

void Comparator::Impl::apply_action(const TimedAction& action) {
  switch (action.type) {
    case A_FRAME:
      model.count_frame(action.tap, action.verdict);
      break;
    case A_CLEAR_START:
      if (!clear_applied_early.count(action.key)) model.clear_start(action.side);
      break;
    case A_LEVEL_LOAD:
      model.level_load(action.side, action.symbol, action.tick, action.value);
      break;
    case A_HISTOGRAM_CLEAR:
      model.histogram_clear(action.value);
      break;
    case A_CORE_RESET:
      // A CLEAR_DONE kept through this reset belongs to the clear that ended before it
      for (const CoreResetProbe& probe : result.core_reset_probes) {
        if (probe.time != action.time || probe.after_clear_side < 0) continue;
        for (size_t k = 0; k < records.size(); ++k) {
          const oga::Record& record = records[k].record;
          if (record.type() != oga::R_EVENT || record.field(123, 116) != oga::E_CLEAR_DONE || record_event[k] < 0 ||
              int(record.field(115, 112)) != probe.after_clear_side || events[size_t(record_event[k])].matched_time < probe.clear_end)
            continue;
          if (events[size_t(record_event[k])].matched_time >= probe.time && !clear_applied_early.count(-1 - int(k))) {
            end_clear(k);
            clear_applied_early.insert(-1 - int(k));
          }
          break;
        }
      }
      model.core_reset();
      model.clear_start(0);
      model.clear_start(1);
      break;
    case A_SNAPSHOT: {
      Snapshot& snapshot = snapshots[action.key];
      snapshot.model.reset(new oga::Model(model));
      snapshot.bins_up = bins_up;
      snapshot.bins_down = bins_down;
      snapshot.taken = true;
      break;
    }
    case A_LOAD_MODE:
      model.set_load_mode(action.side, action.value != 0);
      if (!action.value) model.clear_start(action.side);
      break;
    case A_BASE_WRITE:
      model.write_band_base(action.side, action.symbol, action.value);
      break;
    case A_FLIP:
      if (!model.flip(action.side, action.symbol, action.tick, int(action.value), action.key))
        error("bit %d of word %u of a level cannot be flipped in the model", action.key, action.value);
      break;
    case A_LEVEL_READ:
      model.level_read(action.side, action.symbol, action.tick);
      break;
    case A_FIFO_DROP:
      model.count_fifo_drop(action.tap);
      break;
    case A_DEVICE_RESET:
      model.device_reset();
      break;
    case A_TAP_STATE:
      model.set_tap_down(action.tap, action.value != 0);
      break;
    case A_CLEAR_LOST:
      model.clear_end(action.side, false);
      break;
  }
}

// whether an action applied since index from started a clear of the side
bool Comparator::Impl::clear_started(size_t from, int side) const {
  for (size_t k = from; k < next_action; ++k) {
    const TimedAction& action = actions[k];
    if (action.type == A_CORE_RESET || action.type == A_DEVICE_RESET) return true;
    if (action.side == side && (action.type == A_CLEAR_START || (action.type == A_LOAD_MODE && !action.value))) return true;
  }
  return false;
}

// Timed actions follow the messages around them in time. From an event they are applied only once every
// message stamped before them has been processed.
void Comparator::Impl::apply_actions_before(Time time, bool from_event) {
  Time limit = from_event ? std::min(time, first_unconsumed()) : time;
  while (next_action < actions.size() && actions[next_action].time < limit) apply_action(actions[next_action++]);
}

void Comparator::Impl::advance_cursor() {
  while (cursor < expected.size() && expected[cursor].consumed) ++cursor;
}

Time Comparator::Impl::first_unconsumed() {
  advance_cursor();
  return cursor < expected.size() ? expected[cursor].sfd : NEVER;
}

bool Comparator::Impl::in_windows(const std::vector<std::pair<Time, Time>>& windows, Time time, Time before,
                                  Time after) const {
  for (const auto& window : windows)
    if (time >= window.first - before && time <= window.second + after) return true;
  return false;
}

bool Comparator::Impl::near_event(int index, int code, int side) const {
  int from = std::max(0, index - ZONE_RECORDS * 2);
  int to = std::min(int(records.size()) - 1, index + ZONE_RECORDS * 2);
  int seen = 0;
  for (int k = index; k >= from && seen <= ZONE_RECORDS; --k) {
    const oga::Record& record = records[size_t(k)].record;
    if (record.type() == oga::R_EVENT) {
      if (int(record.field(123, 116)) == code && (side < 0 || int(record.field(115, 112)) == side)) return true;
    } else {
      ++seen;
    }
  }
  seen = 0;
  for (int k = index; k <= to && seen <= ZONE_RECORDS; ++k) {
    const oga::Record& record = records[size_t(k)].record;
    if (record.type() == oga::R_EVENT) {
      if (int(record.field(123, 116)) == code && (side < 0 || int(record.field(115, 112)) == side)) return true;
    } else {
      ++seen;
    }
  }
  return false;
}

void Comparator::Impl::apply_event(int index) {
  int e = record_event[size_t(index)];
  if (e < 0) return;
  const ExpectedEvent& event = events[size_t(e)];
  const oga::Record& record = records[size_t(index)].record;
  Time when = event.matched_time;
  apply_actions_before(when, true);
  switch (event.code) {
    case oga::E_TAP_DOWN:
      model.tap_down();
      model.count_down_event(event.unit < 0 ? int(record.field(115, 112)) : event.unit);
      break;
    case oga::E_CLEAR_DONE: {
      if (clear_applied_early.count(-1 - index)) break;
      end_clear(size_t(index));
      clear_applied_early.insert(-1 - index);
      break;
    }
    case oga::E_BAND_MOVED: {
      int side = int(record.field(115, 112)) & 1;
      if (move_next[side] >= moves[side].size()) {
        error("band move event with no accepted move command");
        break;
      }
      const Transaction& t = transaction(moves[side][move_next[side]++]);
      uint32_t base = 0;
      int symbol = 0;
      for (const RegOp& op : t.ops) {
        if (op.address == oga::reg::MOVE_BASE) base = op.data;
        if (op.address == oga::reg::MOVE_COMMAND) symbol = int(op.data & 0x3FF);
      }

      // Messages stamped before the last record seen were released before it, so before the move, and were
      // applied with the old base.
      advance_cursor();
      for (size_t i = cursor; i < expected.size(); ++i) {
        Expected& entry = expected[i];
        if (entry.sfd >= last_matched_sfd) break;
        if (entry.consumed) continue;
        entry.consumed = true;
        apply_actions_before(entry.sfd);
        oga::Outcome outcome = process(entry);
        if (outcome.has_record) held.push_back({int(&entry - &expected[0]), outcome, 0});
      }
      uint64_t dropped = model.band_move(side, symbol, base);
      if (result.expected_log)
        result.expected_log->event_argument(size_t(index), (uint64_t(symbol) << 48) | (dropped & uint64_t(MASK48)));
      uint64_t argument = record.field(63, 0);
      if ((argument >> 48) != uint64_t(symbol) || (argument & 0xFFFFFFFFFFFFull) != dropped)
        error("BAND_MOVED side %d reports symbol %llu dropped %llu, expected symbol %d dropped %llu: new tick i takes "
              "old tick i + (new base - old base) modulo 2^32 when that is between 0 and 255", side,
              (unsigned long long)(argument >> 48), (unsigned long long)(argument & 0xFFFFFFFFFFFFull), symbol,
              (unsigned long long)dropped);
      break;
    }
    default:
      break;
  }
}

// A clear ends on the slot end before its CLEAR_DONE leaves at the engine's phase, 3 core edges (bid) or 5
// (ask) before the edge that ends the cycle of its raise, and the side is valid from the next slot. The model
// ends the clear before the first message whose session stage finds it ended, rather than at the CLEAR_DONE record,
// which can wait behind a run of record slots. A raise near a core reset is left to the record, because the
// event waits through the reset.
void Comparator::Impl::end_clears_reached(const Expected& entry) {
  if (entry.release < 0 || record_raise.empty()) return;
  for (int side = 0; side < 2; ++side) {
    if (!model.clearing(side)) continue;
    size_t& k = clear_done_scan[side];
    for (; k < records.size(); ++k) {
      const oga::Record& record = records[k].record;
      if (record.type() == oga::R_EVENT && record.field(123, 116) == oga::E_CLEAR_DONE &&
          int(record.field(115, 112)) == side && record_event[k] >= 0 && !clear_applied_early.count(-1 - int(k)))
        break;
    }
    if (k == records.size() || record_raise[k] < 0) continue;
    Time end = record_raise[k] - Time(double(side == 0 ? 3 : 5) * result.core_period);
    if (in_windows(core_resets, end, Time(6 * result.core_period), Time(40 * result.core_period))) continue;
    if (book_slot_distance(entry, end, 6) < 0) continue;
    long last_before = -1000, first_after = 1000;
    for (const Expected& other : expected) {
      if (other.release < 0 || !other.message.is_order() || other.message.side != side) continue;
      long distance = book_slot_distance(other, end, 6);
      if (distance < 0) last_before = std::max(last_before, distance);
      else first_after = std::min(first_after, distance);
    }
    info("clear of side %d ended on the slot end at %.3f us, its CLEAR_DONE record %zu: the side's nearest orders "
         "popped %ld edges before and %ld edges after the first pop that finds the side valid", side, us(end), k,
         -last_before, first_after);
    end_clear(k);
    clear_applied_early.insert(-1 - int(k));
  }
}

// CLEAR_DONE bit 0 tells a confirm, and bit 1 that the side stays incomplete: after every clear that is not
// a confirm, and after a confirm during which a tap went down. Next to a TAP_DOWN record the tap may have
// gone down on either side of the clear's start or end, so either is taken, as the DUT reports it.
void Comparator::Impl::end_clear(size_t index) {
  const oga::Record& record = records[index].record;
  int side = int(record.field(115, 112)) & 1;
  bool confirm = record.field(0, 0) != 0, incomplete = record.field(1, 1) != 0;
  bool expected_incomplete = !confirm || model.clear_spoiled(side);
  bool near_down = near_event(int(index), oga::E_TAP_DOWN, -1);
  if (incomplete != expected_incomplete && !near_down)
    error("CLEAR_DONE record %zu of side %d reports the side %s, expected %s%s", index, side,
          incomplete ? "incomplete" : "complete", expected_incomplete ? "incomplete" : "complete",
          confirm && expected_incomplete
              ? ": a confirm leaves the side incomplete when a tap was down at any time from its acceptance to the "
                "end of the clear"
              : "");
  int e = record_event[index];
  if (result.expected_log && e >= 0 && events[size_t(e)].exact_argument && !near_down) {
    uint64_t want_confirm = events[size_t(e)].argument & 1;
    bool want_incomplete = !want_confirm || model.clear_spoiled(side);
    result.expected_log->event_argument(index, want_confirm | (want_incomplete ? 2 : 0));
  }
  model.clear_end(side, confirm);
  if (near_down) model.force_incomplete(side, incomplete);
}

void Comparator::Impl::record_missing(const Expected& entry, const oga::Outcome& outcome) {
  missing.push_back({entry.sfd, outcome.record.type()});
  bool lossable = in_windows(stamp_resets, entry.sfd, 400 * US, 10 * US) || in_outage(entry.sfd) ||
                  in_windows(device_resets, entry.sfd, 50 * US, 0);
  if (!lossable)
    error("record missing for %s: expected %s", entry.message.describe().c_str(), oga::describe_record(outcome.record).c_str());
}

// A core reset cuts off a message popped on its edge or up to the last edge that cut_off_edges gives after
// the pop. A cut-off message gives no record and is counted in the loss record. It has written its window
// entry and session state when the reset asserts on the edge that ends k = 4 of its session slot or later,
// and counted its first acknowledgement in the histogram when the reset asserts on the edge that ends its
// book slot, so the model's writes are taken back when the reset came earlier.
void Comparator::Impl::cut_off(Expected& entry, oga::Outcome& outcome, const oga::Session* before) {
  if (entry.release < 0) return;
  for (CoreCut& cut : core_cuts) {
    if (entry.release > cut.from) continue;
    long edges = std::lround(double(cut.from - entry.release) / result.core_period);
    // A record held behind a loss record delays every later record by one slot until a slot without one.
    bool held = cut.probe.held && outcome.has_record;
    if (!cut.probe.held && ((edges >= 18 && edges <= 19 && !outcome.has_record) ||
                            (edges >= 23 && edges <= 24 && outcome.has_record)))
      edges_reached.insert(int(edges));
    if (edges > cut_off_edges(outcome.has_record) + (held ? 6 : 0)) {
      if (edges <= 30)
        info("core reset at %.3f us leaves %s, popped %ld core edges before it%s", us(cut.from),
             entry.message.describe().c_str(), edges, outcome.has_record ? "" : ", which gives no record");
      continue;
    }
    entry.cut = true;
    (entry.message.is_order() ? cut.orders : cut.acknowledgements)++;
    info("core reset at %.3f us cuts off %s, popped %ld core edges before it%s", us(cut.from),
         entry.message.describe().c_str(), edges, outcome.has_record ? "" : ", which gives no record");
    if (before && edges < window_write_edges()) {
      model.restore_session(entry.message.session, *before);
      ++cut.unwritten;
    } else if (before) {
      ++cut.written;
      info("  its window entry and session state were written, %ld edges after its pop", edges);
    }
    if (outcome.bin >= 0 && edges < histogram_write_edges()) {
      model.uncount_bin(outcome.bin_gateway, outcome.bin);
      outcome.bin = -1;
    }
    outcome.has_record = false;
    return;
  }
}

// The model's step for one message, with the first acknowledgements that a histogram clear may have raced.
// One counted before the model's clear may survive in the DUT, one counted after it may be lost.
oga::Outcome Comparator::Impl::process(Expected& entry) {
  end_clears_reached(entry);
  // A message stamped before a core reset and released after it is processed after the reset.
  for (const CoreCut& cut : core_cuts)
    if (entry.release > cut.from) apply_actions_before(cut.from + 1);
  // keep the session as it was for a message that a core reset may cut off before its window write
  std::unique_ptr<oga::Session> before;
  if (entry.release >= 0 && entry.message.session < model.sessions())
    for (const CoreCut& cut : core_cuts)
      if (entry.release <= cut.from && cut.from - entry.release < 40 * result.core_period)
        before.reset(new oga::Session(model.session(entry.message.session)));
  oga::Outcome outcome = model.process(entry.message);
  cut_off(entry, outcome, before.get());
  if (entry.message.session >= UPPER_FIRST) {
    if (outcome.order_class >= 0) ++upper_classes[outcome.order_class];
    if (outcome.ack_outcome >= 0) ++upper_outcomes[outcome.ack_outcome];
  }
  if (outcome.latency_valid)
    for (CoreCut& cut : core_cuts)
      if (entry.sfd > cut.to && entry.sfd - Time(double(outcome.latency) * period) < cut.from) ++cut.pairs;
  if (outcome.bin >= 0)
    for (const HistogramClear& clear : histogram_clears)
      if (((clear.mask >> outcome.bin_gateway) & 1) && entry.sfd >= clear.from && entry.sfd <= clear.to)
        (entry.sfd < clear.applied ? bins_up : bins_down)[size_t(outcome.bin_gateway * oga::BINS + outcome.bin)]++;
  return outcome;
}

// records of messages stamped from 50 us before an export link outage to 2 us after it may be lost
bool Comparator::Impl::in_outage(Time time) const {
  for (const ExportOutage& outage : outages)
    if (time >= outage.down - 50 * US && time <= outage.up + 2 * US) return true;
  return false;
}

// A summary record counts the exceptions folded since the last one. Every exception released before the
// next message record and missing from the stream was folded, because folding ends with the summary.
void Comparator::Impl::fold(size_t index) {
  ++summaries;
  const oga::Record& summary = records[index].record;
  bool have_next = false;
  Identity next;
  for (size_t k = index + 1; k < records.size() && !have_next; ++k)
    if (records[k].record.type() == oga::R_ORDER || records[k].record.type() == oga::R_EXCEPTION) {
      next = record_identity(records[k].record);
      have_next = true;
    }
  advance_cursor();
  for (size_t i = cursor; i < expected.size(); ++i) {
    Expected& entry = expected[i];
    if (entry.consumed) continue;
    if (have_next && message_identity(entry.message, true) == next) break;
    entry.consumed = true;
    apply_actions_before(entry.sfd);
    oga::Outcome outcome = process(entry);
    if (outcome.has_record) held.push_back({int(i), outcome, 0});
  }

  long folded[4] = {};
  Time first = NEVER, last = 0;
  for (size_t h = 0; h < held.size();) {
    if (held[h].outcome.record.type() != oga::R_EXCEPTION) {
      ++h;
      continue;
    }
    int gateway = int(held[h].outcome.record.field(118, 117));
    ++folded[gateway];
    // A core reset between the fold and this summary has cleared the gateway's folded counter since.
    Time release = expected[size_t(held[h].expected)].release;
    bool counter_cleared = false;
    for (const CoreCut& cut : core_cuts)
      if (release >= 0 && release <= cut.from && cut.from <= records[index].arrival) counter_cleared = true;
    if (!counter_cleared) model.count_folded(gateway);
    first = std::min(first, expected[size_t(held[h].expected)].sfd);
    last = std::max(last, expected[size_t(held[h].expected)].sfd);
    held.erase(held.begin() + long(h));
  }
  long reported[4] = {long(summary.field(79, 60)), long(summary.field(59, 40)), long(summary.field(39, 20)),
                      long(summary.field(19, 0))};
  info("summary record %zu at %.3f us: folded %ld %ld %ld %ld, exceptions missing %ld %ld %ld %ld, stamped %.3f to %.3f us",
       index, us(records[index].arrival), reported[0], reported[1], reported[2], reported[3], folded[0], folded[1],
       folded[2], folded[3], us(first == NEVER ? 0 : first), us(last));
  for (int gateway = 0; gateway < 4; ++gateway)
    if (reported[gateway] != folded[gateway])
      error("summary record %zu reports %ld exceptions folded for gateway %d, %ld are missing from the stream", index,
            reported[gateway], gateway, folded[gateway]);
  // The time status of a summary record is only checked while the case drives no time reference.
  uint64_t status = summary.field(123, 122);
  bool status_ok = time_check.active() ? status != 3 : status == oga::TS_UNLOCKED;
  if (!status_ok || summary.field(94, 80) != 0)
    error("summary record %zu has time status %llu and reserved bits 0x%llx", index, (unsigned long long)status,
          (unsigned long long)summary.field(94, 80));
  uint64_t low = time_at(last) & LOW27, high = time_at(records[index].arrival) & LOW27;
  if (((summary.field(121, 95) - low) & LOW27) > ((high - low) & LOW27))
    error("summary record %zu time %llu lies outside %llu (last exception folded) to %llu (its arrival)", index,
          (unsigned long long)summary.field(121, 95), (unsigned long long)low, (unsigned long long)high);
  if (result.expected_log) {
    oga::Record accepted = summary;
    for (int gateway = 0; gateway < 4; ++gateway)
      accepted.set(79 - 20 * gateway, 60 - 20 * gateway, uint64_t(folded[gateway]));
    accepted.set(94, 80, 0);
    if (!time_check.active()) accepted.set(123, 122, oga::TS_UNLOCKED);
    result.expected_log->summary(index, accepted, int64_t(time_at(last)), int64_t(time_at(records[index].arrival)),
                                 !time_check.active());
  }
}

void Comparator::Impl::compare(const oga::Outcome& outcome, const Expected& entry, size_t index) {
  const oga::Record& got = records[index].record;
  oga::Record want = outcome.record;
  time_check.adjust(want, got, int64_t(entry.message.stamp), entry.release, entry.sfd);
  ++compared;
  last_matched_sfd = std::max(last_matched_sfd, entry.sfd);
  record_sfd[index] = entry.sfd;
  record_release[index] = entry.release;
  oga::Record a = want, b = got;
  int time_msb = want.type() == oga::R_ORDER ? 58 : 64;
  int time_lsb = time_msb - 26;
  int64_t skew = int64_t((got.field(time_msb, time_lsb) - want.field(time_msb, time_lsb)) & LOW27);
  if (skew >= (1 << 26)) skew -= (1 << 27);
  a.set(time_msb, time_lsb, 0);
  b.set(time_msb, time_lsb, 0);

  bool late_allowed = in_windows(core_resets, entry.sfd, 2 * US, 40 * US);
  int late_bit = want.type() == oga::R_ORDER ? 112 : 113;
  if (late_allowed && got.field(late_bit, late_bit)) {
    ++late_records;
    model.count_late(entry.message.tap);
    a.set(late_bit, late_bit, 1);
  }

  // the incomplete bit may change a few records either side of the event that changes it
  if (a != b && want.type() == oga::R_ORDER) {
    uint64_t expected_status = a.field(117, 115), dut_status = b.field(117, 115);
    bool incomplete_pair = expected_status < 4 && dut_status < 4 && (expected_status ^ dut_status) == 1;
    if (incomplete_pair && (near_event(int(index), oga::E_TAP_DOWN, -1) || near_event(int(index), oga::E_CLEAR_DONE, int(entry.message.side)))) {
      a.set(117, 115, dut_status);
    }
  }

  if (skew >= -2 && skew <= 2) ++skews[skew + 2];
  if (a != b || skew < -2 || skew > 2) {
    error("record %zu differs for %s (sfd %.3f us)\n           expected %s\n           got      %s", index,
          entry.message.describe().c_str(), us(entry.sfd), oga::describe_record(want).c_str(),
          oga::describe_record(got).c_str());
  }
  if (result.expected_log) {
    a.set(time_msb, time_lsb, want.field(time_msb, time_lsb));
    int64_t stamp = int64_t(entry.message.stamp);
    result.expected_log->message(index, a, stamp, time_check.time_of(stamp + 16) - (stamp + 16));
  }
  if (records[index].arrival >= entry.sfd) latencies.push_back(records[index].arrival - entry.sfd);
  if (scenario.latency_bound > 0 && records[index].arrival - entry.sfd > scenario.latency_bound)
    error("record of %s arrived %.3f us after its start delimiter, above the bound of %.3f us",
          entry.message.describe().c_str(), us(records[index].arrival - entry.sfd), us(scenario.latency_bound));
}

// Process the model in merge order until it yields the record at index, holding records that the DUT
// has not shown yet.
bool Comparator::Impl::process_until_match(size_t index) {
  const oga::Record& got = records[index].record;
  Identity id = record_identity(got);

  for (size_t h = 0; h < held.size(); ++h) {
    if (message_identity(expected[size_t(held[h].expected)].message, true) == id) {
      Held entry = held[h];
      held.erase(held.begin() + long(h));
      const Expected& late = expected[size_t(entry.expected)];
      int late_bit = got.type() == oga::R_ORDER ? 112 : 113;
      bool equal_pair = late.frame >= 0 && scenario.frames[size_t(late.frame)].equal_group >= 0;
      bool late_allowed = got.field(late_bit, late_bit) && in_windows(core_resets, late.sfd, 2 * US, 40 * US);
      if (!equal_pair && !late_allowed && !time_check.close_order_allowed(late.sfd, last_matched_sfd))
        error("record %zu is out of merge order, behind records of later messages: %s", index,
              oga::describe_record(got).c_str());
      compare(entry.outcome, late, index);
      return true;
    }
  }

  // look ahead for the identity before touching the model
  size_t scan = 0;
  bool present = false;
  advance_cursor();
  for (size_t i = cursor; i < expected.size(); ++i) {
    const Expected& entry = expected[i];
    if (entry.consumed) continue;
    if (message_identity(entry.message, true) == id) {
      present = true;
      break;
    }
    if (++scan > 20000) break;
  }
  if (!present) {
    error("record %zu matches no message that was sent: %s", index, oga::describe_record(got).c_str());
    return false;
  }

  for (size_t i = cursor; i < expected.size(); ++i) {
    Expected& entry = expected[i];
    if (entry.consumed) continue;
    entry.consumed = true;
    apply_actions_before(entry.sfd);
    bool match = message_identity(entry.message, true) == id;
    bool forced_invalid = false;

    // clear boundaries: the DUT's position status tells on which side of the boundary the order fell, unless
    // the probed raise of the clear's CLEAR_DONE places it
    end_clears_reached(entry);
    if (match && entry.message.is_order()) {
      int side = entry.message.side;
      bool dut_not_valid = got.field(117, 115) == oga::P_NOT_VALID;
      if (dut_not_valid && model.book_valid(side)) {
        for (int key : pending_clear[side]) {
          const TimedAction& action = actions[size_t(key)];
          if (clear_applied_early.count(key) || action.time < entry.sfd - 3 * US || action.time > entry.sfd + 6 * US) continue;
          model.clear_start(side);
          clear_applied_early.insert(key);
          break;
        }
      } else if (!dut_not_valid && !model.book_valid(side)) {
        for (size_t k = index + 1; k < records.size() && k <= index + ZONE_RECORDS * 2; ++k) {
          const oga::Record& later = records[k].record;
          if (later.type() == oga::R_EVENT && later.field(123, 116) == oga::E_CLEAR_DONE &&
              int(later.field(115, 112)) == side && record_event[k] >= 0) {
            end_clear(k);
            clear_applied_early.insert(-1 - int(k));
            break;
          }
        }
      }
      if (dut_not_valid && model.book_valid(side)) {
        for (size_t k = index; k > 0 && k + ZONE_RECORDS * 2 >= index; --k) {
          const oga::Record& earlier = records[k - 1].record;
          if (earlier.type() == oga::R_EVENT && earlier.field(123, 116) == oga::E_CLEAR_DONE &&
              int(earlier.field(115, 112)) == side) {
            model.force_book_valid(side, false);
            forced_invalid = true;
            break;
          }
        }
      }
    }

    // Give the book back its validity unless the step itself started a clear of that side, as a core
    // reset does that asserts just after a clear has ended.
    size_t actions_before = next_action;
    oga::Outcome outcome = process(entry);
    if (forced_invalid && !clear_started(actions_before, entry.message.side)) model.force_book_valid(entry.message.side, true);
    if (match && entry.cut) {
      error("record %zu belongs to a message that the core reset cut off: %s", index, oga::describe_record(got).c_str());
      return false;
    }
    if (!outcome.has_record) continue;
    if (match) {
      compare(outcome, entry, index);
      return true;
    }
    held.push_back({int(&entry - &expected[0]), outcome, 0});
  }
  return false;
}

// Once the stream passes a device reset, every message stamped before it has been processed or lost, and the
// model restarts. Records still held for those messages are missing.
void Comparator::Impl::pass_device_reset(size_t index) {
  const auto& reset = device_resets[index];
  advance_cursor();
  for (size_t i = cursor; i < expected.size(); ++i) {
    Expected& entry = expected[i];
    if (entry.sfd >= reset.first) break;
    if (entry.consumed) continue;
    entry.consumed = true;
    apply_actions_before(entry.sfd);
    oga::Outcome outcome = process(entry);
    if (outcome.has_record) held.push_back({int(i), outcome, 0});
  }
  info("device reset at %.3f us: %zu records of messages stamped before it never arrived", us(reset.first), held.size());
  for (const Held& entry : held) record_missing(expected[size_t(entry.expected)], entry.outcome);
  held.clear();
  apply_actions_before(reset.first + 1);
}

void Comparator::Impl::lockstep() {
  record_sfd.assign(records.size(), NEVER);
  record_release.assign(records.size(), -1);
  model.clear_start(0);
  model.clear_start(1);
  for (size_t k = 0; k < records.size(); ++k) {
    const oga::Record& record = records[k].record;
    while (devices_passed < device_resets.size() && records[k].arrival > device_resets[devices_passed].second)
      pass_device_reset(devices_passed++);
    switch (record.type()) {
      case oga::R_EVENT:
        apply_event(int(k));
        break;
      case oga::R_LOSS:
        break;
      case oga::R_SUMMARY:
        if (scenario.folding)
          fold(k);
        else
          error("summary record %zu: exceptions were folded, which the case does not allow: %s", k,
                oga::describe_record(record).c_str());
        break;
      case oga::R_ORDER:
      case oga::R_EXCEPTION:
        if (process_until_match(k)) ++matched_records;
        if (record.type() == oga::R_EXCEPTION && summaries > 0) exception_after_summary = true;
        break;
      default:
        error("record %zu of unknown type %d", k, record.type());
    }

    // a held record that the DUT has skipped for long is missing
    for (size_t h = 0; h < held.size();) {
      if (scenario.folding && held[h].outcome.record.type() == oga::R_EXCEPTION) {
        ++h;
        continue;
      }
      if (++held[h].age > 600) {
        record_missing(expected[size_t(held[h].expected)], held[h].outcome);
        held.erase(held.begin() + long(h));
      } else {
        ++h;
      }
    }
  }

  // messages still waiting after the last record
  for (size_t i = cursor; i < expected.size(); ++i) {
    Expected& entry = expected[i];
    if (entry.consumed) continue;
    entry.consumed = true;
    apply_actions_before(entry.sfd);
    oga::Outcome outcome = process(entry);
    if (outcome.has_record) held.push_back({int(&entry - &expected[0]), outcome, 0});
  }
  for (const Held& entry : held) record_missing(expected[size_t(entry.expected)], entry.outcome);
  held.clear();
  apply_actions_before(NEVER);
}

// records lost in a stamp-domain reset are reported by the loss record that follows it

void Comparator::Impl::check_losses() {
  for (size_t k = 0; k < records.size(); ++k) {
    const oga::Record& record = records[k].record;
    if (record.type() != oga::R_LOSS) continue;
    int cause = int(record.field(123, 120));
    bool after_stamp_reset = false, after_outage = false;
    for (const auto& reset : stamp_resets)
      if (records[k].arrival > reset.second && records[k].arrival < reset.second + 200 * US) after_stamp_reset = true;
    for (const ExportOutage& outage : outages)
      if (records[k].arrival > outage.up && records[k].arrival < outage.up + 200 * US) after_outage = true;
    bool after_core_reset = false;
    for (const CoreCut& cut : core_cuts)
      if (records[k].arrival > cut.from && records[k].arrival < cut.to + 300 * US) after_core_reset = true;
    if (!(after_stamp_reset && cause == 2) && !(after_outage && cause == 1) && !(after_core_reset && cause == 4))
      error("loss record %zu at %.3f us with cause %d is not explained by a stamp-domain reset: %s", k,
            us(records[k].arrival), cause, oga::describe_record(record).c_str());
  }
  for (const auto& reset : stamp_resets) {
    // records lost before an earlier outage or reset ended belong to that one's loss record
    Time from = reset.first - 400 * US;
    for (const ExportOutage& outage : outages)
      if (outage.up < reset.first) from = std::max(from, outage.up);
    for (const auto& other : stamp_resets)
      if (other.second < reset.first) from = std::max(from, other.second);
    long lost[6] = {};
    for (const Missing& entry : missing)
      if (entry.sfd >= from && entry.sfd <= reset.second + 10 * US) ++lost[entry.type];
    long reported_orders = 0, reported_exceptions = 0, reported_events = 0, reported_other = 0;
    int first_after = -1;
    for (size_t k = 0; k < records.size(); ++k) {
      if (records[k].arrival <= reset.second) continue;
      if (first_after < 0) first_after = int(k);
      const oga::Record& record = records[k].record;
      if (record.type() != oga::R_LOSS || records[k].arrival > reset.second + 200 * US || !(record.field(123, 120) & 2))
        continue;
      reported_orders += long(record.field(119, 88));
      reported_exceptions += long(record.field(87, 72));
      reported_events += long(record.field(71, 56));
      reported_other += long(record.field(55, 48));
    }
    info("stamp reset %.3f to %.3f us: %ld order and %ld exception records missing, loss record reports %ld and %ld",
         us(reset.first), us(reset.second), lost[oga::R_ORDER], lost[oga::R_EXCEPTION], reported_orders, reported_exceptions);
    long total = lost[oga::R_ORDER] + lost[oga::R_EXCEPTION];
    if (total > 0 && (first_after < 0 || records[size_t(first_after)].record.type() != oga::R_LOSS))
      error("the first record after the stamp-domain reset is not a loss record");
    if (reported_orders != lost[oga::R_ORDER] || reported_exceptions != lost[oga::R_EXCEPTION] ||
        reported_events != 0 || reported_other != 0)
      error("loss record counts (orders %ld, exceptions %ld, events %ld, other %ld) differ from the records missing "
            "(orders %ld, exceptions %ld)", reported_orders, reported_exceptions, reported_events, reported_other,
            lost[oga::R_ORDER], lost[oga::R_EXCEPTION]);
  }

  // export link outages: the loss record after the return counts what was lost by type
  for (const ExportOutage& outage : outages) {
    long lost[6] = {};
    Time earliest = NEVER, latest = 0;
    for (const Missing& entry : missing)
      if (entry.sfd >= outage.down - 50 * US && entry.sfd <= outage.up + 2 * US) {
        ++lost[entry.type];
        earliest = std::min(earliest, entry.sfd);
        latest = std::max(latest, entry.sfd);
      }
    lost[oga::R_EVENT] = outage.lost_events;
    long reported[4] = {};
    int first_after = -1, loss_records = 0, last_loss = -1;
    Time limit = outage.up + 200 * US;
    for (const ExportOutage& other : outages)
      if (other.down > outage.up) limit = std::min(limit, other.down);
    for (size_t k = 0; k < records.size(); ++k) {
      if (records[k].arrival <= outage.up) continue;
      if (first_after < 0) first_after = int(k);
      const oga::Record& record = records[k].record;
      if (record.type() != oga::R_LOSS || records[k].arrival > limit || !(record.field(123, 120) & 1)) continue;
      ++loss_records;
      last_loss = int(k);
      reported[0] += long(record.field(119, 88));
      reported[1] += long(record.field(87, 72));
      reported[2] += long(record.field(71, 56));
      reported[3] += long(record.field(55, 48));
      uint64_t low = time_at(outage.up), high = time_at(outage.up + 2 * US);
      if (record.field(47, 0) < low || record.field(47, 0) > high)
        error("loss record %zu ends the loss at R = %llu, outside %llu to %llu just after the link returned", k,
              (unsigned long long)record.field(47, 0), (unsigned long long)low, (unsigned long long)high);
    }
    info("export link down %.3f to %.3f us: %ld order, %ld exception and %ld event records missing (stamped %.3f to "
         "%.3f us), %d loss records report %ld, %ld and %ld",
         us(outage.down), us(outage.up), lost[oga::R_ORDER], lost[oga::R_EXCEPTION], lost[oga::R_EVENT],
         us(earliest == NEVER ? 0 : earliest), us(latest), loss_records, reported[0], reported[1], reported[2]);
    if (result.expected_log && loss_records == 1)
      result.expected_log->loss(size_t(last_loss), loss_expected(1, lost[oga::R_ORDER], lost[oga::R_EXCEPTION],
                                                                 lost[oga::R_EVENT]),
                                int64_t(time_at(outage.up)), int64_t(time_at(outage.up + 2 * US)));
    for (const Batch& batch : result.decoder->batches)
      if (batch.start > outage.down + 1 * US && batch.start < outage.up)
        error("batch %u started at %.3f us while the export link was down", batch.sequence, us(batch.start));
    long total = lost[oga::R_ORDER] + lost[oga::R_EXCEPTION] + lost[oga::R_EVENT];
    if (total > 0 && (first_after < 0 || records[size_t(first_after)].record.type() != oga::R_LOSS))
      error("the first record after the export link returned is not a loss record");
    if (reported[0] != lost[oga::R_ORDER] || reported[1] != lost[oga::R_EXCEPTION] || reported[2] != lost[oga::R_EVENT] ||
        reported[3] != 0)
      error("loss record counts after the export link returned (orders %ld, exceptions %ld, events %ld, other %ld) differ "
            "from the records missing (orders %ld, exceptions %ld, events %ld)",
            reported[0], reported[1], reported[2], reported[3], lost[oga::R_ORDER], lost[oga::R_EXCEPTION],
            lost[oga::R_EVENT]);
  }
}

// A core reset that cut off messages is followed by exactly one loss record with cause bit 2, the first record
// after the reset, which counts each cut-off order as an order record and each cut-off acknowledgement as an
// exception record.
void Comparator::Impl::check_core_losses() {
  for (size_t c = 0; c < core_cuts.size(); ++c) {
    const CoreCut& cut = core_cuts[c];
    Time limit = cut.to + 300 * US;
    if (c + 1 < core_cuts.size()) limit = std::min(limit, core_cuts[c + 1].from);
    // A stamp-domain reset may come shortly before only if its own loss record was written before the core reset.
    std::vector<std::pair<Time, Time>> stamp_before;
    for (const auto& other : stamp_resets)
      if (other.second < cut.from && other.second > cut.from - 50 * US) stamp_before.push_back(other);
    for (const ExportOutage& outage : outages)
      if (outage.up < cut.from && outage.up > cut.from - 50 * US)
        error("the core reset at %.3f us follows an export link outage within 50 us; the case must keep them apart",
              us(cut.from));
    if (c > 0 && core_cuts[c - 1].to > cut.from - 50 * US)
      error("the core reset at %.3f us follows another within 50 us; the case must keep them apart", us(cut.from));

    std::vector<size_t> found;
    for (size_t k = 0; k < records.size(); ++k)
      if (records[k].record.type() == oga::R_LOSS && (records[k].record.field(123, 120) & 4) &&
          records[k].arrival > cut.from && records[k].arrival < limit)
        found.push_back(k);
    info("core reset %.3f to %.3f us: %ld orders and %ld acknowledgements cut off (%ld of audited sessions with their "
         "window write, %ld without), %zu loss records with cause bit 2, %ld first acknowledgements after it of orders "
         "before it",
         us(cut.from), us(cut.to), cut.orders, cut.acknowledgements, cut.written, cut.unwritten, found.size(), cut.pairs);
    info("core reset %.3f us on k = %d%s: %s, %d events queued and %d held, %d exceptions folded", us(cut.from),
         cut.probe.phase, cut.probe.aimed_phase >= 0 ? " (aimed)" : "",
         cut.probe.held ? "a record held behind a loss record" : "no record held", cut.probe.queued, cut.probe.holds,
         cut.probe.folded);
    for (const auto& other : stamp_before) {
      bool written = false;
      size_t before = found.empty() ? records.size() : found[0];
      for (size_t k = 0; k < before; ++k)
        if (records[k].record.type() == oga::R_LOSS && (records[k].record.field(123, 120) & 2) &&
            records[k].arrival > other.second)
          written = true;
      if (!written)
        error("the core reset at %.3f us follows a stamp-domain reset within 50 us before its loss record; the case "
              "must keep them apart", us(cut.from));
    }
    if (cut.orders + cut.acknowledgements == 0) {
      for (size_t k : found) error("loss record %zu follows a core reset that cut off no message", k);
      continue;
    }
    if (found.size() != 1) {
      error("%zu loss records with cause bit 2 follow the core reset at %.3f us, expected one", found.size(), us(cut.from));
      if (found.empty()) continue;
    }
    size_t loss = found[0];
    const oga::Record& record = records[loss].record;
    info("loss record %zu: %s", loss, oga::describe_record(record).c_str());
    std::string why = core_loss_mismatch(record, cut.orders, cut.acknowledgements);
    if (!why.empty()) error("loss record %zu after the core reset at %.3f us: %s", loss, us(cut.from), why.c_str());
    uint64_t low = time_at(cut.from), high = time_at(records[loss].arrival);
    if (result.expected_log)
      result.expected_log->loss(loss, loss_expected(4, cut.orders, cut.acknowledgements, 0), int64_t(low), int64_t(high));
    if (record.field(47, 0) < low || record.field(47, 0) > high)
      error("loss record %zu ends the loss at R = %llu, outside the core reset at %llu and its arrival at %llu", loss,
            (unsigned long long)record.field(47, 0), (unsigned long long)low, (unsigned long long)high);

    // the first record after the reset: message records before it were released before the reset, after it later
    for (size_t k = 0; k < records.size(); ++k) {
      if (record_release[k] < 0) continue;
      bool before = record_release[k] <= cut.from;
      if (k < loss && !before && record_release[k] < limit)
        error("record %zu of a message released after the core reset at %.3f us comes before its loss record %zu", k,
              us(cut.from), loss);
      if (k > loss && before && record_release[k] > cut.from - 100 * US)
        error("record %zu of a message released before the core reset at %.3f us comes after its loss record %zu", k,
              us(cut.from), loss);
    }
  }
}

// what the case must reach at its core resets, and the event queue's peak fill
void Comparator::Impl::check_requirements() {
  std::set<int> phases;
  bool held = false, queued = false, folded = false;
  for (const CoreCut& cut : core_cuts) {
    if (!cut.probed) continue;
    phases.insert(cut.probe.phase);
    if (cut.probe.held && cut.orders + cut.acknowledgements == 5) held = true;
    if (cut.probe.queued > 0) queued = true;
    if (cut.probe.folded > 0) folded = true;
  }
  std::string text;
  for (int phase : phases) text += " " + std::to_string(phase);
  if (!core_cuts.empty()) info("core resets reached k =%s", text.c_str());
  text.clear();
  for (int edges : edges_reached) text += " " + std::to_string(edges);
  if (!core_cuts.empty()) info("cut-off rule edges reached:%s", text.empty() ? " none" : text.c_str());
  for (int phase : scenario.require_phases)
    if (!phases.count(phase)) error("no core reset asserted on the edge that ends k = %d", phase);
  for (int edges : scenario.require_edges)
    if (!edges_reached.count(edges))
      error("no message was popped %d core edges before a core reset (%s)", edges,
            edges <= 19 ? "one that gives no record" : "one that gives a record");
  if (scenario.require_held && !held)
    error("no core reset cut off five messages with a record held behind a loss record");
  if (scenario.require_queued && !queued) error("no core reset found an event in the event queue");
  if (scenario.require_folded && !folded) error("no core reset found exceptions folded and not yet summarized");
  if (scenario.report_queue || scenario.require_queued) {
    if (result.queue_peak < 0) {
      error("the event queue's fill was not probed");
    } else {
      info("event queue peak fill %d of 64 at %.3f us", result.queue_peak, us(result.queue_peak_time));
      info("longest run of record slots: %d slots from %.3f to %.3f us, event queue peak fill %d of 64 inside it at "
           "%.3f us", result.run_slots, us(result.run_start), us(result.run_end), result.run_peak,
           us(result.run_peak_time));
      if (scenario.queue_from >= 0) {
        if (result.window_peak < 0)
          error("the event queue's fill was not probed between %.3f and %.3f us", us(scenario.queue_from),
                us(scenario.queue_to));
        else
          info("event queue peak fill %d of 64 between %.3f and %.3f us, at %.3f us", result.window_peak,
               us(scenario.queue_from), us(scenario.queue_to), us(result.window_peak_time));
      }
    }
  }
  if (scenario.require_run > 0 && result.run_slots < scenario.require_run)
    error("the longest run of record slots is %d slots, short of the %d the case must reach", result.run_slots,
          scenario.require_run);
  if (scenario.queue_limit >= 0 && result.run_peak > scenario.queue_limit)
    error("the event queue held %d events inside the longest run of record slots, above the limit of %d",
          result.run_peak, scenario.queue_limit);
}

void Comparator::Impl::check_counters(const Transaction& t, const oga::Model& state) {
  long sent_by_type[6] = {};
  long lost_by_type[6] = {};
  long batches = 0;
  // every counter restarts with the device reset
  Time device_end = -1;
  for (const auto& reset : device_resets)
    if (reset.second < t.started) device_end = reset.second;
  for (const DutRecord& record : records)
    if (record.arrival < t.started && record.arrival > device_end) {
      int type = record.record.type();
      if (type >= 1 && type <= 5) ++sent_by_type[type];
      if (record.record.type() == oga::R_LOSS) {
        lost_by_type[1] += long(record.record.field(119, 88));
        lost_by_type[2] += long(record.record.field(87, 72));
        lost_by_type[3] += long(record.record.field(71, 56));
        lost_by_type[4] += long(record.record.field(55, 48));
      }
    }
  for (const Batch& batch : result.decoder->batches)
    if (batch.end < t.started && batch.start > device_end) ++batches;
  // the register path counters are management registers, so a management reset restarts them
  Time counted_from = std::max<Time>(0, device_end);
  for (const auto& reset : mgmt_resets)
    if (reset.second < t.started) counted_from = std::max(counted_from, reset.second);
  long answered = 0, requests_dropped = 0, unanswered = 0;
  for (const Transaction& other : result.client->log) {
    if (other.answered >= 0 && other.answered < t.started && other.answered > counted_from) ++answered;
    if (!other.expect_answer && other.purpose != PURPOSE_RAW && other.purpose != PURPOSE_ARP_BURST &&
        other.sent > counted_from && other.sent < t.started)
      ++unanswered;
    bool bad = other.purpose == PURPOSE_RAW && (other.label == "bad-magic" || other.label == "bad-version" ||
                                                other.label == "count0" || other.label == "count33");
    if (bad && other.sent > counted_from && other.sent < t.started) ++requests_dropped;
  }

  for (size_t i = 0; i < t.ops.size(); ++i) {
    if (i >= t.status.size() || t.status[i] != oga::status::READ_DONE) {
      error("counter read of 0x%06x answered status 0x%02x", t.ops[i].address, i < t.status.size() ? t.status[i] : 0);
      continue;
    }
    uint32_t address = t.ops[i].address;
    uint32_t value = t.data[i];
    uint32_t block = address & ~0xFu, index = address & 0xF;
    int64_t want = -1, want_high = -1;
    std::string name;
    char label[64];
    if (block >= oga::reg::TAP_BLOCK && block < oga::reg::TAP_BLOCK + 0x80) {
      int tap = int((block - oga::reg::TAP_BLOCK) >> 4);
      static const char* tap_names[16] = {"TAP_STATUS", "frames",   "fcs_errors",  "runts",      "oversize", "foreign",
                                          "bad_type",   "fifo_drops", "late",      "down_events", "stop_drops"};
      snprintf(label, sizeof label, "tap %d register %u (%s)", tap, index, tap_names[index] ? tap_names[index] : "unused");
      if (index == oga::TAP_STATUS) {
        bool up = true;
        for (const OffWindow& window : off[tap])
          if (t.started >= window.loss_from && t.started < window.up) up = false;
        if (up && (value & 0x1F) != 0x0F) error("%s TAP_STATUS 0x%08x, an up tap reads 0x0F in bits 4:0", label, value);
        continue;
      }
      if (((index >= oga::TAP_FRAMES && index <= oga::TAP_FIFO_DROPS) || index == oga::TAP_STOP_DROPS) &&
          tap_rx_reset_before[tap] && !counted_tap[tap])
        continue;
      want = state.tap_counter(tap, int(index));
      want_high = want + (index >= oga::TAP_FCS_ERRORS && index <= oga::TAP_BAD_TYPE ? uncertain_frames[tap] : 0);
    } else if (block >= oga::reg::GATEWAY_BLOCK && block < oga::reg::GATEWAY_BLOCK + 0x40) {
      int gateway = int((block - oga::reg::GATEWAY_BLOCK) >> 4);
      snprintf(label, sizeof label, "gateway %d register %u", gateway, index);
      want = state.gateway_counter(gateway, int(index));
    } else if (block >= oga::reg::SIDE_BLOCK && block < oga::reg::SIDE_BLOCK + 0x20) {
      int side = int((block - oga::reg::SIDE_BLOCK) >> 4);
      snprintf(label, sizeof label, "side %d register %u", side, index);
      want = state.side_counter(side, int(index));
    } else if (block == oga::reg::RECORD_BLOCK) {
      snprintf(label, sizeof label, "record register %u", index);
      if (index <= 4) want = sent_by_type[index + 1];
      if (index >= 5 && index <= 7) want = lost_by_type[index - 4];
      if (index == 8 || index == 9) {
        if (index == 9) continue;
        want = lost_by_type[4];
      }
      if (index == 10) want = batches;
      if (index == 11) {
        want = answered;
        want_high = answered + 1 + unanswered;
      }
      if (index == 12) want = requests_dropped;
      if (index == 13) {
        want = result.frames_dropped_sent;
        if (device_end >= 0) {
          want = 0;
          for (const Transaction& other : result.client->log)
            if (other.purpose == PURPOSE_RAW && other.sent > device_end && other.sent < t.started &&
                (other.label == "bad-fcs" || other.label == "other-mac" || other.label == "other-port"))
              ++want;
        }
        for (const Transaction& other : result.client->log)
          for (const auto& reset : export_resets)
            if (other.purpose != PURPOSE_ARP_BURST && other.sent >= reset.first && other.started <= reset.second &&
                other.started < t.started && other.sent > device_end)
              ++want;
        // an ARP round adds what its own reads found
        for (const ArpRound& round : arp_rounds) {
          if (round.from < 0 || round.from <= device_end || round.from >= t.started) continue;
          if (round.counted < 0 || round.counted >= t.started || round.rise < 0)
            error("counter read of %s falls inside the ARP round of line %d", t.label.c_str(), round.line);
          else
            want += round.rise;
        }
      }
    } else {
      continue;
    }
    if (want_high < want) want_high = want;
    // the discarded-frame counters name the rule that picks one of them
    const bool discarded = block >= oga::reg::TAP_BLOCK && block < oga::reg::TAP_BLOCK + 0x80 &&
                           index >= oga::TAP_FCS_ERRORS && index <= oga::TAP_BAD_TYPE;
    const char* rule = discarded ? ", a discarded frame counts once, under the first condition of the table that it meets" : "";
    if (int64_t(value) < want || int64_t(value) > want_high) {
      if (want_high > want)
        error("%s reads %u, expected %lld to %lld%s", label, value, (long long)want, (long long)want_high, rule);
      else
        error("%s reads %u, expected %lld%s", label, value, (long long)want, rule);
    }
  }
}

void Comparator::Impl::check_histograms(const Transaction& t, const Snapshot& snapshot) {
  const oga::Model& state = *snapshot.model;
  for (size_t i = 0; i < t.ops.size(); ++i) {
    uint32_t address = t.ops[i].address;
    int gateway = int((address - oga::reg::HISTOGRAM) >> 9);
    int bin = int(address & 0x1FF);
    if (i >= t.status.size() || t.status[i] != oga::status::READ_DONE) {
      error("histogram read of gateway %d bin %d answered status 0x%02x", gateway, bin, i < t.status.size() ? t.status[i] : 0);
      continue;
    }
    uint32_t want = state.histogram(gateway, bin);
    uint32_t up = snapshot.bins_up[size_t(gateway * oga::BINS + bin)], down = snapshot.bins_down[size_t(gateway * oga::BINS + bin)];
    if (uint64_t(t.data[i]) + down < want || uint64_t(t.data[i]) > uint64_t(want) + up) {
      if (up || down)
        error("histogram gateway %d bin %d reads %u, expected %u to %u", gateway, bin, t.data[i], want > down ? want - down : 0,
              want + up);
      else
        error("histogram gateway %d bin %d reads %u, expected %u", gateway, bin, t.data[i], want);
    }
  }
}

void Comparator::Impl::check_levels(const Transaction& t, const oga::Model& state) {
  for (size_t i = 0; i + 2 < t.ops.size(); i += 3) {
    uint32_t command = t.ops[i].data;
    int side = int(command >> 24) & 1, symbol = int(command >> 8) & 0x3FF, tick = int(command & 0xFF);
    if (t.status.size() <= i + 2 || t.status[i] != oga::status::WRITE_DONE || t.status[i + 1] != oga::status::READ_DONE ||
        t.status[i + 2] != oga::status::READ_DONE) {
      error("level read of side %d symbol %d tick %d answered statuses 0x%02x 0x%02x 0x%02x", side, symbol, tick,
            t.status.size() > i ? t.status[i] : 0, t.status.size() > i + 1 ? t.status[i + 1] : 0,
            t.status.size() > i + 2 ? t.status[i + 2] : 0);
      continue;
    }
    uint32_t status = t.data[i + 1];
    if (!(status >> 31)) continue;  // repeated by the runner until done
    const oga::Level& level = state.level(side, symbol, tick);
    uint32_t want_status = (1u << 31) | uint32_t(level.clamped) | uint32_t(level.incomplete) << 1 |
                           uint32_t(level.parity_bad) << 2;
    if (t.data[i + 2] != level.quantity || status != want_status)
      error("level side %d symbol %d tick %d reads quantity %u status 0x%08x, expected %u and 0x%08x", side, symbol, tick,
            t.data[i + 2], status, level.quantity, want_status);
  }
}

void Comparator::Impl::check_bases(const Transaction& t, const oga::Model& state) {
  for (size_t i = 0; i < t.ops.size(); ++i) {
    uint32_t address = t.ops[i].address;
    int side = int((address - oga::reg::BAND_BASE) >> 10) & 1, symbol = int(address & 0x3FF);
    if (i >= t.status.size() || t.status[i] != oga::status::READ_DONE) {
      error("band base read of side %d symbol %d answered status 0x%02x", side, symbol, i < t.status.size() ? t.status[i] : 0);
      continue;
    }
    if (t.data[i] != state.band_base(side, symbol))
      error("band base side %d symbol %d reads %u, expected %u", side, symbol, t.data[i], state.band_base(side, symbol));
  }
}

// Every ARP request of a round must give a reply or one count of frames dropped, wherever the export receive
// reset starts and ends among them. The log gives the cycle of each reset edge against the nearest last byte.
void Comparator::Impl::check_arp_rounds() {
  const double cycle = TAP_PERIOD / (1.0 + scenario.export_ppm * 1e-6);
  for (size_t a = 0; a < scenario.actions.size(); ++a) {
    const Action& action = scenario.actions[a];
    if (action.kind != ActionKind::ArpRound) continue;
    ArpRound round;
    round.line = action.line;
    const Transaction *before = nullptr, *after = nullptr, *write = nullptr, *burst = nullptr;
    for (const Transaction& t : result.client->log) {
      if (t.action != int(a)) continue;
      if (t.purpose == PURPOSE_ARP_COUNT) (before ? after : before) = &t;
      if (t.purpose == PURPOSE_DOMAIN_RESET) write = &t;
      if (t.purpose == PURPOSE_ARP_BURST) burst = &t;
    }
    if (!burst) {
      error("ARP round of line %d sent no request, because its DOMAIN_RESET write was not answered", round.line);
      arp_rounds.push_back(round);
      continue;
    }
    round.from = burst->started;
    const size_t sent = burst->ends.size();
    if (burst->sent < 0 || sent != burst->burst.size())
      error("ARP round of line %d: %zu of %zu requests left the port", round.line, sent, burst->burst.size());
    auto read_done = [](const Transaction* t) {
      return t && t->answered >= 0 && t->status.size() == 1 && t->status[0] == oga::status::READ_DONE;
    };
    if (!read_done(before) || !read_done(after)) {
      error("ARP round of line %d: frames dropped was not read both before and after the requests", round.line);
      arp_rounds.push_back(round);
      continue;
    }
    round.counted = after->started;
    round.rise = int64_t(uint32_t(after->data[0] - before->data[0]));
    for (Time reply : result.decoder->arp_reply_times)
      if (reply > round.from && reply < round.counted) ++round.replies;

    // place each reset edge against the nearest last byte, in export receive cycles
    std::string placed;
    for (const auto& reset : export_resets) {
      if (!write || reset.first < write->sent || reset.first > round.counted) continue;
      for (int edge = 0; edge < 2; ++edge) {
        const Time at = edge ? reset.second : reset.first;
        int64_t best = 0;
        size_t nearest = 0;
        for (size_t k = 0; k < burst->ends.size(); ++k) {
          int64_t offset = std::llround(double(burst->ends[k] - Time(std::llround(cycle)) - at) / cycle);
          if (k == 0 || std::llabs(offset) < std::llabs(best)) {
            best = offset;
            nearest = k;
          }
        }
        char text[96];
        snprintf(text, sizeof text, ", reset %s %+lld cycles from the last byte of request %zu", edge ? "end" : "start",
                 (long long)-best, nearest + 1);
        placed += text;
      }
    }
    info("ARP round of line %d: %zu requests, %ld replies, frames dropped rose by %lld%s", round.line, sent,
         round.replies, (long long)round.rise, placed.c_str());
    if (round.replies + round.rise != int64_t(sent))
      error("ARP round of line %d: %ld replies and a rise of %lld in frames dropped for %zu ARP requests, each of which "
            "must be answered or counted exactly once",
            round.line, round.replies, (long long)round.rise, sent);
    arp_rounds.push_back(round);
  }
}

void Comparator::Impl::check_transactions() {
  for (const std::string& text : result.client->errors) error("register client: %s", text.c_str());
  check_arp_rounds();
  int arp_requests = 0;
  int64_t latched_raw = -1;
  int listed = 0;
  for (const Transaction& t : result.client->log) {
    if (listed++ < 120) {
      std::string statuses;
      for (uint8_t status : t.status) {
        char text[8];
        snprintf(text, sizeof text, " %02x", status);
        statuses += text;
      }
      info("request %s (%zu operations) sent %.3f us, answered %s%.3f us:%s", t.label.c_str(), t.ops.size(), us(t.sent),
           t.answered < 0 ? "never " : "", us(t.answered), statuses.c_str());
    }
    if (t.purpose == PURPOSE_RAW && t.label == "arp") ++arp_requests;
    if (!t.error.empty()) error("request %s: %s", t.label.c_str(), t.error.c_str());
    if (t.sent < 0 && t.expect_answer) {
      error("request %s was never sent", t.label.c_str());
      continue;
    }
    if (t.answered < 0) {
      if (t.expect_answer && !t.timed_out) error("request %s was not answered by the end of the case", t.label.c_str());
      continue;
    }
    if (t.purpose == PURPOSE_REQUEST || t.purpose == PURPOSE_AFTER_RESET || t.purpose == PURPOSE_FLASH_WAIT) {
      for (size_t i = 0; i < t.ops.size() && i < t.status.size(); ++i) {
        const RegOp& op = t.ops[i];
        if (op.expect_status >= 0 && t.status[i] != op.expect_status)
          error("request %s operation %zu on 0x%06x answered status 0x%02x, expected 0x%02x", t.label.c_str(), i,
                op.address, t.status[i], op.expect_status);
        else if (op.expect_value && (t.data[i] & op.mask) != (op.value & op.mask))
          error("request %s read 0x%06x = 0x%08x, expected 0x%08x", t.label.c_str(), op.address, t.data[i], op.value);
        else if (op.op == 2 && t.data[i] != op.data && t.status[i] == oga::status::WRITE_DONE)
          error("request %s write to 0x%06x echoed 0x%08x", t.label.c_str(), op.address, t.data[i]);

        if (op.op == 1 && op.address == oga::reg::ID && t.status[i] == oga::status::READ_DONE &&
            t.data[i] != (0x4F470000u | uint32_t(scenario.sessions)))
          error("request %s read ID = 0x%08x, expected 0x%08x for %d sessions", t.label.c_str(), t.data[i],
                0x4F470000u | uint32_t(scenario.sessions), scenario.sessions);

        // The time base keeps counting through every reset but the device reset, T equals R until first
        // lock, and RAW_LOW returns R as latched by the last TIME_LOW read.
        if (op.op == 1 && op.address == oga::reg::TIME_LOW && t.status[i] == oga::status::READ_DONE) {
          uint32_t low = uint32_t(time_check.time_of(int64_t(stamp_of(t.sent))));
          uint32_t high = uint32_t(time_check.time_of(int64_t(stamp_of(t.answered))));
          if (uint32_t(t.data[i] - low + 2) > uint32_t(high - low + 4))
            error("request %s read TIME_LOW = %u, outside the time base between %u and %u", t.label.c_str(),
                  t.data[i], low, high);
          latched_raw = time_check.raw_low_of(t.data[i], t.answered);
        }
        if (op.op == 1 && op.address == oga::reg::RAW_LOW && t.status[i] == oga::status::READ_DONE && latched_raw >= 0 &&
            t.data[i] != uint32_t(latched_raw))
          error("request %s read RAW_LOW = %u, the R latched with TIME_LOW is %lld", t.label.c_str(), t.data[i],
                (long long)latched_raw);
      }
      continue;
    }
    auto snapshot = snapshots.find(t.action);
    if (t.purpose >= PURPOSE_COUNTERS && t.purpose <= PURPOSE_BASES) {
      if (snapshot == snapshots.end() || !snapshot->second.taken) {
        error("no model state for the check of line %d", scenario.actions[size_t(t.action)].line);
        continue;
      }
      const oga::Model& state = *snapshot->second.model;
      if (t.purpose == PURPOSE_COUNTERS) check_counters(t, state);
      if (t.purpose == PURPOSE_HISTOGRAMS) check_histograms(t, snapshot->second);
      if (t.purpose == PURPOSE_LEVELS) check_levels(t, state);
      if (t.purpose == PURPOSE_BASES) check_bases(t, state);
    }
  }

  // every histogram bin the model filled must have been read
  std::map<int, std::set<uint32_t>> read_bins;
  std::set<int> incomplete_reads;
  for (const Transaction& t : result.client->log)
    if (t.purpose == PURPOSE_HISTOGRAMS) {
      if (t.answered < 0) incomplete_reads.insert(t.action);
      for (const RegOp& op : t.ops) read_bins[t.action].insert(op.address);
    }
  for (int action : incomplete_reads) read_bins.erase(action);
  for (auto& entry : read_bins) {
    auto snapshot = snapshots.find(entry.first);
    if (snapshot == snapshots.end() || !snapshot->second.taken) continue;
    const oga::Model& state = *snapshot->second.model;
    for (int gateway = 0; gateway < 4; ++gateway)
      for (int bin = 0; bin < oga::BINS; ++bin)
        if (state.histogram(gateway, bin) && !entry.second.count(oga::reg::HISTOGRAM + 0x200u * gateway + uint32_t(bin)))
          error("histogram gateway %d bin %d holds %u in the model but was not read", gateway, bin,
                state.histogram(gateway, bin));
  }
  long round_replies = 0;
  for (const ArpRound& round : arp_rounds) round_replies += round.replies;
  if (result.decoder->arp_replies != arp_requests + round_replies)
    error("%ld ARP replies for %d ARP requests and %ld replies inside ARP rounds", result.decoder->arp_replies,
          arp_requests, round_replies);
}

void Comparator::Impl::check_batches() {
  const auto& batches = result.decoder->batches;
  // A frame on the wire when the device reset or a stamp-domain reset asserts is cut. A full batch takes
  // 11.9 us on the wire.
  for (size_t i = 0; i < result.decoder->errors.size(); ++i)
    if (i >= result.decoder->error_times.size() ||
        (!in_windows(device_resets, result.decoder->error_times[i], 13 * US, 0) &&
         !in_windows(stamp_resets, result.decoder->error_times[i], 13 * US, 0)))
      error("export frame: %s", result.decoder->errors[i].c_str());
  for (Time when : result.decoder->damaged)
    if (!in_windows(stamp_resets, when, 13 * US, 1 * US) && !in_windows(device_resets, when, 13 * US, 0))
      error("damaged export frame at %.3f us", us(when));
  for (size_t i = 0; i < batches.size(); ++i) {
    const Batch& batch = batches[i];
    time_check.check_batch(i, batch);
    if (i > 0 && batch.sequence != batches[i - 1].sequence + 1) {
      bool restart = batch.sequence == 0 && (in_windows(stamp_resets, batch.start, 0, 300 * US) ||
                                             in_windows(device_resets, batch.start, 0, 300 * US));
      if (!restart) error("batch %zu sequence %u follows %u", i, batch.sequence, batches[i - 1].sequence);
    }
    for (int r = batch.first_record; r < batch.first_record + batch.count; ++r) {
      const oga::Record& record = records[size_t(r)].record;
      uint64_t low = record.type() == oga::R_ORDER       ? record.field(58, 32)
                     : record.type() == oga::R_EXCEPTION ? record.field(64, 38)
                     : record.type() == oga::R_EVENT     ? record.field(111, 64) & LOW27
                                                         : batch.time & LOW27;
      uint64_t age = time_check.age_ticks(batch, record, low, records[size_t(r)].arrival);
      if (age > 2 * MS / TICK) error("record %d is %.3f us older than its batch header time", r, double(age) * 8 / 1000);
    }
  }
  if (result.monitor->frames > 1 && result.monitor->min_gap < 12)
    error("export frames as close as %d byte times, below the 12-byte gap", result.monitor->min_gap);
}

// SRAM contents against the model, and the bus checks of the SRAM models

void Comparator::Impl::check_book() {
  const char* names[2] = {"bid", "ask"};
  for (int side = 0; side < 2; ++side) {
    if (result.sram_errors[side]) error("%s SRAM model reported %u bus errors", names[side], result.sram_errors[side]);
    if (!model.book_valid(side)) continue;
    int wrong = 0;
    for (int symbol = 0; symbol < result.clear_symbols; ++symbol)
      for (int tick = 0; tick < oga::TICKS; ++tick) {
        uint32_t address = uint32_t(symbol) << 9 | uint32_t(tick) << 1;
        uint32_t word0 = result.peek(side, address), word1 = result.peek(side, address | 1);
        const oga::Level& level = model.level(side, symbol, tick);
        uint32_t quantity = (word0 & 0x3FFFF) | (word1 & 0x3FFF) << 18;
        bool clamped = (word1 >> 14) & 1, incomplete = (word1 >> 15) & 1;
        bool ok = oga::level_parity_ok(word0, word1) == !level.parity_bad && !(word1 & (1u << 16)) &&
                  quantity == level.quantity && clamped == level.clamped && incomplete == level.incomplete;
        if (!ok && ++wrong <= 5)
          error("%s SRAM symbol %d tick %d holds quantity %u clamped %d incomplete %d (words %05x %05x), model %u %d %d",
                names[side], symbol, tick, quantity, clamped, incomplete, word1, word0, level.quantity, level.clamped,
                level.incomplete);
      }
    if (wrong > 5) error("%s SRAM: %d levels differ from the model in all", names[side], wrong);
  }
}

void Comparator::Impl::check_latency_and_rates() {
  if (!latencies.empty()) {
    std::vector<Time> sorted = latencies;
    std::sort(sorted.begin(), sorted.end());
    info("start delimiter to record on the wire: median %.2f us, worst %.2f us", us(sorted[sorted.size() / 2]),
         us(sorted.back()));
  }
  if (!scenario.report_rates) return;

  // A record reaches the wire with the end of its batch. The first and last batches of a run close by
  // age, or carry events from before the traffic, so the rate is taken between the ends of the first
  // and the last full batch, over the records of the batches after the first.
  const std::vector<Batch>& batches = result.decoder->batches;
  int first_full = -1, last_full = -1;
  for (size_t i = 0; i < batches.size(); ++i)
    if (batches[i].count == BATCH_RECORDS) {
      if (first_full < 0) first_full = int(i);
      last_full = int(i);
    }
  long orders = 0, bytes = 0;
  for (int i = first_full + 1; first_full >= 0 && i <= last_full; ++i) {
    const Batch& batch = batches[size_t(i)];
    for (int r = batch.first_record; r < batch.first_record + batch.count; ++r)
      if (records[size_t(r)].record.type() == oga::R_ORDER) ++orders;
    bytes += 14 + 20 + 8 + 16 + 16 * batch.count + 4 + 20;
  }
  Time traffic_first = NEVER, traffic_last = 0;
  long messages = 0;
  for (const TxFrame& frame : scenario.frames)
    if (frame.sent && frame.tap >= 0) {
      traffic_first = std::min(traffic_first, frame.sfd_time);
      traffic_last = std::max(traffic_last, frame.sfd_time);
      ++messages;
    }
  if (orders > 0) {
    double span = double(batches[size_t(last_full)].end - batches[size_t(first_full)].end) / 1e12;
    info("taps: %ld messages in %.1f us, %.3f M messages a second", messages, us(traffic_last - traffic_first),
         double(messages) / (double(traffic_last - traffic_first) / 1e12) / 1e6);
    info("export: %ld order records in %.1f us from the end of batch %d to that of batch %d, %.3f M order records "
         "a second, %.1f Mb/s of batches on the wire",
         orders, span * 1e6, first_full, last_full, double(orders) / span / 1e6, double(bytes) * 8 / span / 1e6);

    // all taps at line rate with minimum frames: 1.488 M messages a second each, half of them orders
    double message_rate = double(messages) / (double(traffic_last - traffic_first) / 1e12);
    if (message_rate < 0.99 * 11.905e6) error("message rate %.3f M a second, below 99%% of 11.905 M", message_rate / 1e6);
    if (double(orders) / span < 0.99 * 5.952e6)
      error("order record rate %.3f M a second, below 99%% of 5.952 M", double(orders) / span / 1e6);
  } else {
    error("no order records in full batches to measure the rates from");
  }
}

// Two start delimiters at the same instant on two taps: the lower tap goes first only if the DUT gave
// them equal stamps, otherwise the smaller stamp goes first.
void Comparator::Impl::check_equal_stamps() {
  std::map<int, std::vector<std::pair<size_t, int>>> groups;
  std::map<Identity, int> group_of;
  std::map<Identity, int> tap_of;
  for (const TxFrame& frame : scenario.frames)
    if (frame.equal_group >= 0 && frame.sent) {
      group_of[message_identity(frame.message, true)] = frame.equal_group;
      tap_of[message_identity(frame.message, true)] = frame.tap;
    }
  if (group_of.empty()) return;
  for (size_t k = 0; k < records.size(); ++k) {
    auto found = group_of.find(record_identity(records[k].record));
    if (found != group_of.end()) groups[found->second].push_back({k, tap_of[found->first]});
  }
  int equal = 0, ordered = 0;
  for (auto& entry : groups) {
    if (entry.second.size() != 2) {
      error("equal-stamp pair %d has %zu records", entry.first, entry.second.size());
      continue;
    }
    const auto& first = entry.second[0];
    const auto& second = entry.second[1];
    uint64_t t1 = records[first.first].record.field(58, 32), t2 = records[second.first].record.field(58, 32);
    bool ok = t1 == t2 ? first.second < second.second : t1 < t2;
    (t1 == t2 ? equal : ordered)++;
    if (!ok)
      error("equal-stamp pair %d: tap %d (time %llu) released before tap %d (time %llu)", entry.first, first.second,
            (unsigned long long)t1, second.second, (unsigned long long)t2);
  }
  info("equal-stamp pairs: %d with equal stamps, %d with different stamps", equal, ordered);
}

// A move starts only when the merge has no message ready. A record after a BAND_MOVED event whose message
// was stamped well before the move began shows a move that started with a message waiting.
void Comparator::Impl::check_move_starts() {
  Time later_minimum = NEVER;
  for (size_t k = records.size(); k-- > 0;) {
    const oga::Record& record = records[k].record;
    if (record.type() == oga::R_EVENT && record.field(123, 116) == oga::E_BAND_MOVED && record_event[k] >= 0) {
      Time end = events[size_t(record_event[k])].matched_time;
      Time ready = end - 13500 * NS - WATERMARK_L - 1 * US;
      if (later_minimum < ready)
        error("band move ending at %.3f us started while the message stamped at %.3f us was ready", us(end),
              us(later_minimum));
    }
    later_minimum = std::min(later_minimum, record_sfd[k]);
  }
}

// A DOMAIN_RESET write that is done resets each domain it names once, from 20 us after the request until
// shortly after its answer, for 10.24 us. A write answered BUSY while another reset is pending resets
// nothing. Apart from a device reset, no core, stamp, management or export receive reset happens without a
// write, and a tap's receive domain is reset without one only by its own liveness.
void Comparator::Impl::check_domain_resets() {
  struct Write {
    Time from, to;
    unsigned mask;  // bit 0 core, 1 stamp, 2 management, 3 export receive, 4 + t tap t
    bool done;
    std::string label;
    Time answer = -1;  // end of the answer on the wire
  };
  std::vector<Write> writes;
  for (const Transaction& t : result.client->log) {
    if (t.answered < 0 || t.status.size() != t.ops.size()) {
      if (!t.expect_answer || t.sent < 0) continue;
      // The reset of a write whose answer never came is still matched to it, so that only the lost answer is reported.
      for (const RegOp& op : t.ops) {
        if (op.op != 2 || (op.address != oga::reg::DOMAIN_RESET && op.address != PHY_CONTROL)) continue;
        error("the answer to the %s write of %s, sent at %.3f us, never arrived: a reset starts 20 us after the write, "
              "or once its answer has left if that is later, so that the answer leaves first",
              op.address == oga::reg::DOMAIN_RESET ? "DOMAIN_RESET" : "PHY_CONTROL", t.label.c_str(), us(t.sent));
        unsigned mask = (op.data & 0xFu) | ((op.data >> 8) & 0xFFu) << 4;
        if (op.address == oga::reg::DOMAIN_RESET && mask)
          writes.push_back({t.sent + RESET_DELAY, t.sent + RESET_DELAY + 40 * US, mask, true, t.label});
      }
      if (t.purpose == PURPOSE_DOMAIN_RESET) error("DOMAIN_RESET of %s was not answered", t.label.c_str());
      continue;
    }
    for (size_t i = 0; i < t.ops.size(); ++i) {
      const RegOp& op = t.ops[i];
      if (op.op != 2 || op.address != oga::reg::DOMAIN_RESET) continue;
      unsigned mask = (op.data & 0xFu) | ((op.data >> 8) & 0xFFu) << 4;
      bool done = t.status[i] == oga::status::WRITE_DONE;
      if (t.purpose == PURPOSE_DOMAIN_RESET && !done)
        error("DOMAIN_RESET of %s answered status 0x%02x", t.label.c_str(), t.status[i]);
      if (mask)
        writes.push_back({t.sent + RESET_DELAY, std::max(t.sent + RESET_DELAY + 5 * US, t.answered + 1 * US), mask, done,
                          t.label, t.answered});
      info("DOMAIN_RESET 0x%08x of %s answered 0x%02x", op.data, t.label.c_str(), t.status[i]);
    }
  }

  static const char* names[4] = {"core", "stamp", "management", "export receive"};
  std::vector<const std::vector<std::pair<Time, Time>>*> domains = {&core_resets, &stamp_resets, &mgmt_resets, &export_resets};
  for (int tap = 0; tap < 8; ++tap) domains.push_back(&tap_resets[tap]);
  for (size_t d = 0; d < domains.size(); ++d) {
    std::string name = d < 4 ? names[d] : "tap " + std::to_string(d - 4) + " receive";
    std::vector<int> found(writes.size(), 0);
    for (const auto& reset : *domains[d]) {
      int accepted = -1, refused = -1;
      for (size_t w = 0; w < writes.size(); ++w) {
        if (!((writes[w].mask >> d) & 1) || reset.first < writes[w].from || reset.first > writes[w].to) continue;
        if (writes[w].done && accepted < 0) accepted = int(w);
        if (!writes[w].done && refused < 0) refused = int(w);
      }
      if (accepted >= 0) {
        ++found[size_t(accepted)];
        // The answer ends on the wire one TXC edge before the monitor sees the idle that follows it.
        const Write& write = writes[size_t(accepted)];
        if (write.answer >= 0 && reset.first < write.answer - 16 * NS)
          error("the %s reset of %s starts at %.3f us, before its answer had left at %.3f us: a reset starts 20 us after "
                "the write, or once its answer has left if that is later", name.c_str(), write.label.c_str(),
                us(reset.first), us(write.answer));
        Time length = reset.second - reset.first;
        if (d < 4 && std::llabs(length - RESET_LENGTH) > 400 * NS)
          error("the %s reset of %s lasts %.3f us, not %.3f us", name.c_str(), writes[size_t(accepted)].label.c_str(),
                us(length), us(RESET_LENGTH));
      } else if (refused >= 0) {
        error("the %s reset at %.3f us follows %s, which was answered BUSY and must change nothing", name.c_str(),
              us(reset.first), writes[size_t(refused)].label.c_str());
      } else if (d < 4) {
        error("%s reset at %.3f us with no DOMAIN_RESET write that asked for it", name.c_str(), us(reset.first));
      }
    }
    for (size_t w = 0; w < writes.size(); ++w)
      if (writes[w].done && ((writes[w].mask >> d) & 1) && found[w] != 1)
        error("%s reset the %s domain %d times between %.3f and %.3f us, expected once", writes[w].label.c_str(),
              name.c_str(), found[w], us(writes[w].from), us(writes[w].to));
  }
}

// HISTOGRAM_CLEAR is answered when its sweep ends, 256 slots (20.48 us) after the write reaches the core
// whatever the traffic, so its answer comes no sooner than that after the request and, with the answer
// waiting at most for a batch on the wire, within 45 us.
void Comparator::Impl::check_histogram_clears() {
  for (const Transaction& t : result.client->log) {
    if (t.answered < 0 || t.status.size() != t.ops.size()) continue;
    for (size_t i = 0; i < t.ops.size(); ++i) {
      const RegOp& op = t.ops[i];
      if (op.op != 2 || op.address != oga::reg::HISTOGRAM_CLEAR || !(op.data & 0xF) ||
          t.status[i] != oga::status::WRITE_DONE)
        continue;
      Time took = t.answered - t.sent;
      info("HISTOGRAM_CLEAR 0x%x of %s answered %.3f us after its request", op.data & 0xF, t.label.c_str(), us(took));
      if (took < 20480 * NS || took > 45 * US)
        error("HISTOGRAM_CLEAR of %s answered %.3f us after its request, expected from 20.48 to 45 us", t.label.c_str(),
              us(took));

      // a histogram access sent during the sweep is carried out after it
      for (const Transaction& other : result.client->log) {
        if (other.sent <= t.sent || other.sent >= t.answered) continue;
        for (const RegOp& access : other.ops)
          if (access.address >= oga::reg::HISTOGRAM && access.address < oga::reg::HISTOGRAM + 4 * 0x200u) {
            info("histogram access of %s sent %.3f us into the sweep, answered %.3f us after the clear's answer",
                 other.label.c_str(), us(other.sent - t.sent), us(other.answered - t.answered));
            if (other.answered >= 0 && other.answered <= t.answered)
              error("histogram access of %s sent during the sweep of %s was answered before it", other.label.c_str(),
                    t.label.c_str());
            break;
          }
      }
    }
  }
}

// The classes and outcomes that sessions 512 and above reached, each of them required by 'require upper'.
void Comparator::Impl::report_upper() {
  static const char* const outcome_names[7] = {"first", "later", "expired", "never-seen", "repeat", "no-session", "ordinary"};
  long total = 0;
  std::string classes, outcomes, missing;
  for (int k = 0; k < 7; ++k) {
    total += upper_classes[k] + upper_outcomes[k];
    classes += std::string(" ") + oga::class_name(k) + " " + std::to_string(upper_classes[k]);
    outcomes += std::string(" ") + outcome_names[k] + " " + std::to_string(upper_outcomes[k]);
    if (!upper_classes[k]) missing += std::string(" ") + oga::class_name(k);
    if (!upper_outcomes[k]) missing += std::string(" ") + outcome_names[k];
  }
  if (total > 0) {
    info("sessions %d and above (%d audited): orders%s", UPPER_FIRST, model.sessions() - UPPER_FIRST, classes.c_str());
    info("sessions %d and above: acknowledgements%s", UPPER_FIRST, outcomes.c_str());
  }
  if (scenario.require_upper && !missing.empty())
    error("sessions %d and above never reached:%s", UPPER_FIRST, missing.c_str());
}

int Comparator::Impl::run() {
  for (const std::string& text : result.harness_errors) error("harness: %s", text.c_str());
  collect_resets();
  if (!calibrate()) {
    check_transactions();
    check_batches();
    return errors;
  }
  for (const Window& window : scenario.export_links) outages.push_back({window.from, window.to});
  // A PHY_CONTROL reset of the export PHY takes the export link down until the PHY runs again.
  for (const auto& reset : result.export_phy_resets) outages.push_back({reset.first, reset.second});
  // So does its reset after power-up, which in the image lasts 20 ms.
  if (result.export_power_up > 0) {
    outages.push_back({0, result.export_power_up});
    outages.back().power_up = true;
  }
  std::stable_sort(outages.begin(), outages.end(),
                   [](const ExportOutage& a, const ExportOutage& b) { return a.down < b.down; });
  check_export_phy_resets();
  time_check.build(result, period, offset);
  build_events();
  match_events();
  check_event_times();
  check_event_writes();
  build_expected();
  map_releases();
  build_actions();
  lockstep();
  check_losses();
  check_core_losses();
  check_requirements();
  check_transactions();
  check_batches();
  check_book();
  check_equal_stamps();
  check_move_starts();
  check_domain_resets();
  check_histogram_clears();
  check_latency_and_rates();
  if (!scenario.overflows.empty()) {
    info("%ld frames dropped at the tap FIFOs", fifo_drops);
    if (fifo_drops == 0) error("no frame was dropped at a tap FIFO, so the case does not overflow one");
  }
  if (scenario.folding) {
    info("%ld summary records", summaries);
    if (summaries == 0) error("no summary record arrived, so the case does not reach the high mark");
    else if (!exception_after_summary) error("no exception record followed a summary record");
  }
  time_check.check_reads(result.client->log);
  time_check.report();
  probe_checks.run(result, period, offset);
  info("record time minus prediction: -2: %ld, -1: %ld, 0: %ld, +1: %ld, +2: %ld", skews[0], skews[1], skews[2],
       skews[3], skews[4]);
  report_upper();
  long messages = long(expected.size());
  info("%ld messages expected, %ld records compared, %zu records received, %zu events, %ld late records allowed",
       messages, compared, records.size(), events.size(), late_records);
  if (compared == 0) error("no record was compared");
  return errors;
}

// While the export PHY is in reset the export link is down: no frame may start from 1 us after the reset
// begins until it ends, and the link LED is off. The LED is on again 5 us after the PHY leaves its reset.
void Comparator::Impl::check_export_phy_resets() {
  const ExportMonitor& monitor = *result.monitor;
  for (const auto& reset : result.export_phy_resets) {
    long sent = 0;
    for (const TxCapture& frame : monitor.swallowed) {
      if (frame.end < reset.first || frame.start >= reset.second) continue;
      if (frame.start < reset.first + 1 * US) {
        error("harness: a frame sent from %.3f us was cut by the export PHY's reset at %.3f us; the case must keep "
              "frames away from the start of the reset", us(frame.start), us(reset.first));
        continue;
      }
      if (++sent <= 5)
        error("frame sent at %.3f us into the export PHY in reset from %.3f to %.3f us: resetting the export PHY takes "
              "down the export link, so records are lost and counted until its link is up again",
              us(frame.start), us(reset.first), us(reset.second));
    }
    if (sent > 5) error("%ld frames in all sent into the export PHY in reset", sent);
    info("export PHY in reset from %.3f to %.3f us, %ld frames sent into it", us(reset.first), us(reset.second), sent);

    // link LED over the reset and after it
    auto led_at = [&](Time time) {
      bool on = false;
      for (const auto& change : result.link_led)
        if (change.first <= time) on = change.second;
      return on;
    };
    Time lit = led_at(reset.first + 2 * US) ? reset.first + 2 * US : -1;
    for (const auto& change : result.link_led)
      if (lit < 0 && change.second && change.first > reset.first + 2 * US && change.first < reset.second) lit = change.first;
    if (lit >= 0)
      error("led_n[3] on at %.3f us while the export PHY was in reset from %.3f to %.3f us: the export link must be down",
            us(lit), us(reset.first), us(reset.second));
    const bool lit_again = !fault("export-led");
    if (reset.second + 5 * US < result.end_time && led_at(reset.second + 5 * US) != lit_again)
      error("led_n[3] %s 5 us after the export PHY left its reset at %.3f us", lit_again ? "still off" : "on",
            us(reset.second));
  }
  if (monitor.cut_by_reset && result.export_phy_resets.empty())
    error("harness: an export frame was cut by a PHY reset that was not recorded");
}

Comparator::Comparator(SimResult& result) : result_(result) {}

int Comparator::run() {
  Impl impl(result_);
  return impl.run();
}

}  // namespace tb
