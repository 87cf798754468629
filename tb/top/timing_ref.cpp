// Time base reference, PPS and 10 MHz stimulus
#include "timing_ref.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace tb {

namespace {

constexpr int64_t MASK48 = (int64_t(1) << 48) - 1;
constexpr uint64_t LOW27 = (1ull << 27) - 1;
constexpr uint32_t TIME_SECONDS = 0x24;
constexpr uint32_t TIME_CONTROL = 0x27;

// the specification's figures
constexpr int64_t LOCK_DELAY = 256;        // ticks from the PPS edge to the first-lock step
constexpr Time REFERENCE_TIMEOUT = 1 * US;  // 10 MHz without an edge
constexpr double PPS_TIMEOUT = 1.1;        // seconds without a PPS edge
constexpr Time EVENT_WAIT = 4 * US;         // from a time event's cause to its raise

// A message record takes the status that the core has when the record stage converts its stamp, about four
// slots after the merge pops the message, and the core takes the time base's status a status word after it
// changes. A message popped this close to a change of holdover may show either state.
constexpr Time STATUS_BAND = 1 * US;
// without its pop, the longest wait from a start delimiter to the record stage (the tap FIFOs' 328 us)
constexpr Time MESSAGE_WAIT = 330 * US;
// the oldest raise that a record written after first lock can carry, far beyond the longest run of record slots
constexpr int64_t RAISE_AGE = 125000;

// a PPS edge this close to a boundary of the reference's rules cannot be predicted
constexpr Time UNDECIDED = 100 * NS;
constexpr Time CONVERTING = 64 * NS;       // a write this recent is certainly still being converted
constexpr Time CONVERTED = 1 * US;         // and one this old certainly is not

// The time base sees the edge in cycle P + 3, which starts 16 to 24 ns after a pad edge in cycle P, or 0 to
// 40 ns after it once the synchronizer phase moves it by up to 2 ticks either way. The probe reports a write
// at the start of the cycle that decides it, and the write wins unless that cycle comes after the one in
// which the edge is seen, so a write arriving up to 40 ns after the edge can go either way.
constexpr Time EDGE_SEEN = 40 * NS;

int64_t wrap48(int64_t value) {
  value &= MASK48;
  return value >= (int64_t(1) << 47) ? value - (int64_t(1) << 48) : value;
}

std::string text(const char* format, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* format, ...) {
  char buffer[512];
  va_list args;
  va_start(args, format);
  vsnprintf(buffer, sizeof buffer, format, args);
  va_end(args);
  return buffer;
}

double us(Time time) { return double(time) / US; }

}  // namespace

bool fault(const char* name) {
  const char* value = getenv("TB_FAULT");
  return value && !strcmp(value, name);
}

Observations& observations() {
  static Observations instance;
  return instance;
}

// case file commands

bool timing_command(const std::string& word) {
  return word == "second" || word == "pps" || word == "reference" || word == "timed" || word == "time" ||
         word == "merge" || word == "placement" || word == "tap";
}

bool parse_timing_line(const std::vector<std::string>& words, TimingPlan* plan, std::string* error) {
  auto time_word = [&](size_t index, Time* value) {
    if (index >= words.size() || !parse_time(words[index], value)) {
      *error = "bad or missing time";
      return false;
    }
    return true;
  };
  auto is = [&](size_t index, const char* word) { return index < words.size() && words[index] == word; };
  const std::string& command = words[0];

  if (command == "second" && words.size() == 2) return time_word(1, &plan->second);

  // pps from T | pps after seconds write T | pps gap from T to T
  if (command == "pps" && is(1, "from") && words.size() == 3) return time_word(2, &plan->pps_first);
  if (command == "pps" && is(1, "after") && is(2, "seconds") && is(3, "write") && words.size() == 5)
    return time_word(4, &plan->pps_after_write);
  if ((command == "pps" || command == "reference") && is(1, "gap") && is(2, "from") && is(4, "to") &&
      words.size() == 6) {
    TimeGap gap;
    if (!time_word(3, &gap.from) || !time_word(5, &gap.to)) return false;
    if (gap.to <= gap.from) {
      *error = "empty gap";
      return false;
    }
    (command == "pps" ? plan->pps_gaps : plan->reference_gaps).push_back(gap);
    return true;
  }

  // timed write REG VALUE pps N after T [status S]
  if (command == "timed" && is(1, "write") && words.size() >= 8 && is(4, "pps") && is(6, "after")) {
    PlacedWrite write;
    bool ok = false;
    write.address = register_address(words[2], &ok);
    char* end = nullptr;
    write.data = uint32_t(strtoul(words[3].c_str(), &end, 0));
    long edge = strtol(words[5].c_str(), nullptr, 0);
    if (!ok || *end || edge < 1) {
      *error = "bad timed write";
      return false;
    }
    write.edge = int(edge - 1);
    if (!time_word(7, &write.after)) return false;
    write.expect_status = oga::status::WRITE_DONE;
    if (words.size() == 10 && is(8, "status")) {
      write.expect_status = int(strtol(words[9].c_str(), nullptr, 0));
    } else if (words.size() != 8) {
      *error = "bad timed write";
      return false;
    }
    plan->placed_writes.push_back(write);
    return true;
  }

  // time check at T
  if (command == "time" && is(1, "check") && is(2, "at") && words.size() == 4) {
    TimeRead read;
    if (!time_word(3, &read.time)) return false;
    plan->time_reads.push_back(read);
    return true;
  }

  if (command == "merge" && is(1, "bound") && words.size() == 3) return time_word(2, &plan->merge_bound);
  if (command == "placement" && is(1, "free") && words.size() == 2) {
    plan->free_placement = true;
    return true;
  }
  if (command == "tap" && is(1, "rates") && words.size() == 2) {
    plan->tap_rates = true;
    return true;
  }
  *error = "bad " + command + " line";
  return false;
}

