// Top-level testbench: case runner
#include <algorithm>
#include <cstdlib>
#include <cstdio>
#include <cstring>
#include <memory>
#include <set>
#include <string>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "capture_out.h"
#include "comparator.h"
#include "peripherals.h"
#include "timing_ref.h"
#include "reset_rules.h"
#include "svdpi.h"
#include "udp_bridge.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {
int run_selftest();
}

using namespace tb;

namespace {

std::string coverage_file;
std::string pcap_file;
std::string expected_file;
bool bridge = false;
int bridge_drop[2] = {-1, -1};

class CaseRunner {
 public:
  CaseRunner(Scenario& scenario, int clear_symbols) : scenario_(scenario), client_(&export_rx_) {
    result_.clear_symbols = clear_symbols;
  }
  int run();

 private:
  void start_sources();
  void fire_action(int index);
  void startup_confirm();
  void answered(Transaction& transaction);
  void check_probes(Time now);
  void aim_core_reset(Time now);
  void note_core_reset(Time now);
  void after_reset(const std::string& domain, int tap, Time now, bool asserted);
  void progress(Time now);
  void export_phy(Time now);
  int submit(Transaction transaction, bool front = false) { return client_.submit(transaction, front); }
  std::vector<int> predicted_bins(int gateway, Time before) const;

