// Time base reference, PPS and 10 MHz stimulus, and the probe checks of the merge and tap FIFOs
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "comparator.h"

namespace tb {

// what the probes inside the top level saw
struct Observations {
  struct Release {
    Time time;
    int tap;
    int64_t stamp;
  };
  struct Watermark {
    Time time;
    int mask;
    int valid;
  };
  struct Fill {
    Time time;
    int fill;
  };
  struct TimeAccess {
    Time time;
    bool write;
    uint32_t address;
    uint32_t data;
  };
  // an event passed to the record stage: source 0 the liveness unit, 1 the bid engine, 2 the ask engine
  struct Raise {
    Time time;  // core clock edge that ends the cycle of the raise
    int source;
    int code;
    int unit;
    uint64_t argument;
    int64_t raw;  // R of the stamp domain as that edge samples it
  };
  struct StatusChange {
    Time time;  // stamp clock edge that ends the first cycle with the status
    int status;
    int64_t raw;  // R in that cycle
  };
  struct EventWrite {
    Time time;
    uint64_t high, low;
  };
  int64_t pps_cycles = 0;
  int64_t reference_edges = 0;
  int sessions = 0;  // SESSIONS of the design, from tb_top
  std::vector<Release> releases;
  std::vector<Watermark> watermarks;
  std::vector<Fill> peaks[8];
  std::vector<TimeAccess> time_accesses;
  std::vector<Time> pps_edges;  // rising edges driven on pps_in
  std::vector<std::pair<Time, Time>> reference_held;  // last rising edge before a gap, first one after it
  bool raises_probed = false;
  std::vector<Raise> raises;
  std::vector<StatusChange> status_changes;
  std::vector<Time> status_words;  // the first status word the core takes after each core reset
  std::vector<EventWrite> event_writes;
};

Observations& observations();

// PPS and 10 MHz inputs, and the timed writes placed against the PPS edges
class TimeInputs {
 public:
  void init(const TimingPlan* plan, Time end);
  Time next_time() const { return next_change_; }
  void advance(Time now);
  bool pps() const { return level_; }
  bool reference_held(Time now) const;
  void reference_toggled(Time now, bool level);
  void poll(Time now, const std::deque<Transaction>& log, std::vector<Transaction>* submit);

 private:
  void start_edges(Time first);
  void schedule();

  const TimingPlan* plan_ = nullptr;
  Time end_ = 0;
  std::vector<Time> rises_;
  size_t next_rise_ = 0;
  Time fall_ = NEVER;
  Time next_change_ = NEVER;
  Time next_read_ = NEVER;
  bool level_ = false;
  bool started_ = false;
  size_t accesses_seen_ = 0;
  Time write_latency_ = -1;
  std::vector<bool> placed_;
  std::vector<bool> read_done_;
  Time last_reference_rise_ = -1;
  bool in_gap_ = false;
};

// Reference for the time base from the PPS and 10 MHz the case drove, and the checks that use it
class TimeCheck {
 public:
  std::function<void(const std::string&)> error;
  std::function<void(const std::string&)> info;

  void build(SimResult& result, double period, int64_t offset);
  bool active() const { return active_; }

  // T of a raw count, and the raw count of an event time seen at a given raw count
  int64_t time_of(int64_t raw) const;
  int64_t raw_of_event(uint64_t time, int64_t raw_seen) const;
  uint32_t raw_low_of(uint32_t time_low, Time when) const;

  struct Event {
    int code;
    Time from, to;
    uint64_t argument;
    bool exact;
    std::string why;
    int64_t raw;  // raw count of the raise, -1 when it is not known
  };
  std::vector<Event> expected_events() const;
  bool locked_argument_ok(uint64_t argument) const;

  // T of an event raised at a raw count, written while the time base was locked or before first lock
  int64_t event_time(int64_t raw, bool written_locked) const;
  bool locked() const { return active_ && locked_; }
  int64_t lock_raw() const { return lock_raw_; }
  Time step_time() const;

  // expected time status and time field of a message record popped by the merge at release (or -1)
  void adjust(oga::Record& want, const oga::Record& got, int64_t stamp, Time release, Time sfd);
  uint64_t age_ticks(const Batch& batch, const oga::Record& record, uint64_t low, Time arrival) const;
  void check_batch(size_t index, const Batch& batch);
  void check_reads(const std::deque<Transaction>& log);
  bool close_order_allowed(Time earlier_sfd, Time later_sfd) const;
  void report();

 private:
  int status_at(Time time) const;
  int holdover_at(Time time) const;
  int64_t raw_at(Time time) const;
  void match_status_changes();

  SimResult* result_ = nullptr;
  bool active_ = false;
  bool free_placement_ = false;
  double period_ = 8000;
  int64_t offset_ = 0;
  int64_t second_ticks_ = 0;
  bool locked_ = false;
  Time lock_edge_ = -1;
  int64_t lock_raw_ = 0;
  int64_t step_ = 0;
  uint32_t lock_seconds_ = 0;
  struct Hold {
    Time enter, exit;
    int cause;
    std::string why;
  };
  std::vector<Hold> holds_;
  struct Change {
    Time time;
    int status;
    int64_t raw;
  };
  std::vector<Change> enters_, exits_;  // probed holdover changes of holds_, time -1 when none was seen
  std::vector<Change> changes_;  // every probed change after first lock
  long status_counts_[3] = {};
  long either_side_ = 0;
  long unreleased_ = 0;
};

// watermark release after a tap's loss, merge delay and the rate report
class ProbeChecks {
 public:
  std::function<void(const std::string&)> error;
  std::function<void(const std::string&)> info;

  void run(SimResult& result, double period, int64_t offset);
};

// the time at which the FPGA can first see a tap's loss of link or clock
Time link_loss_seen(const Scenario& scenario, int tap, Time from);

struct Outage {
  int tap;
  Time loss;       // first loss visible at the pins
  Time scheduled;  // start of the first outage as the case wrote it
  Time back;       // the last of the clock's return and the link's return
  int first_cause; // TAP_DOWN bit of the first loss
  int causes;      // every TAP_DOWN bit the outage can show
};
std::vector<Outage> tap_outages(const Scenario& scenario);

void timing_selftest(const std::function<void(bool, const char*)>& check);

// spoils one expectation at a time for the runs that show a check failing (TB_FAULT)
bool fault(const char* name);

}  // namespace tb