// stimulus

void TimeInputs::init(const TimingPlan* plan, Time end) {
  plan_ = plan;
  end_ = end;
  placed_.assign(plan->placed_writes.size(), false);
  read_done_.assign(plan->time_reads.size(), false);
  if (plan->pps_first >= 0) start_edges(plan->pps_first);
  schedule();
}

void TimeInputs::start_edges(Time first) {
  started_ = true;
  if (plan_->second <= 0) return;
  for (Time edge = first; edge < end_; edge += plan_->second) {
    bool gap = false;
    for (const TimeGap& window : plan_->pps_gaps)
      if (edge >= window.from && edge < window.to) gap = true;
    if (!gap) rises_.push_back(edge);
  }
}

void TimeInputs::schedule() {
  next_change_ = std::min(fall_, next_rise_ < rises_.size() ? rises_[next_rise_] : NEVER);
  next_read_ = NEVER;
  for (size_t i = 0; i < plan_->time_reads.size(); ++i)
    if (!read_done_[i]) next_read_ = std::min(next_read_, plan_->time_reads[i].time);
  next_change_ = std::min(next_change_, next_read_);
}

void TimeInputs::advance(Time now) {
  if (next_rise_ < rises_.size() && rises_[next_rise_] <= now) {
    level_ = true;
    fall_ = now + plan_->second / 10;
    observations().pps_edges.push_back(now);
    ++next_rise_;
  } else if (fall_ <= now) {
    level_ = false;
    fall_ = NEVER;
  }
  schedule();
}

bool TimeInputs::reference_held(Time now) const {
  for (const TimeGap& gap : plan_->reference_gaps)
    if (now >= gap.from && now < gap.to) return true;
  return false;
}

void TimeInputs::reference_toggled(Time now, bool level) {
  bool held = reference_held(now);
  auto& held_list = observations().reference_held;
  if (held && !in_gap_) {
    in_gap_ = true;
    held_list.push_back({last_reference_rise_, NEVER});
  }
  if (!held && level && in_gap_) {
    in_gap_ = false;
    held_list.back().second = now;
  }
  if (level) last_reference_rise_ = now;
}

