// Time base stimulus, probe checks and rate report of a case
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

struct TimeGap {
  int64_t from = 0;  // ps
  int64_t to = 0;
};

// A time register write sent so that it reaches the time base a given time after a PPS edge
struct PlacedWrite {
  int edge = 0;
  int64_t after = 0;
  uint32_t address = 0;
  uint32_t data = 0;
  int expect_status = -1;
};

struct TimeRead {
  int64_t time = 0;
};

struct TimingPlan {
  int64_t second = 0;  // length of the second the case is written for, 0 when it drives no PPS
  int64_t pps_first = -1;
  int64_t pps_after_write = -1;  // first edge this long after the first TIME_SECONDS write reaches the time base
  std::vector<TimeGap> pps_gaps;
  std::vector<TimeGap> reference_gaps;
  std::vector<PlacedWrite> placed_writes;
  std::vector<TimeRead> time_reads;
  int64_t merge_bound = 0;
  bool free_placement = false;
  bool tap_rates = false;
};

bool timing_command(const std::string& word);
bool parse_timing_line(const std::vector<std::string>& words, TimingPlan* plan, std::string* error);

}  // namespace tb
