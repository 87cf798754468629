// Peripheral model checks and SRAM bit flips
#include "peripherals.h"

#include <algorithm>
#include <cstdio>
#include <string>

#include "Vtb_top__Dpi.h"
#include "svdpi.h"

namespace tb {

namespace {

constexpr uint32_t REBOOT = 0x50;
constexpr uint32_t PHY_CONTROL = 0x62;
constexpr Time OSCILLATOR_PERIOD = 40 * NS;
constexpr uint32_t REBOOT_KEY = 0x5EB00700;
constexpr Time REBOOT_PULSE = 1 * US;
constexpr Time MGMT_PERIOD = 40 * NS;

struct Report {
  int errors = 0;

  void error(const std::string& text) {
    ++errors;
    printf("  ERROR %s\n", text.c_str());
  }
};

bool scope(const char* name, Report& report) {
  svScope found = svGetScopeFromName(name);
  if (!found) {
    report.error(std::string("model scope ") + name + " not found");
    return false;
  }
  svSetScope(found);
  return true;
}

// Every REBOOT write of the key pulses reboot_n low for 1 us while its request is carried out, and
// nothing else does.
void check_reboot(SimResult& result, Report& report) {
  if (!scope("TOP.tb_top", report)) return;
  int pulses = reboot_pulses();
  std::vector<const Transaction*> keyed;
  for (const Transaction& t : result.client->log)
    for (size_t i = 0; i < t.ops.size() && i < t.status.size(); ++i)
      if (t.ops[i].op == 2 && t.ops[i].address == REBOOT && t.ops[i].data == REBOOT_KEY &&
          t.status[i] == oga::status::WRITE_DONE)
        keyed.push_back(&t);
  for (int k = 0; k < pulses; ++k) {
    Time start = Time(reboot_pulse(k, 0)), end = Time(reboot_pulse(k, 1));
    printf("  reboot_n low from %.3f to %.3f us\n", double(start) / US, double(end) / US);
    if (size_t(k) >= keyed.size()) {
      report.error("reboot_n pulsed at " + std::to_string(double(start) / US) + " us without a REBOOT write of the key");
      continue;
    }
    const Transaction& t = *keyed[size_t(k)];
    if (start < t.started || start > t.answered)
      report.error("reboot_n pulse at " + std::to_string(double(start) / US) + " us lies outside its request, sent " +
                   std::to_string(double(t.started) / US) + " us and answered " + std::to_string(double(t.answered) / US) +
                   " us");
    if (end - start < REBOOT_PULSE - MGMT_PERIOD || end - start > REBOOT_PULSE + MGMT_PERIOD)
      report.error("reboot_n pulse " + std::to_string(double(end - start) / NS) + " ns long, not 1 us");
  }
  if (size_t(pulses) < keyed.size())
    report.error(std::to_string(keyed.size()) + " REBOOT writes of the key but " + std::to_string(pulses) +
                 " pulses of reboot_n");
}

void check_flash(Report& report) {
  if (!scope("TOP.tb_top.flash", report)) return;
  int commands = flash_counts(0);
  printf("  flash model: %d commands, %d programs, %d erases\n", commands, flash_counts(1), flash_counts(2));
  if (flash_errors()) report.error("flash model reported " + std::to_string(flash_errors()) + " errors");
  if (flash_forbidden())
    report.error(std::to_string(flash_forbidden()) +
                 " commands that the programmer must refuse reached the flash (golden image, chip erase, status "
                 "register write or 4-byte address)");
}

void check_mdio(Report& report) {
  const char* names[2] = {"TOP.tb_top.mdio_left", "TOP.tb_top.mdio_right"};
  for (const char* name : names) {
    if (!scope(name, report)) continue;
    printf("  %s: %d frames\n", name, mdio_frames());
    if (mdio_errors()) report.error(std::string(name) + " reported " + std::to_string(mdio_errors()) + " errors");
  }
}

// Every low pulse of phy_reset_n comes from a device reset or a PHY_CONTROL write. A device reset pulls
// every bit low on the next oscillator edge and releases it PHY_RESET_CYCLES oscillator cycles after the
// device reset falls, a PHY_CONTROL write pulls its bits low for exactly that long once its answer has left,
// and the MDIO hold-off ends PHY_WAIT_CYCLES after the last release. The figures are those the harness
// was built with.
void check_phy_reset(SimResult& result, Report& report) {
  if (!scope("TOP.tb_top", report)) return;
  const int64_t reset_cycles = phy_reset_figure(0, 0, 5), wait_cycles = phy_reset_figure(0, 0, 6);
  const Time stretch = reset_cycles * OSCILLATOR_PERIOD, wait = wait_cycles * OSCILLATOR_PERIOD;
  printf("  PHY reset built with %lld oscillator cycles (%.3f us) and an MDIO wait of %lld (%.3f us)\n",
         (long long)reset_cycles, double(stretch) / US, (long long)wait_cycles, double(wait) / US);

  std::vector<std::pair<Time, Time>> device;
  for (const ProbeEvent& probe : result.probes) {
    if (probe.domain != "device") continue;
    if (probe.asserted)
      device.push_back({probe.time, NEVER});
    else if (!device.empty())
      device.back().second = probe.time;
  }
  if (device.empty()) {
    report.error("the device reset was never seen, so phy_reset_n cannot be checked");
    return;
  }
  struct Write {
    Time started, sent, answered;
    uint32_t mask;
  };
  std::vector<Write> writes;
  for (const Transaction& t : result.client->log)
    for (size_t i = 0; i < t.ops.size() && i < t.status.size(); ++i)
      if (t.ops[i].op == 2 && t.ops[i].address == PHY_CONTROL && t.status[i] == oga::status::WRITE_DONE &&
          (t.ops[i].data & 0x1FF))
        writes.push_back({t.started, t.sent, t.answered, t.ops[i].data & 0x1FF});

  const long long levels = phy_reset_figure(0, 0, 7);
  std::vector<Time> releases;
  for (int phy = 0; phy < 9; ++phy) {
    std::vector<bool> device_seen(device.size(), false), write_seen(writes.size(), false);
    int pulses = int(phy_reset_figure(phy, 0, 0));
    for (int k = 0; k < pulses; ++k) {
      Time start = Time(phy_reset_figure(phy, k, 1)), end = Time(phy_reset_figure(phy, k, 2));
      releases.push_back(end);
      bool explained = false;
      for (size_t d = 0; d < device.size() && !explained; ++d) {
        Time rise = device[d].first, fall = device[d].second;
        bool starts = d == 0 ? start == 0 : start >= rise && start <= rise + 2 * OSCILLATOR_PERIOD;
        if (!starts) continue;
        explained = device_seen[d] = true;
        printf("  phy_reset_n[%d] low from %.3f to %.3f us, released %.3f us after the device reset fell\n", phy,
               double(start) / US, double(end) / US, double(end - fall) / US);
        if (end - fall != stretch)
          report.error("phy_reset_n[" + std::to_string(phy) + "] released " + std::to_string(double(end - fall) / US) +
                       " us after the device reset fell, not " + std::to_string(double(stretch) / US) + " us");
      }
      for (size_t w = 0; w < writes.size() && !explained; ++w) {
        if (!((writes[w].mask >> phy) & 1) || start < writes[w].started || start > writes[w].answered + 40 * US) continue;
        explained = write_seen[w] = true;
        printf("  phy_reset_n[%d] low from %.3f to %.3f us (%.3f us) after the PHY_CONTROL write answered at %.3f us\n",
               phy, double(start) / US, double(end) / US, double(end - start) / US, double(writes[w].answered) / US);
        if (end - start != stretch)
          report.error("phy_reset_n[" + std::to_string(phy) + "] low for " + std::to_string(double(end - start) / US) +
                       " us after a PHY_CONTROL write, not " + std::to_string(double(stretch) / US) + " us");
        // The answer ends on the wire one TXC edge before the monitor sees the idle that follows it.
        if (start < writes[w].sent + 20 * US || start < writes[w].answered - 16 * NS)
          report.error("phy_reset_n[" + std::to_string(phy) + "] fell at " + std::to_string(double(start) / US) +
                       " us, before 20 us after its PHY_CONTROL write (sent " + std::to_string(double(writes[w].sent) / US) +
                       " us) or before its answer had left (" + std::to_string(double(writes[w].answered) / US) +
                       " us): a PHY_CONTROL reset starts 20 us after the write or once its answer has left, if that is later");
      }
      if (!explained)
        report.error("phy_reset_n[" + std::to_string(phy) + "] low from " + std::to_string(double(start) / US) +
                     " us without a device reset or a PHY_CONTROL write");
    }
    bool low_now = !((levels >> phy) & 1);
    for (size_t d = 0; d < device.size(); ++d) {
      bool pending = device[d].second >= NEVER || device[d].second + stretch > result.end_time;
      if (!device_seen[d] && !(pending && low_now && d + 1 == device.size()))
        report.error("phy_reset_n[" + std::to_string(phy) + "] not stretched after the device reset at " +
                     std::to_string(double(device[d].first) / US) + " us");
    }
    for (size_t w = 0; w < writes.size(); ++w)
      if (((writes[w].mask >> phy) & 1) && !write_seen[w] && !(low_now && w + 1 == writes.size()))
        report.error("phy_reset_n[" + std::to_string(phy) + "] not pulsed by the PHY_CONTROL write answered at " +
                     std::to_string(double(writes[w].answered) / US) + " us");
  }

  // the MDIO hold-off, probed inside the top level
  if (!phy_reset_figure(0, 0, 8)) {
    printf("  MDIO hold-off not probed in this build\n");
    return;
  }
  std::sort(releases.begin(), releases.end());
  int ends = int(phy_reset_figure(0, 0, 3));
  for (int k = 0; k < ends; ++k) {
    Time end = Time(phy_reset_figure(0, k, 4));
    auto last = std::upper_bound(releases.begin(), releases.end(), end);
    if (last == releases.begin()) {
      report.error("MDIO hold-off ended at " + std::to_string(double(end) / US) + " us before any PHY left reset");
      continue;
    }
    Time release = *(last - 1);
    printf("  MDIO hold-off ended at %.3f us, %.3f us after the last PHY left reset\n", double(end) / US,
           double(end - release) / US);
    if (end - release != wait)
      report.error("MDIO hold-off ended " + std::to_string(double(end - release) / US) + " us after the PHYs left reset, not " +
                   std::to_string(double(wait) / US) + " us");
  }
  if (ends == 0) report.error("the MDIO hold-off never ended");
}

// The export receive clock must have been followed by the PLL model from shortly after lock to the end.
void check_export_clock(SimResult& result, Report& report) {
  if (!scope("TOP.tb_top", report)) return;
  int steered = export_clock_steering(0), slips = export_clock_steering(1);
  printf("  export receive clock %+.1f ppm: PLL model steered for %d cycles, %d rising edges off its input\n",
         result.scenario->export_ppm, steered, slips);
  if (double(steered) < 0.9 * double(result.end_time) / 8000.0)
    report.error("the export PLL model was steered for only " + std::to_string(steered) + " cycles");
  if (slips) report.error("the export PLL model output left its input on " + std::to_string(slips) + " rising edges");
}

}  // namespace

void flip_sram_bit(const Action& action) {
  svScope found = svGetScopeFromName(action.side ? "TOP.tb_top.ask_sram" : "TOP.tb_top.bid_sram");
  if (!found) {
    printf("  ERROR SRAM model scope not found for the bit flip of line %d\n", action.line);
    return;
  }
  svSetScope(found);
  sram_flip(int(uint32_t(action.symbol) << 9 | uint32_t(action.tick) << 1 | action.value), int(action.mask));
}

int check_peripherals(SimResult& result) {
  Report report;
  check_export_clock(result, report);
  check_reboot(result, report);
  check_flash(report);
  check_mdio(report);
  check_phy_reset(result, report);
  return report.errors;
}

}  // namespace tb