void TimeInputs::poll(Time now, const std::deque<Transaction>& log, std::vector<Transaction>* submit) {
  // time register accesses seen at the time base
  const auto& accesses = observations().time_accesses;
  if (accesses_seen_ == accesses.size() && next_read_ > now) return;
  for (; accesses_seen_ < accesses.size(); ++accesses_seen_) {
    const Observations::TimeAccess& access = accesses[accesses_seen_];
    for (auto it = log.rbegin(); it != log.rend(); ++it) {
      if (it->started < 0 || it->started > access.time || it->ops.size() != 1 || it->ops[0].address != access.address)
        continue;
      write_latency_ = access.time - it->started;
      break;
    }
    if (access.write && access.address == TIME_SECONDS && !started_ && plan_->pps_after_write >= 0)
      start_edges(access.time + plan_->pps_after_write);
  }

  // timed writes, once the edge and the request latency are known
  for (size_t i = 0; i < plan_->placed_writes.size(); ++i) {
    const PlacedWrite& placed = plan_->placed_writes[i];
    if (placed_[i] || write_latency_ < 0 || size_t(placed.edge) >= rises_.size()) continue;
    placed_[i] = true;
    Transaction transaction;
    RegOp op;
    op.op = 2;
    op.address = placed.address;
    op.data = placed.data;
    op.expect_status = placed.expect_status;
    transaction.ops = {op};
    // The path from the export port to the time base has a fixed latency for a fixed phase of the request
    // against the management clock, so the frame is started seven cycles and a half before the start
    // delimiter that gives the wanted arrival.
    Time delimiter = rises_[size_t(placed.edge)] + placed.after - write_latency_;
    transaction.earliest = std::max(now, delimiter - 7 * TICK - 4 * NS);
    transaction.purpose = 0;
    transaction.label = text("timed write, pps %d after %.3f us", placed.edge + 1, us(placed.after));
    submit->push_back(transaction);
  }

  // time register reads
  for (size_t i = 0; i < plan_->time_reads.size(); ++i) {
    const TimeRead& read = plan_->time_reads[i];
    if (read_done_[i] || read.time > now) continue;
    read_done_[i] = true;
    Transaction transaction;
    for (uint32_t address : {oga::reg::STATUS, oga::reg::TIME_LOW, oga::reg::TIME_HIGH, oga::reg::RAW_LOW,
                             oga::reg::RAW_HIGH, TIME_SECONDS, 0x25u, 0x26u}) {
      RegOp op;
      op.address = address;
      op.expect_status = oga::status::READ_DONE;
      transaction.ops.push_back(op);
    }
    transaction.earliest = read.time;
    transaction.label = text("time check at %.3f us", us(read.time));
    submit->push_back(transaction);
  }
  schedule();
}

// reference

int64_t TimeCheck::raw_at(Time time) const { return int64_t(std::floor(double(time) / period_)) + offset_; }

int64_t TimeCheck::time_of(int64_t raw) const {
  if (!locked_ || raw < lock_raw_) return raw;
  return (raw + step_) & MASK48;
}

int64_t TimeCheck::event_time(int64_t raw, bool written_locked) const {
  if (!written_locked || !active_ || !locked_) return raw & MASK48;
  return raw < lock_raw_ ? (raw + step_) & MASK48 : time_of(raw);
}

Time TimeCheck::step_time() const { return locked_ ? lock_edge_ + Time(LOCK_DELAY * period_) : NEVER; }

// An event record written after first lock carries its raw count plus the step even when it was raised before
// the step, so either reading can hold for a raise up to RAISE_AGE before the step.
int64_t TimeCheck::raw_of_event(uint64_t time, int64_t raw_seen) const {
  int64_t before = int64_t(time & uint64_t(MASK48));
  int64_t after = (int64_t(time) - step_) & MASK48;
  bool before_ok = !locked_ || before < lock_raw_ + 4;
  bool after_ok = locked_ && after >= lock_raw_ - RAISE_AGE && after <= raw_seen + 4;
  if (before_ok && after_ok) {
    int64_t age_before = raw_seen - before, age_after = raw_seen - after;
    if (age_before < -4) return after;
    if (age_after < -4) return before;
    return age_before <= age_after ? before : after;
  }
  return after_ok ? after : before;
}

uint32_t TimeCheck::raw_low_of(uint32_t time_low, Time when) const {
  if (!locked_ || raw_at(when) < lock_raw_) return time_low;
  return time_low - uint32_t(step_);
}

int TimeCheck::status_at(Time time) const {
  if (!locked_ || time < lock_edge_ + Time(LOCK_DELAY * period_)) return oga::TS_UNLOCKED;
  for (const Hold& hold : holds_)
    if (time >= hold.enter && time < hold.exit) return oga::TS_HOLDOVER;
  return oga::TS_LOCKED;
}