  Scenario& scenario_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  RgmiiSource taps_[8];
  RgmiiSource export_rx_;
  ClockModel export_clock_;
  ExportMonitor monitor_;
  ExportDecoder decoder_;
  RegisterClient client_;
  TimeInputs time_inputs_;
  std::vector<Window> blackout_;
  std::vector<int> action_order_;
  size_t next_action_ = 0;
  SimResult result_;
  Time clock25_next_ = 0;
  Time reference_next_ = 0;
  Time reset_release_ = 1 * US;
  ResetPin reset_pin_;
  Time progress_next_ = 50 * US;
  Time confirm_time_ = 118 * US;
  uint8_t probe_state_[6] = {};
  uint8_t probe_rx_ = 0;
  uint8_t probe_request_ = 0;
  std::vector<Transaction> device_requests_;  // requests after the device reset, held for the export PHY
  bool export_phy_held_ = false;  // the export PHY in reset from a PHY_CONTROL write
  bool export_phy_released_ = false;  // phy_reset_n[8] high at the last look
  bool export_phy_resuming_ = false;  // out of reset, the pins wait for RXC low
  Time export_phy_fall_ = -1;
  int link_led_ = -1;
  int aim_phase_ = -1;  // slot phase the next core reset is aimed at
  int aim_clear_side_ = -1;  // side whose clear's end the next core reset follows
  int aim_clear_cycles_ = -1;  // by that many core edges
  Time aim_time_ = -1;  // core clock edge at which it must assert
  std::set<size_t> after_done_;
  PcapWriter pcap_;
  UdpBridge bridge_;
};

void CaseRunner::start_sources() {
  for (int tap = 0; tap < 8; ++tap) {
    taps_[tap].init(&scenario_.clocks[tap], &scenario_.links, &blackout_, tap);
    for (TxFrame& frame : scenario_.frames)
      if (frame.tap == tap && !frame.dynamic && !frame.skipped && frame.start_cycle >= 0) taps_[tap].add_static(&frame);
    taps_[tap].sort_static();
  }

  export_clock_.build(scenario_.export_phase, scenario_.export_ppm, {});
  export_rx_.init(&export_clock_, &scenario_.export_links, nullptr, -1);

  decoder_.on_response = [this](const Bytes& payload, Time arrival) {
    client_.response(payload, arrival);
    bridge_.response(payload, arrival);
  };
  monitor_.on_frame = [this](const TxCapture& capture) {
    pcap_.frame(capture);
    decoder_.frame(capture);
  };
  client_.on_answer = [this](Transaction& transaction) { answered(transaction); };

  for (size_t i = 0; i < scenario_.actions.size(); ++i) action_order_.push_back(int(i));
  std::stable_sort(action_order_.begin(), action_order_.end(),
                   [&](int a, int b) { return scenario_.actions[size_t(a)].time < scenario_.actions[size_t(b)].time; });
}

std::vector<int> CaseRunner::predicted_bins(int gateway, Time before) const {
  std::set<int> bins = {0, 463, 511};
  for (const TxFrame& frame : scenario_.frames) {
    if (!frame.sent || frame.tap < 4 || frame.order_ref < 0 || frame.sfd_time >= before) continue;
    const TxFrame& order = scenario_.frames[size_t(frame.order_ref)];
    if (order.tap % 4 != gateway || !order.sent) continue;
    Time latency = frame.sfd_time - order.sfd_time;
    if (latency <= 0) continue;
    bins.insert(oga::histogram_bin(uint32_t(latency / TICK)));
  }
  return std::vector<int>(bins.begin(), bins.end());
}

void CaseRunner::fire_action(int index) {
  const Action& action = scenario_.actions[size_t(index)];
  Transaction transaction;
  transaction.action = index;
  transaction.earliest = action.time;
  transaction.label = "line " + std::to_string(action.line);
  auto write = [](uint32_t address, uint32_t data) {
    RegOp op;
    op.op = 2;
    op.address = address;
    op.data = data;
    op.expect_status = oga::status::WRITE_DONE;
    return op;
  };
  auto read = [](uint32_t address) {
    RegOp op;
    op.op = 1;
    op.address = address;
    op.expect_status = oga::status::READ_DONE;
    return op;
  };
  auto submit_chunks = [&](const std::vector<RegOp>& ops, int purpose) {
    for (size_t from = 0; from < ops.size(); from += 32) {
      Transaction part = transaction;
      part.purpose = purpose;
      part.ops.assign(ops.begin() + long(from), ops.begin() + long(std::min(ops.size(), from + 32)));
      submit(part);
    }
  };
  std::vector<RegOp> ops;
  std::vector<int> bins[4];
  if (action.kind == ActionKind::CheckHistograms)
    for (int gateway = 0; gateway < 4; ++gateway) bins[gateway] = predicted_bins(gateway, action.time);

  switch (action.kind) {
    case ActionKind::Request:
      transaction.ops = action.ops;
      transaction.expect_answer = !action.no_answer;
      transaction.immediate = action.immediate;
      transaction.purpose = action.raw == "flash-wait" ? PURPOSE_FLASH_WAIT : PURPOSE_REQUEST;
      submit(transaction);
      break;
    case ActionKind::Move:
      transaction.ops = {write(oga::reg::MOVE_BASE, action.value),
                         write(oga::reg::MOVE_COMMAND, uint32_t(action.side) << 24 | uint32_t(action.symbol))};
      transaction.purpose = PURPOSE_MOVE;
      transaction.retry = action.quiet ? -1 : 0;
      submit(transaction);
      break;
    case ActionKind::Load:
      transaction.ops = {write(oga::reg::LEVEL_VALUE, action.value),
                         write(oga::reg::LEVEL_LOAD, uint32_t(action.side) << 24 | uint32_t(action.symbol) << 8 |
                                                         uint32_t(action.tick))};
      transaction.purpose = PURPOSE_LOAD;
      submit(transaction);
      break;
    case ActionKind::Clear:
    case ActionKind::Confirm:
      transaction.ops = {write(oga::reg::BOOK_COMMAND,
                               uint32_t(action.side) << 24 | (action.kind == ActionKind::Clear ? 1u : 2u))};
      transaction.purpose = action.kind == ActionKind::Clear ? PURPOSE_CLEAR : PURPOSE_CONFIRM;
      submit(transaction);
      break;
    case ActionKind::DomainReset:
      if (action.phase >= 0) aim_phase_ = action.phase;
      if (action.after_clear >= 0) {
        // Write the reset 24 us before the clear is expected to end. It asserts about 23.3 us after the
        // write, and its hold then waits for the aimed edge.
        svSetScope(svGetScopeFromName("TOP.tb_top"));
        const int64_t edge = clear_probe(action.side, 0), predicted = clear_probe(action.side, 2);
        const double period = double(core_period_fs()) / 1000.0;
        if (predicted <= edge) {
          result_.harness_errors.push_back("line " + std::to_string(action.line) + ": no clear of side " +
                                           std::to_string(action.side) + " is running with an expected end");
        } else {
          Time expected_end = Time(core_clock_now(0)) + Time(std::llround(double(predicted - edge) * period));
          transaction.earliest = std::max(action.time, expected_end - RESET_DELAY - 4 * US);
          aim_clear_side_ = action.side;
          aim_clear_cycles_ = action.after_clear;
          printf("  side %d's clear expected to end on core edge %lld at %.6f us, core reset written at %.6f us\n",
                 action.side, (long long)predicted, double(expected_end) / US, double(transaction.earliest) / US);
        }
      }
      transaction.ops = {write(oga::reg::DOMAIN_RESET, action.mask)};
      transaction.purpose = PURPOSE_DOMAIN_RESET;
      submit(transaction);
      break;
    case ActionKind::CheckCounters:
      for (int tap = 0; tap < 8; ++tap)
        for (int i = 0; i <= oga::TAP_STOP_DROPS; ++i) ops.push_back(read(oga::reg::TAP_BLOCK + 16u * tap + uint32_t(i)));
      for (int gateway = 0; gateway < 4; ++gateway) {
        for (int i = 0; i <= oga::GW_FOLDED; ++i) ops.push_back(read(oga::reg::GATEWAY_BLOCK + 16u * gateway + uint32_t(i)));
        for (int i = 0; i < 7; ++i) ops.push_back(read(oga::reg::GATEWAY_BLOCK + 16u * gateway + 8u + uint32_t(i)));
      }
      for (int side = 0; side < 2; ++side)
        for (int i = 0; i <= oga::BK_CLEARS; ++i) ops.push_back(read(oga::reg::SIDE_BLOCK + 16u * side + uint32_t(i)));
      for (int i = 0; i < 14; ++i) ops.push_back(read(oga::reg::RECORD_BLOCK + uint32_t(i)));
      submit_chunks(ops, PURPOSE_COUNTERS);
      break;
    case ActionKind::CheckHistograms:
      for (int gateway = 0; gateway < 4; ++gateway)
        for (int bin = 0; bin < oga::BINS; ++bin)
          if (action.value || std::binary_search(bins[gateway].begin(), bins[gateway].end(), bin))
            ops.push_back(read(oga::reg::HISTOGRAM + 0x200u * gateway + uint32_t(bin)));
      submit_chunks(ops, PURPOSE_HISTOGRAMS);
      break;
    case ActionKind::CheckLevels: {
      std::vector<int> ticks = action.ticks;
      for (size_t from = 0; from < ticks.size(); from += 10) {
        Transaction part = transaction;
        part.purpose = PURPOSE_LEVELS;
        for (size_t i = from; i < ticks.size() && i < from + 10; ++i) {
          part.ops.push_back(write(oga::reg::LEVEL_READ, uint32_t(action.side) << 24 | uint32_t(action.symbol) << 8 |
                                                             uint32_t(ticks[i])));
          part.ops.push_back(read(oga::reg::LEVEL_STATUS));
          part.ops.push_back(read(oga::reg::LEVEL_QUANTITY));
        }
        submit(part);
      }
      break;
    }
    case ActionKind::CheckBases:
      for (int side = 0; side < 2; ++side)
        for (int symbol = 0; symbol < result_.clear_symbols; ++symbol)
          ops.push_back(read(oga::reg::BAND_BASE + 0x400u * side + uint32_t(symbol)));
      submit_chunks(ops, PURPOSE_BASES);
      break;
    case ActionKind::Raw: {
      std::vector<RegOp> probe = {read(oga::reg::SCRATCH)};
      Bytes frame;
      if (action.raw == "arp") {
        frame = arp_request(CLIENT_MAC, CLIENT_IP, APPLIANCE_IP);
      } else if (action.raw == "bad-magic" || action.raw == "bad-version" || action.raw == "count0" ||
                 action.raw == "count33") {
        std::vector<RegOp> many(33, read(oga::reg::SCRATCH));
        Bytes payload = action.raw == "bad-magic"     ? register_payload(0x7001, probe, 0x4F00)
                        : action.raw == "bad-version" ? register_payload(0x7002, probe, 0x4F52, 2)
                        : action.raw == "count0"      ? register_payload(0x7003, {}, 0x4F52, 1, 0)
                                                      : register_payload(0x7004, many);
        frame = udp_frame(APPLIANCE_MAC, CLIENT_MAC, CLIENT_IP, APPLIANCE_IP, CLIENT_PORT, REGISTER_PORT, payload);
      } else {
        Bytes payload = register_payload(0x7005, probe);
        uint64_t mac = action.raw == "other-mac" ? 0x020000000002ull : APPLIANCE_MAC;
        uint16_t port = action.raw == "other-port" ? REGISTER_PORT + 1 : REGISTER_PORT;
        frame = udp_frame(mac, CLIENT_MAC, CLIENT_IP, APPLIANCE_IP, CLIENT_PORT, port, payload);
        if (action.raw == "bad-fcs") frame.back() ^= 0xFF;
        ++result_.frames_dropped_sent;
      }
      transaction.frame = frame;
      transaction.tag = 0xFFFFFFFF;
      transaction.expect_answer = false;
      transaction.purpose = PURPOSE_RAW;
      transaction.label = action.raw;
      submit(transaction);
      break;
    }
    case ActionKind::Flip:
      flip_sram_bit(action);
      break;
    case ActionKind::ArpRound:
      // read the frames dropped counter, then reset the export receive domain, whose answer starts the burst
      transaction.ops = {read(oga::reg::RECORD_BLOCK + oga::RC_FRAMES_DROPPED)};
      transaction.purpose = PURPOSE_ARP_COUNT;
      transaction.label = "line " + std::to_string(action.line) + " frames dropped before";
      submit(transaction);
      transaction.ops = {write(oga::reg::DOMAIN_RESET, 0x8)};
      transaction.purpose = PURPOSE_DOMAIN_RESET;
      transaction.label = "line " + std::to_string(action.line);
      submit(transaction);
      break;
  }
}

void CaseRunner::startup_confirm() {
  for (int side = 0; side < 2; ++side) {
    Transaction transaction;
    RegOp op;
    op.op = 2;
    op.address = oga::reg::BOOK_COMMAND;
    op.data = uint32_t(side) << 24 | 2u;
    transaction.ops = {op};
    transaction.purpose = PURPOSE_CONFIRM;
    transaction.label = "startup confirm";
    transaction.earliest = confirm_time_;
    submit(transaction);
  }
}

// retries of refused commands and repeated level reads
void CaseRunner::answered(Transaction& transaction) {
  Time now = Time(context_->time());
  bool retry = false;
  if (transaction.purpose == PURPOSE_MOVE || transaction.purpose == PURPOSE_CLEAR ||
      transaction.purpose == PURPOSE_CONFIRM) {
    uint8_t last = transaction.status.empty() ? 0 : transaction.status.back();
    if (last == oga::status::BUSY) {
      retry = transaction.retry >= 0;
    } else if (last != oga::status::WRITE_DONE) {
      char text[120];
      snprintf(text, sizeof text, "command of %s answered status 0x%02x", transaction.label.c_str(), last);
      result_.harness_errors.push_back(text);
    }
  }
  if (retry) {
    if (transaction.retry >= 4000) {
      result_.harness_errors.push_back("command of " + transaction.label + " still refused as busy after 20 ms");
      return;
    }
    Transaction again;
    again.ops = transaction.ops;
    again.purpose = transaction.purpose;
    again.action = transaction.action;
    again.label = transaction.label;
    again.retry = transaction.retry + 1;
    again.earliest = now + 5 * US;
    submit(again);
    return;
  }
  // repeat a flash status read while a program or erase is in progress
  if (transaction.purpose == PURPOSE_FLASH_WAIT && transaction.data.size() == transaction.ops.size() &&
      (transaction.data.back() & 1)) {
    if (transaction.retry >= 400) {
      result_.harness_errors.push_back("flash of " + transaction.label + " still busy after 2 ms");
      return;
    }
    Transaction again = transaction;
    again.tag = 0;
    again.frame.clear();
    again.status.clear();
    again.address.clear();
    again.data.clear();
    again.started = again.sent = again.answered = -1;
    again.retry = transaction.retry + 1;
    again.earliest = now + 5 * US;
    again.immediate = true;  // ahead of the requests queued behind the wait
    submit(again);
    return;
  }
  if (transaction.purpose == PURPOSE_LEVELS) {
    Transaction again;
    again.purpose = PURPOSE_LEVELS;
    again.action = transaction.action;
    again.label = transaction.label;
    again.retry = transaction.retry + 1;
    for (size_t i = 0; i + 2 < transaction.ops.size() && i + 1 < transaction.data.size(); i += 3)
      if (transaction.status[i] == oga::status::WRITE_DONE && !(transaction.data[i + 1] >> 31))
        again.ops.insert(again.ops.end(), transaction.ops.begin() + long(i), transaction.ops.begin() + long(i) + 3);
    if (!again.ops.empty()) {
      if (again.retry > 20)
        result_.harness_errors.push_back("level reads of " + transaction.label + " never report read done");
      else
        submit(again);
    }
  }
  if (transaction.purpose == PURPOSE_DOMAIN_RESET && transaction.action >= 0 &&
      scenario_.actions[size_t(transaction.action)].kind == ActionKind::ArpRound) {
    const Action& round = scenario_.actions[size_t(transaction.action)];
    Transaction burst;
    burst.action = transaction.action;
    burst.purpose = PURPOSE_ARP_BURST;
    burst.label = "ARP round of line " + std::to_string(round.line);
    burst.earliest = now + round.lead;
    burst.expect_answer = false;
    burst.tag = 0xFFFFFFFF;
    burst.gaps = round.gaps;
    burst.burst.assign(round.gaps.size(), arp_request(CLIENT_MAC, CLIENT_IP, APPLIANCE_IP));
    burst.frame = burst.burst.front();
    submit(burst);

    // The count is read once the burst's 20 us wait for a stray answer has passed.
    RegOp count;
    count.address = oga::reg::RECORD_BLOCK + oga::RC_FRAMES_DROPPED;
    count.expect_status = oga::status::READ_DONE;
    Transaction after;
    after.action = transaction.action;
    after.ops = {count};
    after.purpose = PURPOSE_ARP_COUNT;
    after.label = "line " + std::to_string(round.line) + " frames dropped after";
    after.earliest = now + round.lead;
    submit(after);
  }
  if (transaction.purpose == PURPOSE_DOMAIN_RESET && transaction.action >= 0 &&
      scenario_.actions[size_t(transaction.action)].quiet) {
    // The merge must have released everything before the core reset asserts, so no start delimiter is
    // placed from 3 us before the earliest assertion to just after the latest.
    // A reset that follows a clear's end can wait up to 2 us more for its edge.
    const Time slack = scenario_.actions[size_t(transaction.action)].after_clear >= 0 ? 3 * US : 500 * NS;
    blackout_.push_back({-1, transaction.sent + RESET_DELAY - 3 * US, transaction.answered + RESET_DELAY + slack});
  }
}

void CaseRunner::after_reset(const std::string& domain, int tap, Time now, bool asserted) {
  for (size_t i = 0; i < scenario_.after_resets.size(); ++i) {
    const AfterReset& after = scenario_.after_resets[i];
    if (after_done_.count(i) || after.during != asserted || after.domain != domain || (domain == "tap" && after.tap != tap))
      continue;
    after_done_.insert(i);
    if (after.frame >= 0) {
      taps_[tap].push_dynamic(&scenario_.frames[size_t(after.frame)]);
      continue;
    }
    Transaction transaction;
    transaction.ops = after.action.ops;
    transaction.purpose = PURPOSE_AFTER_RESET;
    transaction.label = (asserted ? "during " : "after ") + domain + " reset, line " + std::to_string(after.line);
    transaction.earliest = asserted ? now + 2 * US : now;
    transaction.immediate = true;
    transaction.expect_answer = !after.action.no_answer;
    // The device reset holds the export PHY in reset beyond its own end, and the link is down until the
    // PHY leaves it, so the request waits for the first export receive cycle after that.
    if (domain == "device" && !asserted && !((top_->phy_reset_n >> 8) & 1)) {
      device_requests_.push_back(transaction);
      continue;
    }
    submit(transaction, true);
    client_.poll(now);
  }
}

// The hold of a core reset starts on the oscillator edge after the request is seen there, and the reset
// asserts on the third core clock edge after that. The PLL model's outputs run free once it has locked, so
// moving that oscillator edge by up to six core cycles places the reset on any slot phase. The edge is put
// half a core cycle after a core edge, clear of both neighbours.
void CaseRunner::aim_core_reset(Time now) {
  svSetScope(svGetScopeFromName("TOP.tb_top"));
  const Time period = Time(std::llround(double(core_period_fs()) / 1000.0));
  const Time last_edge = Time(core_clock_now(0));
  const int phase = int(core_clock_now(1));
  if (!top_->clk25_in || clock25_next_ != now + 20 * NS || period < 13000 || period > 14000) {
    result_.harness_errors.push_back("the core reset request was not seen on a rising oscillator edge");
    aim_phase_ = -1;
    return;
  }
  if (aim_clear_side_ >= 0) {
    const int64_t edge = clear_probe(aim_clear_side_, 0), predicted = clear_probe(aim_clear_side_, 2);
    const int64_t n = predicted + aim_clear_cycles_ - edge;
    Time hold = last_edge + n * period - period * 5 / 2;
    if (predicted < 0 || n < 3 || hold < now + 40 * NS) {
      char text[160];
      snprintf(text, sizeof text, "the core reset request came too late for %d edges after the clear of side %d, %lld edges before",
               aim_clear_cycles_, aim_clear_side_, (long long)n);
      result_.harness_errors.push_back(text);
      aim_clear_side_ = -1;
      return;
    }
    clock25_next_ += hold - (now + 40 * NS);
    aim_time_ = last_edge + n * period;
    aim_phase_ = int((phase + n - 1) % 6);
    printf("  core reset aimed at %d core edges after the end of side %d's clear: oscillator edge moved by %.3f ns, "
           "reset due at %.6f us\n", aim_clear_cycles_, aim_clear_side_, double(hold - (now + 40 * NS)) / NS,
           double(aim_time_) / US);
    return;
  }
  for (int64_t n = 3;; ++n) {
    Time hold = last_edge + n * period - period * 5 / 2;
    if ((phase + n - 1) % 6 != aim_phase_ || hold < now + 40 * NS) continue;
    clock25_next_ += hold - (now + 40 * NS);
    aim_time_ = last_edge + n * period;
    printf("  core reset aimed at k = %d: oscillator edge moved by %.3f ns, reset due at %.6f us\n", aim_phase_,
           double(hold - (now + 40 * NS)) / NS, double(aim_time_) / US);
    break;
  }
}

void CaseRunner::note_core_reset(Time now) {
  svSetScope(svGetScopeFromName("TOP.tb_top"));
  CoreResetProbe probe;
  probe.time = now;
  probe.phase = core_reset_state(0);
  probe.held = core_reset_state(1) != 0;
  probe.queued = core_reset_state(2);
  probe.holds = core_reset_state(3);
  probe.folded = core_reset_state(4);
  probe.aimed_phase = aim_time_ >= 0 ? aim_phase_ : -1;
  if (aim_time_ >= 0 && (now != aim_time_ || probe.phase != aim_phase_)) {
    char text[160];
    snprintf(text, sizeof text, "core reset aimed at k = %d at %.6f us asserted at %.6f us on k = %d", aim_phase_,
             double(aim_time_) / US, double(now) / US, probe.phase);
    result_.harness_errors.push_back(text);
  }
  if (aim_clear_side_ >= 0) {
    // The reset must assert exactly the aimed number of edges after the clear_busy fall, and the
    // CLEAR_DONE still wait in the engine when its slot phase (k = 1 bid, k = 3 ask) is not yet reached
    const int side = aim_clear_side_;
    const int64_t after = clear_probe(side, 0) - clear_probe(side, 1);
    const bool waiting = clear_probe(side, 1) >= 0 && clear_probe(side, 3) != 0;
    const bool expect_waiting = aim_clear_cycles_ < (side == 0 ? 2 : 4);
    probe.after_clear_side = side;
    probe.after_clear = int(after);
    probe.clear_end = now - Time(std::llround(double(after) * double(core_period_fs()) / 1000.0));
    printf("  core reset %lld core edges after the end of side %d's clear, its CLEAR_DONE %s\n", (long long)after, side,
           waiting ? "waiting for its slot phase" : "sent");
    if (after != aim_clear_cycles_ || waiting != expect_waiting) {
      char text[160];
      snprintf(text, sizeof text, "core reset aimed at %d edges after the end of side %d's clear asserted %lld edges after it, "
               "its CLEAR_DONE %s", aim_clear_cycles_, side, (long long)after, waiting ? "waiting" : "sent");
      result_.harness_errors.push_back(text);
    }
    aim_clear_side_ = -1;
  }
  printf("  core reset at %.6f us ends k = %d: %s, %d events queued and %d held, %d exceptions folded\n",
         double(now) / US, probe.phase, probe.held ? "a record held behind a loss record" : "no record held",
         probe.queued, probe.holds, probe.folded);
  result_.core_reset_probes.push_back(probe);
  aim_phase_ = -1;
  aim_time_ = -1;
}

void CaseRunner::check_probes(Time now) {
  uint8_t request = top_->probe_core_request;
  if (request != probe_request_) {
    probe_request_ = request;
    if (request && (aim_phase_ >= 0 || aim_clear_side_ >= 0) && now > 5 * US) aim_core_reset(now);
  }
  uint8_t state[6] = {top_->probe_device_rst, top_->probe_core_rst, top_->probe_stamp_rst,
                      top_->probe_mgmt_rst,   top_->probe_exp_rx_rst, 0};
  static const char* names[5] = {"device", "core", "stamp", "mgmt", "export"};
  for (int i = 0; i < 5; ++i) {
    if (state[i] == probe_state_[i]) continue;
    probe_state_[i] = state[i];
    if (i == 1 && state[i] && now > 5 * US) note_core_reset(now);
    result_.probes.push_back({names[i], -1, state[i] != 0, now});
    if (now > 5 * US) after_reset(names[i], -1, now, state[i] != 0);
  }
  uint8_t rx = top_->probe_rx_rst;
  if (rx != probe_rx_) {
    for (int tap = 0; tap < 8; ++tap) {
      bool was = (probe_rx_ >> tap) & 1, is = (rx >> tap) & 1;
      if (was == is) continue;
      result_.probes.push_back({"rx", tap, is, now});
      if (now > 5 * US) after_reset("tap", tap, now, is);
    }
    probe_rx_ = rx;
  }
}

// The export PHY honours its reset from a PHY_CONTROL write: RXC stops, RX_CTL and RXD keep their levels
// and nothing is taken from TX until phy_reset_n[8] rises. The pins follow the port model again from its
// first low RXC after the rise, so that no edge leaves its clock's grid. Through a device reset and its
// stretch the model keeps running, and a request placed after the device reset goes out in the first export
// receive cycle after phy_reset_n[8] rises, because the design holds the export link down until then.
void CaseRunner::export_phy(Time now) {
  const bool released = (top_->phy_reset_n >> 8) & 1;
  if (!released && export_phy_released_ && !top_->probe_device_rst && now > 5 * US) {
    export_phy_held_ = true;
    export_phy_fall_ = now;
    monitor_.phy_reset(now, true);
    if (top_->exp_rxctl) result_.harness_errors.push_back("the export PHY's reset cut a frame to the appliance");
    printf("  export PHY in reset from %.3f us\n", double(now) / US);
  } else if (released && !export_phy_released_ && !device_requests_.empty()) {
    for (auto transaction = device_requests_.rbegin(); transaction != device_requests_.rend(); ++transaction) {
      transaction->earliest = now;
      submit(*transaction, true);
    }
    device_requests_.clear();
    client_.poll(now);
  }
  if (released && result_.export_power_up < 0) result_.export_power_up = now;
  if (released && export_phy_held_) {
    export_phy_held_ = false;
    export_phy_resuming_ = true;
    monitor_.phy_reset(now, false);
    result_.export_phy_resets.push_back({export_phy_fall_, now});
    printf("  export PHY out of reset at %.3f us\n", double(now) / US);
  }
  export_phy_released_ = released;

  // record led_n[3], the export link LED
  const int led = !((top_->led_n >> 3) & 1);
  if (led != link_led_) {
    link_led_ = led;
    result_.link_led.push_back({now, led != 0});
  }
}

void CaseRunner::progress(Time now) {
  long sent = 0;
  for (const TxFrame& frame : scenario_.frames)
    if (frame.sent) ++sent;
  printf("  [%s] %4lld us: %ld frames sent, %zu records, %zu batches, %ld register answers\n", scenario_.name.c_str(),
         (long long)(now / US), sent, decoder_.records.size(), decoder_.batches.size(), client_.answered);
  fflush(stdout);
}

int CaseRunner::run() {
  printf("case %s: %s\n", scenario_.name.c_str(), scenario_.title.c_str());
  context_.reset(new VerilatedContext);
  context_->time(0);
  top_.reset(new Vtb_top(context_.get()));
  start_sources();
  time_inputs_.init(&scenario_.timing, scenario_.duration);
  reset_pin_.init(scenario_);
  if (scenario_.confirm) startup_confirm();

  top_->reset_n = 0;
  top_->clk25_in = 0;
  top_->pps_in = 0;
  top_->ref_10mhz = 0;
  uint32_t rxd = 0;
  uint8_t rxc = 0, rxctl = 0;
  for (int tap = 0; tap < 8; ++tap) rxd |= uint32_t(0xD) << (4 * tap);
  top_->tap_rxd = rxd;
  top_->exp_rxd = 0xD;

  Time end = scenario_.duration;

  // the export port's frames to a packet capture, and register requests from a host client
  if (!pcap_file.empty() && !pcap_.open(pcap_file)) {
    printf("FAIL %s: cannot write %s\n", scenario_.name.c_str(), pcap_file.c_str());
    return 1;
  }
  if (bridge) {
    std::string error;
    if (!bridge_.open(&error)) {
      printf("FAIL %s: bridge: %s\n", scenario_.name.c_str(), error.c_str());
      return 1;
    }
    bridge_.drop_answer(bridge_drop[0], bridge_drop[1]);
  }

  // a case written for another second than the harness was built with stops here
  top_->eval();
  Time built = Time(double(observations().pps_cycles) * TICK);
  if (scenario_.queue_from >= 0) {
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    set_queue_window(scenario_.queue_from, scenario_.queue_to);
  }
  if (scenario_.timing.second > 0 && std::llabs(built - scenario_.timing.second) > NS) {
    printf("FAIL %s: the case is written for a second of %.3f us, the harness is built for %.3f us\n",
           scenario_.name.c_str(), double(scenario_.timing.second) / US, double(built) / US);
    return 1;
  }

  // the model audits as many sessions as the design
  if (observations().sessions != scenario_.sessions) {
    printf("FAIL %s: the design has SESSIONS = %d, the model %d\n", scenario_.name.c_str(), observations().sessions,
           scenario_.sessions);
    return 1;
  }

  while (true) {
    Time now = Time(context_->time());
    Time verilog = top_->eventsPending() ? Time(top_->nextTimeSlot()) : NEVER;
    Time next = std::min({verilog, clock25_next_, reference_next_, monitor_.next_time(), client_.next_time(),
                          export_rx_.next_time(), progress_next_, reset_release_, time_inputs_.next_time(),
                          reset_pin_.next_time()});
    if (bridge_.active()) {
      next = std::min({next, bridge_.next_time(), bridge_.reset_next()});
      end = bridge_.end();
    }
    for (int tap = 0; tap < 8; ++tap) next = std::min(next, taps_[tap].next_time());
    if (next_action_ < action_order_.size())
      next = std::min(next, scenario_.actions[size_t(action_order_[next_action_])].time);
    if (next < now) next = now;
    if (next > end && bridge_.active()) {
      // The case's traffic runs on past the session, so its end waits until the records of the last
      // frames can have left.
      Time latest = 0;
      for (const TxFrame& frame : scenario_.frames)
        if (frame.sent && frame.tap >= 0) latest = std::max(latest, frame.sfd_time);
      if (bridge_.postpone(latest + 50 * US)) end = bridge_.end();
    }
    if (next > end) break;
    context_->time(uint64_t(next));

    // sample the export port before anything changes at this instant
    while (monitor_.next_time() <= next) monitor_.sample(next, top_->exp_txd, top_->exp_txctl);

    bool changed = false;
    if (next == clock25_next_) {
      top_->clk25_in = !top_->clk25_in;
      clock25_next_ += 20 * NS;
      changed = true;
    }
    if (next == reference_next_) {
      top_->ref_10mhz = time_inputs_.reference_held(next) ? 0 : !top_->ref_10mhz;
      time_inputs_.reference_toggled(next, top_->ref_10mhz);
      reference_next_ += 50 * NS;
      changed = true;
    }
    if (time_inputs_.next_time() <= next) {
      time_inputs_.advance(next);
      top_->pps_in = time_inputs_.pps();
      changed = true;
    }
    if (next == reset_release_) {
      top_->reset_n = 1;
      reset_release_ = NEVER;
      changed = true;
    }
    if (next == reset_pin_.next_time()) {
      top_->reset_n = reset_pin_.fire();
      changed = true;
    }
    if (bridge_.active() && next == bridge_.reset_next()) {
      top_->reset_n = bridge_.reset_fire(next);
      changed = true;
    }
    if (bridge_.active() && next == bridge_.next_time()) bridge_.poll(next, client_);
    for (int tap = 0; tap < 8; ++tap) {
      if (taps_[tap].next_time() > next) continue;
      while (taps_[tap].next_time() <= next) taps_[tap].fire();
      rxd = (rxd & ~(0xFu << (4 * tap))) | uint32_t(taps_[tap].nibble) << (4 * tap);
      rxc = uint8_t((rxc & ~(1u << tap)) | uint32_t(taps_[tap].clk) << tap);
      rxctl = uint8_t((rxctl & ~(1u << tap)) | uint32_t(taps_[tap].ctl) << tap);
      changed = true;
    }
    if (changed) {
      top_->tap_rxd = rxd;
      top_->tap_rxc = rxc;
      top_->tap_rxctl = rxctl;
    }
    if (export_rx_.next_time() <= next) {
      while (export_rx_.next_time() <= next) export_rx_.fire();
      // after the PHY's reset the pins follow again from a low RXC, so that its first edge is a whole one
      if (export_phy_resuming_ && !export_rx_.clk) export_phy_resuming_ = false;
      if (!export_phy_held_ && !export_phy_resuming_) {
        top_->exp_rxc = export_rx_.clk;
        top_->exp_rxctl = export_rx_.ctl;
        top_->exp_rxd = export_rx_.nibble;
        changed = true;
      }
    }
    while (next_action_ < action_order_.size() && scenario_.actions[size_t(action_order_[next_action_])].time <= next)
      fire_action(action_order_[next_action_++]);
    if (client_.next_time() <= next) client_.poll(next);
    if (next >= progress_next_) {
      progress(next);
      progress_next_ += 50 * US;
    }

    if (changed || verilog == next) top_->eval();
    export_phy(next);
    monitor_.observe(next, top_->exp_txc);
    if (bridge_.active()) bridge_.observe_reboot(next, top_->reboot_n);
    check_probes(next);
    std::vector<Transaction> timed;
    time_inputs_.poll(next, client_.log, &timed);
    for (Transaction& transaction : timed) submit(transaction);
    if (!timed.empty()) client_.poll(next);
  }
  progress(end);
  if (export_phy_held_) result_.export_phy_resets.push_back({export_phy_fall_, NEVER});

  // results
  result_.scenario = &scenario_;
  result_.decoder = &decoder_;
  result_.client = &client_;
  result_.monitor = &monitor_;
  result_.end_time = end;
  result_.sram_errors[0] = top_->bid_errors;
  result_.sram_errors[1] = top_->ask_errors;
  result_.sram_reads[0] = top_->bid_reads;
  result_.sram_reads[1] = top_->ask_reads;
  result_.sram_writes[0] = top_->bid_writes;
  result_.sram_writes[1] = top_->ask_writes;
  for (int tap = 0; tap < 8; ++tap)
    for (const std::string& warning : taps_[tap].warnings) result_.harness_errors.push_back("tap " + std::to_string(tap) + ": " + warning);
  svScope scopes[2] = {svGetScopeFromName("TOP.tb_top.bid_sram"), svGetScopeFromName("TOP.tb_top.ask_sram")};
  if (!scopes[0] || !scopes[1]) result_.harness_errors.push_back("SRAM model scopes not found for the backdoor");
  result_.peek = [scopes](int side, uint32_t address) -> uint32_t {
    if (!scopes[side]) return 0;
    svSetScope(scopes[side]);
    return uint32_t(sram_peek(int(address)));
  };
  read_releases(result_);
  {
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    result_.queue_peak = core_reset_state(5);
    result_.queue_peak_time = Time(core_clock_now(2));
    result_.window_peak = core_reset_state(6);
    result_.window_peak_time = Time(core_clock_now(3));
    result_.run_slots = core_reset_state(7);
    result_.run_peak = core_reset_state(8);
    result_.run_start = Time(core_clock_now(4));
    result_.run_end = Time(core_clock_now(5));
    result_.run_peak_time = Time(core_clock_now(6));
  }
  printf("  SRAM traffic: bid %u reads %u writes, ask %u reads %u writes\n", result_.sram_reads[0], result_.sram_writes[0],
         result_.sram_reads[1], result_.sram_writes[1]);

  std::unique_ptr<ExpectedLog> expected;
  if (!expected_file.empty()) {
    expected.reset(new ExpectedLog(expected_file));
    result_.expected_log = expected.get();
  }
  Comparator comparator(result_);
  int errors = comparator.run();
  if (expected) {
    std::string error;
    if (!expected->write(decoder_, &error)) {
      printf("  ERROR %s\n", error.c_str());
      ++errors;
    } else {
      printf("  expected records of %zu records written to %s, %ld frames to %s\n", decoder_.records.size(),
             expected_file.c_str(), pcap_.frames(), pcap_file.empty() ? "no capture" : pcap_file.c_str());
    }
  }
  errors += check_peripherals(result_);
  top_->final();
#if VM_COVERAGE
  if (!coverage_file.empty()) context_->coveragep()->write(coverage_file.c_str());
#endif
  if (errors)
    printf("FAIL %s: %d errors\n", scenario_.name.c_str(), errors);
  else
    printf("PASS %s\n", scenario_.name.c_str());
  return errors ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  std::string case_file;
  int clear_symbols = 16;
  bool selftest = false;
  int sessions = 0;
  for (int i = 1; i < argc; ++i) {
    if (!strcmp(argv[i], "--case") && i + 1 < argc)
      case_file = argv[++i];
    else if (!strcmp(argv[i], "--selftest"))
      selftest = true;
    else if (!strcmp(argv[i], "--clear-symbols") && i + 1 < argc)
      clear_symbols = atoi(argv[++i]);
    else if (!strcmp(argv[i], "--sessions") && i + 1 < argc)
      sessions = atoi(argv[++i]);
    else if (!strcmp(argv[i], "--coverage") && i + 1 < argc)
      coverage_file = argv[++i];
    else if (!strcmp(argv[i], "--pcap") && i + 1 < argc)
      pcap_file = argv[++i];
    else if (!strcmp(argv[i], "--expected") && i + 1 < argc)
      expected_file = argv[++i];
    else if (!strcmp(argv[i], "--bridge"))
      bridge = true;
    else if (!strcmp(argv[i], "--bridge-drop") && i + 2 < argc) {
      bridge_drop[0] = atoi(argv[++i]);
      bridge_drop[1] = atoi(argv[++i]);
    }
  }
#if !VM_COVERAGE
  if (!coverage_file.empty()) {
    fprintf(stderr, "--coverage needs a harness built with line coverage\n");
    return 2;
  }
#endif
  if (selftest) return tb::run_selftest();
  if (case_file.empty()) {
    fprintf(stderr, "usage: %s --case FILE | --selftest\n", argv[0]);
    return 2;
  }
  Scenario scenario;
  std::string error;
  if (sessions > 0 && sessions != TB_SESSIONS) {
    printf("FAIL %s: --sessions %d, the harness is built for %d sessions\n", case_file.c_str(), sessions, TB_SESSIONS);
    return 1;
  }
  if (!scenario.load(case_file, &error)) {
    printf("FAIL %s: %s\n", case_file.c_str(), error.c_str());
    return 1;
  }
  CaseRunner runner(scenario, clear_symbols);
  return runner.run();
}
