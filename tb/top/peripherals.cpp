// Peripheral model checks and SRAM bit flips
#include "peripherals.h"

#include <cstdio>
#include <string>

#include "Vtb_top__Dpi.h"
#include "svdpi.h"

namespace tb {

namespace {

constexpr uint32_t REBOOT = 0x50;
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
  return report.errors;
}

}  // namespace tb