void TimeCheck::build(SimResult& result, double period, int64_t offset) {
  result_ = &result;
  period_ = period;
  offset_ = offset;
  const Scenario& scenario = *result.scenario;
  const TimingPlan& plan = scenario.timing;
  const Observations& seen = observations();
  free_placement_ = plan.free_placement;
  active_ = plan.second > 0 || !seen.pps_edges.empty() || !plan.reference_gaps.empty();
  if (!active_) return;

  second_ticks_ = seen.pps_cycles;
  Time built = Time(double(seen.pps_cycles) * period);
  if (plan.second <= 0) {
    error("the case drives the time references but does not state the second it is written for");
    return;
  }
  if (std::llabs(built - plan.second) > 1 * NS || seen.reference_edges * 100 * NS != built) {
    error(text("the case is written for a second of %.3f us, the harness is built with PPS_CYCLES = %lld and "
               "REF_EDGES = %lld (%.3f us)", us(plan.second), (long long)seen.pps_cycles,
               (long long)seen.reference_edges, us(built)));
    active_ = false;
    return;
  }
  info(text("time base: second of %lld ticks, %zu PPS edges, %zu 10 MHz gaps", (long long)second_ticks_,
            seen.pps_edges.size(), seen.reference_held.size()));

  // writes the time base took, and whether the case changes the discipline
  struct Written {
    Time arrival;
    uint32_t value;
  };
  std::vector<Written> accepted;
  for (const Transaction& t : result.client->log) {
    for (size_t i = 0; i < t.ops.size() && i < t.status.size(); ++i) {
      if (t.ops[i].op != 2) continue;
      if (t.ops[i].address != TIME_SECONDS || t.status[i] != oga::status::WRITE_DONE) continue;
      Time arrival = -1;
      for (const auto& access : seen.time_accesses)
        if (access.write && access.address == TIME_SECONDS && access.data == t.ops[i].data && access.time >= t.started &&
            access.time <= t.answered)
          arrival = access.time;
      if (arrival < 0) {
        error(text("TIME_SECONDS write of %s was answered but never seen at the time base", t.label.c_str()));
        continue;
      }
      accepted.push_back({arrival, t.ops[i].data});
    }
  }

  // first lock: the first edge with the 10 MHz present and no TIME_SECONDS write being converted
  auto reference_missing = [&](Time edge, bool* undecided) {
    for (const auto& held : seen.reference_held) {
      Time from = held.first + REFERENCE_TIMEOUT, to = held.second;
      if (std::llabs(edge - from) < UNDECIDED || (to < NEVER && std::llabs(edge - to) < UNDECIDED)) *undecided = true;
      if (edge >= from && edge < to) return true;
    }
    return false;
  };
  size_t lock_index = seen.pps_edges.size();
  bool skip_one = fault("lock-edge");
  for (size_t e = 0; e < seen.pps_edges.size(); ++e) {
    Time edge = seen.pps_edges[e];
    bool undecided = false;
    bool missing = reference_missing(edge, &undecided);
    bool converting = false;
    for (const Written& written : accepted) {
      Time since = edge - written.arrival;
      if (since >= 0 && since <= CONVERTING) converting = true;
      if (since > CONVERTING && since < CONVERTED) undecided = true;
      if (since < 0 && since >= -EDGE_SEEN) undecided = true;
    }
    if (edge < 20 * US) undecided = true;
    if (undecided) {
      error(text("PPS edge at %.3f us is too close to a reference loss, a TIME_SECONDS write or the reset to "
                 "predict whether it locks", us(edge)));
      return;
    }
    info(text("PPS edge at %.3f us: 10 MHz %s, %s", us(edge), missing ? "missing" : "present",
              converting ? "a TIME_SECONDS write is being converted" : "no write being converted"));
    if (missing || converting) continue;
    if (skip_one) {
      skip_one = false;
      continue;
    }
    lock_index = e;
    break;
  }
  if (lock_index == seen.pps_edges.size()) {
    info("time base: no PPS edge locks it");
    return;
  }
  locked_ = true;
  lock_edge_ = seen.pps_edges[lock_index];
  for (const Written& written : accepted)
    if (written.arrival < lock_edge_) lock_seconds_ = written.value;
  int64_t edge_raw = raw_at(lock_edge_);
  lock_raw_ = edge_raw + LOCK_DELAY;
  step_ = wrap48(int64_t(lock_seconds_) * second_ticks_ - edge_raw);
  if (fault("lock-step")) step_ += 3;
  info(text("time base: first lock at the PPS edge at %.3f us (R %lld), TIME_SECONDS %u, step %lld ticks from R %lld",
            us(lock_edge_), (long long)edge_raw, lock_seconds_, (long long)step_, (long long)lock_raw_));

  // holdover after a loss of the 10 MHz, ended by the second PPS edge with both references present
  const std::vector<Time>& edges = seen.pps_edges;
  auto exit_after = [&](Time present, size_t from_edge) -> Time {
    size_t e = from_edge;
    while (e < edges.size() && edges[e] < present + UNDECIDED) ++e;
    return e + 1 < edges.size() ? edges[e + 1] : NEVER;
  };
  for (const auto& held : seen.reference_held) {
    Time enter = held.first + REFERENCE_TIMEOUT;
    if (enter < lock_edge_ + Time(LOCK_DELAY * period)) continue;
    if (fault("holdover-late")) enter += 20 * US;
    Time exit = held.second < NEVER ? exit_after(held.second, 0) : NEVER;
    holds_.push_back({enter, exit, 1, "10 MHz lost"});
  }

  // holdover after 1.1 s without a PPS edge, ended by the edge after the first one to return
  Time pps_limit = Time(PPS_TIMEOUT * double(plan.second));
  for (size_t e = lock_index; e < edges.size(); ++e) {
    Time next = e + 1 < edges.size() ? edges[e + 1] : scenario.duration;
    Time silent = next - edges[e];
    if (e + 1 == edges.size() && edges[e] + pps_limit >= scenario.duration) continue;
    if (std::llabs(silent - pps_limit) < 1 * US) {
      error(text("PPS gap of %.3f us is too close to the timeout to predict", us(silent)));
      continue;
    }
    if (silent < pps_limit) continue;
    Time enter = edges[e] + pps_limit;
    if (enter > scenario.duration - 100 * US) {
      error(text("holdover at %.3f us, too close to the end of the case for its event to be seen", us(enter)));
      continue;
    }
    if (fault("holdover-late")) enter += 20 * US;
    Time exit = e + 2 < edges.size() ? edges[e + 2] : NEVER;
    holds_.push_back({enter, exit, 2, "PPS lost"});
  }
  // Holdover forced through TIME_CONTROL (bit 1 set or bit 0 clear). It starts at the first such write
  // after lock and ends at the second PPS edge after the last write that lifts it, as long as none
  // forces it again in between, because a forcing write clears the qualification of the interval.
  struct Control {
    Time arrival;
    bool forced;
  };
  std::vector<Control> controls;
  for (const auto& access : seen.time_accesses)
    if (access.write && access.address == TIME_CONTROL) controls.push_back({access.time, (access.data & 3) != 1});
  Time step_time = lock_edge_ + Time(LOCK_DELAY * period);
  bool forced = false, hold = false, qualify = false;
  Time enter = 0;
  size_t edge = 0, forcing = 0;
  for (const Control& control : controls) {
    if (control.arrival < step_time) {
      error(text("TIME_CONTROL write at %.3f us before the first-lock step, which the reference does not model",
                 us(control.arrival)));
      return;
    }
    for (Time pps : edges)
      if (std::llabs(pps - control.arrival) < UNDECIDED) {
        error(text("TIME_CONTROL write at %.3f us is too close to the PPS edge at %.3f us to predict",
                   us(control.arrival), us(pps)));
        return;
      }
  }
  for (size_t c = 0; c <= controls.size(); ++c) {
    Time until = c < controls.size() ? controls[c].arrival : NEVER;
    for (; edge < edges.size() && edges[edge] < until; ++edge) {
      if (edges[edge] <= step_time || !hold || forced) continue;
      if (qualify) {
        holds_.push_back({enter, edges[edge], 0, "holdover forced"});
        hold = qualify = false;
      } else {
        qualify = true;
      }
    }
    if (c == controls.size()) break;
    forced = controls[c].forced;
    if (!forced) continue;
    ++forcing;
    qualify = false;
    if (!hold) {
      hold = true;
      enter = controls[c].arrival + (fault("holdover-forced") ? 20 * US : 0);
    }
  }
  if (hold) holds_.push_back({enter, NEVER, 0, "holdover forced"});
  if (!controls.empty())
    info(text("time base: %zu TIME_CONTROL writes reached it, %zu of them forcing holdover", controls.size(), forcing));

  std::sort(holds_.begin(), holds_.end(), [](const Hold& a, const Hold& b) { return a.enter < b.enter; });
  for (size_t h = 1; h < holds_.size(); ++h)
    if (holds_[h].enter < holds_[h - 1].exit) error("two holdovers overlap, which the reference does not model");
  for (const Hold& hold : holds_)
    info(text("time base: holdover (%s) from %.3f us to %.3f us", hold.why.c_str(), us(hold.enter),
              hold.exit < NEVER ? us(hold.exit) : -1.0));
  match_status_changes();
}

