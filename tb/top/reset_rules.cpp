// Board reset, clock stops after a frame and the core reset's cut-off rule
#include "reset_rules.h"
#include "timing_ref.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <map>

#include "Vtb_top__Dpi.h"
#include "svdpi.h"

namespace tb {

namespace {

bool failed(int line, const std::string& what, std::string* error) {
  *error = "line " + std::to_string(line) + ": " + what;
  return false;
}

// key value pairs from a position on
std::map<std::string, std::string> pairs_of(const std::vector<std::string>& words, size_t from) {
  std::map<std::string, std::string> pairs;
  for (size_t i = from; i + 1 < words.size(); i += 2) pairs[words[i]] = words[i + 1];
  return pairs;
}

// board reset from T to T
bool parse_board_reset(Scenario& scenario, const std::vector<std::string>& words, int line, std::string* error) {
  if (words.size() != 6 || words[1] != "reset") return failed(line, "expected 'board reset from T to T'", error);
  auto pairs = pairs_of(words, 2);
  Window window;
  if (!pairs.count("from") || !pairs.count("to") || !parse_time(pairs["from"], &window.from) ||
      !parse_time(pairs["to"], &window.to))
    return failed(line, "board reset needs 'from' and 'to' times", error);
  if (window.from < 5 * US || window.to <= window.from)
    return failed(line, "reset_n must go low after 5 us and come back later", error);
  for (const Window& other : scenario.board_resets)
    if (window.from < other.to && other.from < window.to) return failed(line, "board resets overlap", error);
  scenario.board_resets.push_back(window);
  return true;
}

// clockstop after LABEL edges K resume T, or resume +T after the stop
bool parse_clock_stop(Scenario& scenario, const std::vector<std::string>& words, int line, std::string* error) {
  if (words.size() != 7 || words[1] != "after")
    return failed(line, "expected 'clockstop after LABEL edges K resume T' or 'resume +T'", error);
  auto pairs = pairs_of(words, 3);
  FrameStop stop;
  stop.label = words[2];
  stop.line = line;
  char* end = nullptr;
  stop.edges = pairs.count("edges") ? int(strtol(pairs["edges"].c_str(), &end, 10)) : 0;
  if (!end || *end != 0 || stop.edges < 2 || stop.edges > 8)
    return failed(line, "edges must be a number from 2 to 8", error);
  if (!pairs.count("resume")) return failed(line, "missing 'resume'", error);
  std::string resume = pairs["resume"];
  stop.relative = !resume.empty() && resume[0] == '+';
  if (!parse_time(stop.relative ? resume.substr(1) : resume, &stop.resume)) return failed(line, "bad 'resume'", error);
  scenario.frame_stops.push_back(stop);
  return true;
}

// require phases K..., require edges E..., require held, require queued, require folded, require upper,
// report queue, queue window from T to T, queue limit N
bool parse_require(Scenario& scenario, const std::vector<std::string>& words, int line, std::string* error) {
  if (words[0] == "queue" && words.size() == 6 && words[1] == "window") {
    if (words[2] != "from" || words[4] != "to" || !parse_time(words[3], &scenario.queue_from) ||
        !parse_time(words[5], &scenario.queue_to) || scenario.queue_from < 0 || scenario.queue_to <= scenario.queue_from)
      return failed(line, "expected 'queue window from T to T'", error);
    return true;
  }
  if (words[0] == "queue" && words.size() == 3 && words[1] == "limit") {
    char* end = nullptr;
    scenario.queue_limit = int(strtol(words[2].c_str(), &end, 10));
    if (!end || *end != 0 || scenario.queue_limit < 0 || scenario.queue_limit > 64)
      return failed(line, "expected 'queue limit N' with N from 0 to 64", error);
    return true;
  }
  if (words[0] == "queue") return failed(line, "expected 'queue window from T to T' or 'queue limit N'", error);
  if (words[0] == "require" && words.size() == 3 && words[1] == "run") {
    char* end = nullptr;
    scenario.require_run = int(strtol(words[2].c_str(), &end, 10));
    if (!end || *end != 0 || scenario.require_run < 1) return failed(line, "expected 'require run N'", error);
    return true;
  }
  if (words[0] == "report") {
    if (words.size() != 2 || words[1] != "queue") return failed(line, "expected 'report queue'", error);
    scenario.report_queue = true;
    return true;
  }
  if (words.size() < 2) return failed(line, "expected 'require phases|edges|held|queued|folded|upper'", error);
  const std::string& what = words[1];
  if (what == "upper") {
    if (words.size() != 2) return failed(line, "'require upper' takes no arguments", error);
    scenario.require_upper = true;
    return true;
  }
  if (what == "held" || what == "queued" || what == "folded") {
    if (words.size() != 2) return failed(line, "'require " + what + "' takes no arguments", error);
    (what == "held" ? scenario.require_held : what == "queued" ? scenario.require_queued : scenario.require_folded) = true;
    return true;
  }
  if (what != "phases" && what != "edges") return failed(line, "unknown requirement " + what, error);
  if (words.size() < 3) return failed(line, "'require " + what + "' needs at least one value", error);
  for (size_t i = 2; i < words.size(); ++i) {
    char* end = nullptr;
    long value = strtol(words[i].c_str(), &end, 10);
    bool bad = !end || *end != 0 || value < 0 || (what == "phases" ? value > 5 : value > 40);
    if (bad) return failed(line, "bad value " + words[i] + " for 'require " + what + "'", error);
    (what == "phases" ? scenario.require_phases : scenario.require_edges).push_back(int(value));
  }
  return true;
}

}  // namespace

bool parse_reset_command(Scenario& scenario, const std::vector<std::string>& words, int line, bool* ok,
                         std::string* error) {
  if (words[0] == "board")
    *ok = parse_board_reset(scenario, words, line, error);
  else if (words[0] == "clockstop")
    *ok = parse_clock_stop(scenario, words, line, error);
  else if (words[0] == "require" || words[0] == "report" || words[0] == "queue")
    *ok = parse_require(scenario, words, line, error);
  else
    return false;
  return true;
}

// A frame's last byte has its low nibble sampled on the rising edge of its last cycle, and edges are counted
// after that one. The clock keeps the cycles whose falling edge comes before the stop, so a stop 1 ns after
// the falling edge of the K-th cycle after the last leaves exactly K rising edges after the sampling one.
// A stop moves the frames after it, so the stops are placed one at a time in time order, each from a
// placement with the earlier ones, and all of them are checked on the last placement.
bool apply_frame_stops(Scenario& scenario, std::string* error) {
  if (scenario.frame_stops.empty()) return true;
  std::vector<int> targets;
  for (const FrameStop& stop : scenario.frame_stops) {
    int found = -1, count = 0;
    for (size_t i = 0; i < scenario.frames.size(); ++i)
      if (scenario.frames[i].label == stop.label && !scenario.frames[i].dynamic) {
        found = int(i);
        ++count;
      }
    if (count != 1) return failed(stop.line, "label " + stop.label + " must name exactly one frame", error);
    // Stops on one tap need the tap back in the watermark in between: 20.5 us of hold after the clock returns.
    for (int other : targets)
      if (scenario.frames[size_t(other)].tap == scenario.frames[size_t(found)].tap &&
          std::llabs(scenario.frames[size_t(other)].desired - scenario.frames[size_t(found)].desired) < 40 * US)
        return failed(stop.line, "clock stops after frames of one tap must be 40 us apart", error);
    targets.push_back(found);
  }
  std::vector<size_t> order(targets.size());
  for (size_t k = 0; k < order.size(); ++k) order[k] = k;
  std::sort(order.begin(), order.end(), [&](size_t a, size_t b) {
    return scenario.frames[size_t(targets[a])].desired < scenario.frames[size_t(targets[b])].desired;
  });

  std::vector<std::pair<Time, Time>> original[8];
  for (int tap = 0; tap < 8; ++tap) original[tap] = scenario.stops[tap];
  std::vector<Time> stop_time(targets.size(), -1);
  auto stop_of = [&](size_t k, Time* at) {
    const TxFrame& frame = scenario.frames[size_t(targets[k])];
    if (frame.skipped || frame.start_cycle < 0)
      return failed(scenario.frame_stops[k].line, "frame " + frame.label + " could not be placed", error);
    int64_t last = frame.start_cycle + frame.preamble + int64_t(frame.bytes.size()) - 1;
    *at = scenario.clocks[frame.tap].fall(last + scenario.frame_stops[k].edges) + 1 * NS;
    return true;
  };
  auto resume_of = [&](size_t k) {
    return scenario.frame_stops[k].relative ? stop_time[k] + scenario.frame_stops[k].resume : scenario.frame_stops[k].resume;
  };
  auto place_with = [&](size_t placed) {
    for (int tap = 0; tap < 8; ++tap) scenario.stops[tap] = original[tap];
    for (size_t i = 0; i < placed; ++i) {
      size_t k = order[i];
      scenario.stops[scenario.frames[size_t(targets[k])].tap].push_back({stop_time[k], resume_of(k)});
    }
    for (int tap = 0; tap < 8; ++tap) std::sort(scenario.stops[tap].begin(), scenario.stops[tap].end());
    for (TxFrame& frame : scenario.frames) {
      if (frame.dynamic) continue;
      frame.start_cycle = -1;
      frame.sfd_time = -1;
      frame.end_time = -1;
      frame.skipped = false;
    }
    scenario.place();
  };

  for (size_t i = 0; i < order.size(); ++i) {
    size_t k = order[i];
    if (i > 0) place_with(i);
    if (!stop_of(k, &stop_time[k])) return false;
    // A clock that returns 1.01 us after its stop has always been declared stopped: the core sees its
    // last count change at most 27 ns after the stop and its next one at least 21 ns after it returns.
    if (scenario.frame_stops[k].relative ? scenario.frame_stops[k].resume < 1010 * NS
                                         : scenario.frame_stops[k].resume < stop_time[k] + 2 * US)
      return failed(scenario.frame_stops[k].line,
                    "the clock must stay stopped for at least 2 us, or 1.01 us with a resume after the stop", error);
  }
  place_with(order.size());
  for (size_t k = 0; k < targets.size(); ++k) {
    Time at;
    if (!stop_of(k, &at)) return false;
    if (at != stop_time[k])
      return failed(scenario.frame_stops[k].line,
                    "frame " + scenario.frame_stops[k].label + " moved when the later stops were placed", error);
    TxFrame& frame = scenario.frames[size_t(targets[k])];
    frame.stop_edges = scenario.frame_stops[k].edges;
    frame.stop_race = resume_of(k) < at + 2 * US;
    printf("  clock of tap %d stops at %.3f us, %d edges after the one sampling the last byte of %s\n", frame.tap,
           double(at) / US, frame.stop_edges, frame.label.c_str());
  }
  return true;
}

void ResetPin::init(const Scenario& scenario) {
  edges_.clear();
  for (const Window& window : scenario.board_resets) {
    edges_.push_back({window.from, false});
    edges_.push_back({window.to, true});
  }
  std::sort(edges_.begin(), edges_.end());
  next_ = 0;
}

void read_releases(SimResult& result) {
  svScope scope = svGetScopeFromName("TOP.tb_top");
  if (!scope) return;
  svSetScope(scope);
  int count = release_count();
  result.releases.clear();
  result.releases.reserve(size_t(count));
  for (int i = 0; i < count; ++i) {
    uint64_t key = uint64_t(release_at(i, 1));
    Release release;
    release.time = Time(release_at(i, 0));
    release.sequence = uint32_t(key);
    release.session = uint32_t(key >> 32) & 0xFFFF;
    release.type = int(key >> 48) & 7;
    release.tap = int(key >> 51) & 7;
    result.releases.push_back(release);
  }
  result.load_mode_changes.clear();
  for (int i = 0; i < load_mode_count(); ++i) {
    LoadModeChange change;
    change.time = Time(load_mode_at(i, 0));
    change.modes = int(load_mode_at(i, 1)) & 3;
    change.phase = int(load_mode_at(i, 1)) >> 4;
    result.load_mode_changes.push_back(change);
  }

  // one answer per register access on each bridge
  const char* bridges[2] = {"core", "stamp"};
  for (int bridge = 0; bridge < 2; ++bridge) {
    int accesses = register_answer_count(bridge, 0);
    int answers = register_answer_count(bridge, 1);
    int repeats = register_answer_count(bridge, 2);
    printf("  %s register bridge: %d accesses, %d unit answers, %d accesses answered more than once\n",
           bridges[bridge], accesses, answers, repeats);
    if (repeats > 0)
      result.harness_errors.push_back(std::string(bridges[bridge]) + " register bridge: " + std::to_string(repeats) +
                                      " accesses answered more than once by the units");
    if (answers > accesses)
      result.harness_errors.push_back(std::string(bridges[bridge]) + " register bridge: " + std::to_string(answers) +
                                      " unit answers for " + std::to_string(accesses) + " accesses");
  }
  result.core_period = double(core_period_fs()) / 1000.0;
  result.releases_recorded = count > 0 && result.core_period > 0;
  printf("  merge releases noted: %d, core clock period %.3f ps\n", count, result.core_period);
}

int core_type_code(uint8_t type) {
  switch (type) {
    case oga::NEW_LIMIT: return 0;
    case oga::NEW_IOC: return 1;
    case oga::ACCEPT: return 2;
    case oga::REJECT: return 3;
    case oga::FILL: return 4;
    case oga::CANCEL: return 5;
    case oga::DUPLICATE_REJECT: return 6;
  }
  return -1;
}

// The pop edge ends slot n - 1. Slot n + 2 ends 18 edges later, and k = 4 of slot n + 3 ends 23 edges later.
int cut_off_edges(bool gives_record) { return gives_record ? 23 : 18; }

// The window and state writes take effect on the edge that ends k = 4 of slot n + 1, 11 edges after the pop,
// and the histogram increment on the edge that ends slot n + 2, 18 edges after it.
int window_write_edges() { return fault("window-early") ? 10 : fault("window-late") ? 12 : 11; }
int histogram_write_edges() { return fault("histogram-late") ? 19 : 18; }

std::string core_loss_mismatch(const oga::Record& loss, long orders, long acknowledgements) {
  std::string why;
  auto differ = [&](const char* what, uint64_t got, long want) {
    if (got == uint64_t(want)) return;
    char text[96];
    snprintf(text, sizeof text, "%s%s %llu, expected %ld", why.empty() ? "" : ", ", what, (unsigned long long)got, want);
    why += text;
  };
  if (loss.type() != oga::R_LOSS) return "not a loss record";
  if (!(loss.field(123, 120) & 4)) why = "cause bit 2 clear";
  differ("order records lost", loss.field(119, 88), orders);
  differ("exception records lost", loss.field(87, 72), acknowledgements);
  differ("event records lost", loss.field(71, 56), 0);
  differ("summary and loss records lost", loss.field(55, 48), 0);
  return why;
}

}  // namespace tb
