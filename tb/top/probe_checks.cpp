// Probes of the merge, the liveness and the tap FIFOs, and the checks built on them
#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <map>

#include "Vtb_top__Dpi.h"
#include "timing_ref.h"

using tb::observations;

// calls from tb_probes.sv

void tb_probe_second(int cycles, int edges) {
  observations().pps_cycles = cycles;
  observations().reference_edges = edges;
}

void tb_probe_sessions(int sessions) { observations().sessions = sessions; }

void tb_probe_release(long long when, int tap, long long stamp) {
  observations().releases.push_back({tb::Time(when), tap, int64_t(stamp)});
}

void tb_probe_watermark(long long when, int mask, int valid) {
  observations().watermarks.push_back({tb::Time(when), mask, valid});
}

void tb_probe_fill(long long when, int tap, int fill) {
  if (tap >= 0 && tap < 8) observations().peaks[tap].push_back({tb::Time(when), fill});
}

void tb_probe_time_access(long long when, int write, int address, int data) {
  observations().time_accesses.push_back({tb::Time(when), write != 0, uint32_t(address), uint32_t(data)});
}

void tb_probe_raises_present(int present) { observations().raises_probed = present != 0; }

void tb_probe_raise(long long when, int source, int code, int unit, long long argument, long long raw) {
  observations().raises.push_back({tb::Time(when), source, code, unit, uint64_t(argument), int64_t(raw)});
}

void tb_probe_time_status(long long when, int status, long long raw) {
  observations().status_changes.push_back({tb::Time(when), status, int64_t(raw)});
}

void tb_probe_status_word(long long when) { observations().status_words.push_back(tb::Time(when)); }

void tb_probe_event_write(long long when, long long high, long long low) {
  observations().event_writes.push_back({tb::Time(when), uint64_t(high), uint64_t(low)});
}