// Each start and end of a holdover that the reference places must be seen as a change of the time base's
// status within the window of its event, and the status must change nowhere else after first lock. The
// change gives the raise of the HOLDOVER_ENTER or HOLDOVER_EXIT, and the raw count in its cycle.
void TimeCheck::match_status_changes() {
  const Observations& seen = observations();
  enters_.assign(holds_.size(), {-1, 0, -1});
  exits_.assign(holds_.size(), {-1, 0, -1});
  if (!seen.raises_probed) {
    info("time base: its status is not probed in this build, so the times of its events are not compared");
    return;
  }
  Time step_time = lock_edge_ + Time(LOCK_DELAY * period_);
  bool lock_seen = false;
  for (const auto& change : seen.status_changes) {
    if (change.status == oga::TS_UNLOCKED) continue;
    if (!lock_seen && change.status == oga::TS_LOCKED) {
      lock_seen = true;
      int64_t want = lock_raw_ + (fault("lock-change") ? 3 : 0);
      if (std::llabs(change.raw - want) > 2)
        error(text("the time base locked at %.3f us with R %lld, the first-lock step takes effect at R %lld",
                   us(change.time), (long long)change.raw, (long long)want));
      continue;
    }
    changes_.push_back({change.time, change.status, change.raw});
  }
  if (!lock_seen) error(text("the time base's status never showed the first lock at %.3f us", us(step_time)));

  std::vector<bool> used(changes_.size(), false);
  auto find = [&](Time at, int status, Change* found) {
    for (size_t c = 0; c < changes_.size(); ++c)
      if (!used[c] && changes_[c].status == status && changes_[c].time >= at && changes_[c].time <= at + EVENT_WAIT) {
        used[c] = true;
        *found = changes_[c];
        return true;
      }
    return false;
  };
  for (size_t h = 0; h < holds_.size(); ++h) {
    if (!find(holds_[h].enter, oga::TS_HOLDOVER, &enters_[h]))
      error(text("the time base's status did not change to holdover (%s) from %.3f us to %.3f us", holds_[h].why.c_str(),
                 us(holds_[h].enter), us(holds_[h].enter + EVENT_WAIT)));
    if (holds_[h].exit < NEVER && !find(holds_[h].exit, oga::TS_LOCKED, &exits_[h]))
      error(text("the time base's status did not leave holdover from %.3f us to %.3f us", us(holds_[h].exit),
                 us(holds_[h].exit + EVENT_WAIT)));
  }
  for (size_t c = 0; c < changes_.size(); ++c)
    if (!used[c])
      error(text("the time base's status changed to %d at %.3f us, where the reference has no change", changes_[c].status,
                 us(changes_[c].time)));
  for (size_t h = 0; h < holds_.size(); ++h)
    info(text("time base: holdover %s at %.3f us (R %lld), %s at %.3f us (R %lld) as its status shows",
              holds_[h].why.c_str(), us(enters_[h].time), (long long)enters_[h].raw, "ended", us(exits_[h].time),
              (long long)exits_[h].raw));
}

