// Export, overload, fault and flash case commands
#pragma once

#include <string>
#include <vector>

#include "scenario.h"

namespace tb {

// Settings and generators on a line of their own: export, stream, overflow, folding. Returns false when
// the command is not one of them; *ok then tells whether the line was good.
bool parse_case_command(Scenario& scenario, const std::vector<std::string>& words, int line, bool* ok,
                        std::string* error);

// "at T flash ..." and "at T flip ...", which add actions to the scenario
bool parse_timed_command(Scenario& scenario, const std::vector<std::string>& words, int line, Time time, bool* ok,
                         std::string* error);

// contents of the flash model before the case writes to it
uint8_t flash_initial(uint32_t address);
uint8_t flash_pattern(uint32_t seed, uint32_t index);

constexpr uint32_t FLASH_GOLDEN = 0x800000;
constexpr uint32_t FLASH_ID = 0xEF4018;

}  // namespace tb