namespace tb {

namespace {

// the specification's bound on a dead tap's release from the watermark
constexpr Time DOWN_BOUND = 2 * US;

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

Time link_loss_seen(const Scenario& scenario, int tap, Time from) {
  Time seen = from;
  for (const auto& stop : scenario.stops[tap])
    if (seen >= stop.first && seen < stop.second) seen = stop.second;
  for (const TxFrame& frame : scenario.frames) {
    if (frame.tap != tap || !frame.sent || frame.start_cycle < 0) continue;
    Time begin = scenario.clocks[tap].rise(frame.start_cycle);
    if (begin < seen && frame.end_time > seen) seen = frame.end_time;
  }
  return seen;
}

// Clock stops and link outages of one tap that follow each other within the hold time are one outage,
// because the tap is not readmitted in between.
std::vector<Outage> tap_outages(const Scenario& scenario) {
  std::vector<Outage> outages;
  for (int tap = 0; tap < 8; ++tap) {
    struct Part {
      Time from, to, seen;
      int cause, causes;
    };
    std::vector<Part> parts;
    for (const auto& stop : scenario.stops[tap]) parts.push_back({stop.first, stop.second, stop.first, 0x1, 0x9});
    for (const Window& link : scenario.links)
      if (link.tap == tap) parts.push_back({link.from, link.to, link_loss_seen(scenario, tap, link.from), 0x2, 0x6});
    std::sort(parts.begin(), parts.end(), [](const Part& a, const Part& b) { return a.from < b.from; });
    for (size_t i = 0; i < parts.size();) {
      Outage outage = {tap, parts[i].seen, parts[i].from, parts[i].to, parts[i].cause, parts[i].causes};
      size_t j = i + 1;
      for (; j < parts.size() && parts[j].from < outage.back + HOLD_H; ++j) {
        outage.back = std::max(outage.back, parts[j].to);
        outage.causes |= parts[j].causes;
        if (parts[j].seen < outage.loss) {
          outage.loss = parts[j].seen;
          outage.first_cause = parts[j].cause;
        }
      }
      outages.push_back(outage);
      i = j;
    }
  }
  std::sort(outages.begin(), outages.end(), [](const Outage& a, const Outage& b) { return a.loss < b.loss; });
  return outages;
}

void ProbeChecks::run(SimResult& result, double period, int64_t offset) {
  const Scenario& scenario = *result.scenario;
  const TimingPlan& plan = scenario.timing;
  const Observations& seen = observations();
  auto raw_at = [&](Time time) { return int64_t(std::floor(double(time) / period)) + offset; };

  // accepted frames of each tap, in stamp order
  struct Sent {
    int64_t raw;
    Time sfd;
  };
  std::vector<Sent> sent[8];
  for (const TxFrame& frame : scenario.frames) {
    if (!frame.sent || frame.tap < 0 || frame.cut || !frame.is_message) continue;
    oga::Message message;
    if (oga::classify_frame(frame.tap, frame.bytes, frame.receive_error_byte, &message) != oga::V_ACCEPTED) continue;
    sent[frame.tap].push_back({raw_at(frame.sfd_time), frame.sfd_time});
  }
  for (auto& list : sent)
    std::sort(list.begin(), list.end(), [](const Sent& a, const Sent& b) { return a.sfd < b.sfd; });

  // release from the watermark after each loss of clock or link
  std::vector<Outage> outages = tap_outages(scenario);
  Time bound = fault("watermark-bound") ? 500 * NS : DOWN_BOUND;
  if (!outages.empty() && seen.watermarks.empty())
    error("the watermark probe reported nothing, so no release after a loss can be measured");
  // A loss that starts while the core is held counts from the end of that core reset.
  std::vector<std::pair<Time, Time>> core_resets;
  Time core_from = -1;
  for (const ProbeEvent& probe : result.probes) {
    if (probe.domain != "core") continue;
    if (probe.asserted) core_from = probe.time;
    else if (core_from >= 0) core_resets.push_back({core_from, probe.time});
  }
  Time worst = -1;
  for (const Outage& outage : outages) {
    Time loss = outage.loss;
    for (const auto& reset : core_resets)
      if (loss >= reset.first && loss <= reset.second) loss = reset.second;
    int before = 0;
    Time fall = -1;
    bool queued = false;
    for (const Observations::Watermark& change : seen.watermarks) {
      if (change.time < outage.scheduled - 100 * NS) {
        before = change.mask;
      } else if (!((change.mask >> outage.tap) & 1)) {
        fall = change.time;
        queued = (change.valid >> outage.tap) & 1;
        break;
      }
    }
    bool was_in = (before >> outage.tap) & 1;
    const char* cause = outage.first_cause == 1 ? "clock stop" : "link loss";
    if (!was_in) {
      error(text("tap %d %s at %.3f us: the tap was not in the watermark when it began", outage.tap, cause,
                 us(outage.scheduled)));
      continue;
    }
    if (fall < 0) {
      error(text("tap %d %s at %.3f us: the tap never left the watermark", outage.tap, cause, us(outage.scheduled)));
      continue;
    }
    Time delay = fall - loss;
    info(text("tap %d %s at %.3f us, seen at the pins at %.3f us%s: left the watermark %.3f us after it (%.3f us after "
              "the outage began), its FIFO %s", outage.tap, cause, us(outage.scheduled), us(outage.loss),
              loss != outage.loss ? text(" inside a core reset that ended at %.3f us", us(loss)).c_str() : "", us(delay),
              us(fall - outage.scheduled), queued ? "still holding a message" : "empty"));
    if (delay < 0)
      error(text("tap %d left the watermark at %.3f us, before its %s was visible at %.3f us", outage.tap, us(fall),
                 cause, us(outage.loss)));
    if (delay > bound)
      error(text("tap %d left the watermark %.3f us after its %s, above the bound of %.3f us", outage.tap, us(delay),
                 cause, us(bound)));
    worst = std::max(worst, delay);
  }
  if (worst >= 0) info(text("worst time from a loss to the watermark release: %.3f us (bound %.3f us)", us(worst), us(bound)));

  if (plan.merge_bound <= 0 && !plan.tap_rates) return;
  if (seen.releases.empty()) error("the merge probe reported no release");

  // every release matched to its frame: delay through the merge and stamp order
  Time merge_bound = plan.merge_bound > 0 ? plan.merge_bound - (fault("merge-bound") ? 1 * US : 0) : NEVER;
  Time worst_delay = -1, worst_at = 0;
  int worst_tap = -1;
  std::vector<Time> worst_during(outages.size(), -1);
  std::vector<std::map<int, long>> released_during(outages.size());
  long released[8] = {}, unmatched = 0, over = 0, disordered = 0;
  Time first_release[8], last_release[8];
  std::fill(first_release, first_release + 8, NEVER);
  std::fill(last_release, last_release + 8, 0);
  const Observations::Release* previous = nullptr;
  for (const Observations::Release& release : seen.releases) {
    if (release.tap < 0 || release.tap > 7) continue;
    bool disorder = previous && (release.stamp < previous->stamp || (release.stamp == previous->stamp && release.tap < previous->tap));
    if (fault("merge-order")) disorder = previous && release.stamp > previous->stamp;
    if (disorder) {
      if (++disordered <= 10)
        error(text("merge released tap %d stamp %lld at %.3f us after tap %d stamp %lld", release.tap,
                   (long long)release.stamp, us(release.time), previous->tap, (long long)previous->stamp));
    }
    previous = &release;
    ++released[release.tap];
    first_release[release.tap] = std::min(first_release[release.tap], release.time);
    last_release[release.tap] = std::max(last_release[release.tap], release.time);
    const std::vector<Sent>& list = sent[release.tap];
    auto it = std::lower_bound(list.begin(), list.end(), release.stamp - 4,
                               [](const Sent& a, int64_t raw) { return a.raw < raw; });
    if (it == list.end() || it->raw > release.stamp + 4) {
      if (++unmatched <= 10)
        error(text("merge release of tap %d stamp %lld at %.3f us matches no frame that was sent", release.tap,
                   (long long)release.stamp, us(release.time)));
      continue;
    }
    Time delay = release.time - it->sfd;
    if (delay > worst_delay) {
      worst_delay = delay;
      worst_at = it->sfd;
      worst_tap = release.tap;
    }
    if (delay > merge_bound && ++over <= 10)
      error(text("tap %d message of %.3f us released %.3f us after its start delimiter, above the bound of %.3f us",
                 release.tap, us(it->sfd), us(delay), us(merge_bound)));
    for (size_t o = 0; o < outages.size(); ++o) {
      if (release.tap == outages[o].tap || it->sfd < outages[o].loss || it->sfd > outages[o].back) continue;
      worst_during[o] = std::max(worst_during[o], delay);
      ++released_during[o][release.tap];
    }
  }
  if (over > 10) error(text("%ld releases above the merge bound in all", over));
  if (unmatched > 10) error(text("%ld releases match no frame in all", unmatched));
  if (disordered > 10) error(text("%ld releases out of stamp order in all", disordered));
  info(text("merge: %zu releases, worst delay from start delimiter to release %.3f us (tap %d, %.3f us)%s",
            seen.releases.size(), us(worst_delay), worst_tap, us(worst_at),
            plan.merge_bound > 0 ? text(", bound %.3f us", us(merge_bound)).c_str() : ""));

  // the other taps keep flowing while a tap is out
  for (size_t o = 0; o < outages.size(); ++o) {
    std::string counts;
    for (int tap = 0; tap < 8; ++tap) {
      if (tap == outages[o].tap && !fault("flow")) continue;
      long offered = 0;
      for (const Sent& frame : sent[tap])
        if (frame.sfd >= outages[o].loss && frame.sfd <= outages[o].back) ++offered;
      counts += text(" %d:%ld", tap, released_during[o][tap]);
      if ((offered > 0 || fault("flow")) && released_during[o][tap] == 0)
        error(text("tap %d released nothing while tap %d was out (%.3f to %.3f us)", tap, outages[o].tap,
                   us(outages[o].loss), us(outages[o].back)));
    }
    info(text("while tap %d was out (%.3f to %.3f us): worst merge delay of the other taps %.3f us, releases%s",
              outages[o].tap, us(outages[o].loss), us(outages[o].back), us(worst_during[o]), counts.c_str()));
  }

  // FIFO fill peaks
  std::string peaks;
  for (int tap = 0; tap < 8; ++tap) {
    const auto& list = seen.peaks[tap];
    peaks += list.empty() ? text(" %d:0", tap) : text(" %d:%d at %.1f us", tap, list.back().fill, us(list.back().time));
  }
  info("tap FIFO peak fill (write side, of 512):" + peaks);

  if (!plan.tap_rates) return;

  // offered and delivered message rates of each tap
  double offered_total = 0, delivered_total = 0;
  for (int tap = 0; tap < 8; ++tap) {
    const std::vector<Sent>& list = sent[tap];
    double offered = list.size() > 1 ? double(list.size() - 1) / (double(list.back().sfd - list.front().sfd) / 1e12) : 0;
    double delivered = released[tap] > 1 ? double(released[tap] - 1) / (double(last_release[tap] - first_release[tap]) / 1e12) : 0;
    double line = 1e12 / (84.0 * TAP_PERIOD / (1.0 + scenario.tap_ppm[tap] * 1e-6));
    offered_total += offered;
    delivered_total += delivered;
    info(text("tap %d at %+.1f ppm: %zu messages offered at %.4f M/s (line rate %.4f M/s), %ld delivered at %.4f M/s",
              tap, scenario.tap_ppm[tap], list.size(), offered / 1e6, line / 1e6, released[tap], delivered / 1e6));
    long want = long(list.size()) + (fault("rates-count") ? 1 : 0);
    if (released[tap] != want)
      error(text("tap %d: %ld messages offered, %ld released by the merge", tap, want, released[tap]));
    if (offered < 0.999 * line)
      error(text("tap %d offered %.4f M/s, below its line rate of %.4f M/s", tap, offered / 1e6, line / 1e6));
  }
  // The delivered rate is that of the same messages taken between their releases, so it differs from the
  // offered rate only by the spread of the release times. The count is what is checked.
  info(text("all taps: %.4f M messages/s offered, %.4f M/s delivered", offered_total / 1e6, delivered_total / 1e6));
  double target = fault("rates-line") ? 12.0e6 : 11.905e6;
  if (offered_total < target)
    error(text("%.4f M messages/s offered, below %.3f M/s", offered_total / 1e6, target / 1e6));
}

}  // namespace tb

namespace tb {

// outage merging, the loss seen at the pins and the case file commands on known inputs
void timing_selftest(const std::function<void(bool, const char*)>& check) {
  printf("tap outages and time base commands\n");
  Scenario scenario;
  scenario.duration = 1 * MS;
  scenario.stops[1].push_back({300 * US, 330 * US});
  scenario.stops[3].push_back({300 * US, 330 * US});
  scenario.links.push_back({3, 300 * US, 340 * US});
  for (Time from : {400 * US, 410 * US, 425 * US}) scenario.links.push_back({5, from, from + 3 * US});
  scenario.links.push_back({6, 400 * US, 405 * US});
  scenario.links.push_back({6, 450 * US, 455 * US});
  TxFrame frame;
  frame.tap = 6;
  frame.sent = true;
  frame.start_cycle = 0;
  frame.end_time = 400 * US + 300 * NS;
  scenario.place();
  scenario.frames.push_back(frame);
  scenario.frames.back().start_cycle = scenario.clocks[6].cycle_at_or_after(399 * US);

  std::vector<Outage> outages = tap_outages(scenario);
  auto find = [&](int tap, Time loss) -> const Outage* {
    for (const Outage& outage : outages)
      if (outage.tap == tap && std::llabs(outage.loss - loss) < 10 * NS) return &outage;
    return nullptr;
  };
  const Outage* clock = find(1, 300 * US);
  check(clock && clock->first_cause == 1 && clock->causes == 0x9 && clock->back == 330 * US, "a clock stop is one outage");
  const Outage* together = find(3, 300 * US);
  check(together && together->first_cause == 1 && together->causes == 0xF && together->back == 340 * US,
        "link and clock lost together are one outage, shown first as the clock stop");
  const Outage* flap = find(5, 400 * US);
  check(flap && flap->back == 428 * US && !find(5, 410 * US) && !find(5, 425 * US),
        "a link that drops three times within the hold time is one outage");
  check(find(6, 400 * US + 300 * NS) && find(6, 450 * US), "link losses 45 us apart are two outages");
  check(link_loss_seen(scenario, 6, 400 * US) == 400 * US + 300 * NS, "a link loss shows after the frame in progress");

  TimingPlan plan;
  std::string what;
  check(parse_timing_line({"pps", "gap", "from", "5us", "to", "7us"}, &plan, &what) && plan.pps_gaps.size() == 1,
        "a PPS gap parses");
  check(!parse_timing_line({"pps", "gap", "from", "7us", "to", "5us"}, &plan, &what), "an empty PPS gap fails");
  check(parse_timing_line({"timed", "write", "TIME_SECONDS", "9", "pps", "2", "after", "-24ns", "status", "0xC2"}, &plan,
                          &what) &&
            plan.placed_writes.back().edge == 1 && plan.placed_writes.back().after == -24 * NS &&
            plan.placed_writes.back().expect_status == 0xC2,
        "a timed write parses");
  check(!parse_timing_line({"timed", "write", "NO_SUCH", "9", "pps", "2", "after", "1us"}, &plan, &what),
        "a timed write to an unknown register fails");
  check(!parse_timing_line({"second"}, &plan, &what), "a second without a length fails");
}

}  // namespace tb