// the holdover state of the core's conversion, from the probed changes when there are any
int TimeCheck::holdover_at(Time time) const {
  const Observations& seen = observations();
  if (fault("holdover-status")) return oga::TS_LOCKED;
  if (seen.raises_probed) {
    int state = oga::TS_LOCKED;
    for (const Change& change : changes_)
      if (change.time <= time) state = change.status;
    return state;
  }
  for (const Hold& hold : holds_)
    if (time >= hold.enter && time < hold.exit) return oga::TS_HOLDOVER;
  return oga::TS_LOCKED;
}

std::vector<TimeCheck::Event> TimeCheck::expected_events() const {
  std::vector<Event> events;
  if (!active_ || !locked_) return events;
  Time step_time = lock_edge_ + Time(LOCK_DELAY * period_);
  events.push_back({oga::E_TIME_LOCKED, step_time, step_time + EVENT_WAIT, uint64_t(step_), false, "first lock", lock_raw_});
  for (size_t h = 0; h < holds_.size(); ++h) {
    const Hold& hold = holds_[h];
    uint64_t cause = uint64_t(fault("holdover-cause") ? 3 - hold.cause : hold.cause);
    int64_t enter_raw = h < enters_.size() ? enters_[h].raw : -1;
    int64_t exit_raw = h < exits_.size() ? exits_[h].raw : -1;
    events.push_back({oga::E_HOLDOVER_ENTER, hold.enter, hold.enter + EVENT_WAIT, cause, true, hold.why, enter_raw});
    if (hold.exit < NEVER)
      events.push_back({oga::E_HOLDOVER_EXIT, hold.exit, hold.exit + EVENT_WAIT, 0, true, "references back", exit_raw});
  }
  return events;
}

bool TimeCheck::locked_argument_ok(uint64_t argument) const {
  int64_t difference = int64_t(argument) - step_;
  return difference >= -2 && difference <= 2;
}

