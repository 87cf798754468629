// Peripheral model checks and SRAM bit flips
#pragma once

#include "comparator.h"

namespace tb {

void flip_sram_bit(const Action& action);
int check_peripherals(SimResult& result);

}  // namespace tb