void TimeCheck::adjust(oga::Record& want, const oga::Record& got, int64_t stamp, Time release, Time sfd) {
  if (!active_) return;
  bool order = want.type() == oga::R_ORDER;
  int status_msb = order ? 114 : 115, time_msb = order ? 58 : 64;
  struct Choice {
    int status;
    int64_t time;
  };
  std::vector<Choice> choices;
  Time early = release >= 0 ? release - STATUS_BAND : sfd - STATUS_BAND;
  Time late = release >= 0 ? release + STATUS_BAND : sfd + MESSAGE_WAIT;
  if (release < 0) ++unreleased_;
  int state = holdover_at(late);
  if (!locked_ || stamp < lock_raw_ - 3) {
    choices.push_back({oga::TS_UNLOCKED, stamp});
  } else if (stamp <= lock_raw_ + 3) {
    choices.push_back({oga::TS_UNLOCKED, stamp});
    choices.push_back({state, stamp + step_});
  } else {
    choices.push_back({state, stamp + step_});
    if (holdover_at(early) != state)
      choices.push_back({state == oga::TS_LOCKED ? oga::TS_HOLDOVER : oga::TS_LOCKED, stamp + step_});
  }
  Choice chosen = choices[0];
  int got_status = int(got.field(status_msb, status_msb - 1));
  for (const Choice& choice : choices)
    if (choice.status == got_status) chosen = choice;
  if (chosen.status != choices[0].status) ++either_side_;
  if (chosen.status >= 0 && chosen.status < 3) ++status_counts_[chosen.status];
  want.set(status_msb, status_msb - 1, uint64_t(chosen.status));
  want.set(time_msb, time_msb - 26, uint64_t(chosen.time) & LOW27);
}

uint64_t TimeCheck::age_ticks(const Batch& batch, const oga::Record& record, uint64_t low, Time arrival) const {
  if (!active_ || !locked_) return (batch.time - low) & LOW27;
  int64_t header_raw = raw_of_event(batch.time, raw_at(batch.start));
  int type = record.type();
  int64_t raw;
  if (type == oga::R_ORDER || type == oga::R_EXCEPTION) {
    int status = int(type == oga::R_ORDER ? record.field(114, 113) : record.field(115, 114));
    raw = status == oga::TS_UNLOCKED ? int64_t(low) : int64_t((low - uint64_t(step_)) & LOW27);
  } else if (type == oga::R_EVENT) {
    raw = raw_of_event(record.field(111, 64), raw_at(arrival));
  } else {
    return (batch.time - low) & LOW27;
  }
  return uint64_t(header_raw - raw) & LOW27;
}

void TimeCheck::check_batch(size_t index, const Batch& batch) {
  if (!active_) {
    if (batch.time_status != oga::TS_UNLOCKED) error(text("batch %zu time status %d, the time base never locks", index, batch.time_status));
    return;
  }
  // the batch was closed at most 25 us before it went on the wire
  const Time before = 25 * US;
  std::vector<Time> points = {batch.start - before, batch.start};
  Time step_time = lock_edge_ + Time(LOCK_DELAY * period_);
  for (Time change : {step_time, step_time + 1}) points.push_back(change);
  for (const Hold& hold : holds_)
    for (Time change : {hold.enter, hold.enter + 1, hold.exit, hold.exit + 1}) points.push_back(change);
  bool allowed = false;
  for (Time point : points)
    if (point >= batch.start - before && point <= batch.start && status_at(point) == batch.time_status) allowed = true;
  if (!allowed)
    error(text("batch %zu on the wire at %.3f us has time status %d, the time base had %d", index, us(batch.start),
               batch.time_status, status_at(batch.start)));
  int64_t header_raw = raw_of_event(batch.time, raw_at(batch.start));
  int64_t age = raw_at(batch.start) - header_raw;
  if (age < -2 || age > int64_t(before / TICK))
    error(text("batch %zu header time %llu is %.3f us from the time base when the batch went on the wire at %.3f us",
               index, (unsigned long long)batch.time, double(age) * period_ / US, us(batch.start)));
}

// STATUS, T and R, TIME_SECONDS and the two errors, read together
void TimeCheck::check_reads(const std::deque<Transaction>& log) {
  if (!active_) return;
  const Observations& seen = observations();
  for (const Transaction& t : log) {
    if (t.label.compare(0, 10, "time check") != 0) continue;
    if (t.answered < 0 || t.status.size() != 8 || t.data.size() != 8) continue;
    std::string where = t.label;

    // status bits 1:0, unless the state changed while the request was on its way
    int before = status_at(t.started), after = status_at(t.answered);
    if (before == after) {
      uint32_t want = before == oga::TS_UNLOCKED ? 0u : before == oga::TS_LOCKED ? 1u : 3u;
      if ((t.data[0] & 3) != want) error(text("%s: STATUS bits 1:0 read %u, expected %u", where.c_str(), t.data[0] & 3, want));
    }

    // T and the R latched with it
    int64_t time = int64_t(t.data[2] & 0xFFFF) << 32 | t.data[1];
    int64_t raw = int64_t(t.data[4] & 0xFFFF) << 32 | t.data[3];
    if (raw < raw_at(t.started) - 2 || raw > raw_at(t.answered) + 2)
      error(text("%s: RAW %lld outside the time base between %lld and %lld", where.c_str(), (long long)raw,
                 (long long)raw_at(t.started), (long long)raw_at(t.answered)));
    int64_t want_time = time_of(raw);
    if (!(locked_ && std::llabs(raw - lock_raw_) <= 3) && time != want_time)
      error(text("%s: TIME %lld with RAW %lld, expected %lld (offset %lld)", where.c_str(), (long long)time,
                 (long long)raw, (long long)want_time, (long long)(want_time - raw)));
    else
      info(text("%s: TIME %lld, RAW %lld, offset %lld", where.c_str(), (long long)time, (long long)raw,
                (long long)wrap48(time - raw)));

    // the whole second that the next PPS marks
    bool near_edge = false;
    int passed = 0;
    for (Time edge : seen.pps_edges) {
      if (std::llabs(edge - t.started) < 2 * US || (edge > t.started && edge < t.answered + 2 * US)) near_edge = true;
      if (locked_ && edge >= lock_edge_ && edge < t.started) ++passed;
    }
    bool hold_before = false;
    for (const Hold& hold : holds_)
      if (hold.enter < t.started) hold_before = true;
    uint32_t want_seconds = 0;
    if (!locked_ || t.started < lock_edge_) {
      for (const Transaction& other : log)
        for (size_t i = 0; i < other.ops.size() && i < other.status.size(); ++i)
          if (other.ops[i].op == 2 && other.ops[i].address == TIME_SECONDS && other.status[i] == oga::status::WRITE_DONE &&
              other.answered < t.started)
            want_seconds = other.ops[i].data;
    } else {
      want_seconds = lock_seconds_ + uint32_t(passed);
    }
    if (!near_edge && !hold_before && t.data[5] != want_seconds)
      error(text("%s: TIME_SECONDS read %u, expected %u", where.c_str(), t.data[5], want_seconds));

    // exact references: no frequency error, and the phase within a tick of the PPS once locked
    if (t.data[6] != 0) error(text("%s: FREQUENCY_ERROR read %d, the references are exact", where.c_str(), int32_t(t.data[6])));
    int32_t phase = int32_t(t.data[7]);
    if (phase < -1 || phase > 1 || (!locked_ && phase != 0))
      error(text("%s: PHASE_ERROR read %d, expected within one tick of 0", where.c_str(), phase));
  }

  // every timed write must have reached the time base where it was placed
  const TimingPlan& plan = result_->scenario->timing;
  for (const PlacedWrite& placed : plan.placed_writes) {
    if (size_t(placed.edge) >= seen.pps_edges.size()) {
      error(text("timed write after PPS edge %d: that edge was never driven", placed.edge + 1));
      continue;
    }
    Time want = seen.pps_edges[size_t(placed.edge)] + placed.after + (fault("timed-place") ? 1 * US : 0);
    Time arrival = -1;
    for (const auto& access : seen.time_accesses)
      if (access.write && access.address == placed.address && access.data == placed.data &&
          (arrival < 0 || std::llabs(access.time - want) < std::llabs(arrival - want)))
        arrival = access.time;
    int answer = -1;
    for (const Transaction& t : log)
      if (t.label.compare(0, 11, "timed write") == 0 && t.ops.size() == 1 && t.ops[0].data == placed.data &&
          !t.status.empty())
        answer = t.status[0];
    if (arrival < 0 || std::llabs(arrival - want) > 400 * NS)
      error(text("timed write of %u to 0x%02x reached the time base at %.3f us, placed for %.3f us", placed.data,
                 placed.address, us(arrival), us(want)));
    else
      info(text("timed write of %u reached the time base %.3f us after PPS edge %d and answered 0x%02x (expected "
                "0x%02x)", placed.data, us(arrival - seen.pps_edges[size_t(placed.edge)]), placed.edge + 1, answer,
                placed.expect_status));
  }
}

bool TimeCheck::close_order_allowed(Time earlier_sfd, Time later_sfd) const {
  return free_placement_ && std::llabs(later_sfd - earlier_sfd) <= 6 * TICK;
}

void TimeCheck::report() {
  if (!active_) return;
  info(text("time status of message records: LOCKED %ld, UNLOCKED %ld, HOLDOVER %ld, %ld on the far side of a change",
            status_counts_[oga::TS_LOCKED], status_counts_[oga::TS_UNLOCKED], status_counts_[oga::TS_HOLDOVER],
            either_side_));
  if (unreleased_ > 0)
    info(text("%ld message records without a noted release, their holdover state taken within %.0f us of their start "
              "delimiter", unreleased_, us(MESSAGE_WAIT)));
}

}  // namespace tb
