// RGMII receive drivers and the export transmit monitor
#pragma once

#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "scenario.h"

namespace tb {

// One PHY receive interface: clock, RX_CTL and RXD, data a quarter period ahead of each edge
class RgmiiSource {
 public:
  void init(const ClockModel* clock, const std::vector<Window>* link_down, const std::vector<Window>* blackout, int tap);
  void add_static(TxFrame* frame) { static_frames_.push_back(frame); }
  void sort_static();
  void push_dynamic(TxFrame* frame) { dynamic_.push_back(frame); }
  bool busy() const { return current_ != nullptr || !dynamic_.empty(); }
  Time next_time() const { return next_time_; }
  void fire();

  uint8_t nibble = 0;
  bool ctl = false;
  bool clk = false;
  std::vector<std::string> warnings;
  std::function<void(TxFrame*)> on_start;
  std::function<void(TxFrame*)> on_end;

 private:
  void schedule();
  void begin_cycle();
  bool link_up(Time time) const;
  bool blacked_out(Time time) const;

  const ClockModel* clock_ = nullptr;
  const std::vector<Window>* link_down_ = nullptr;
  const std::vector<Window>* blackout_ = nullptr;
  int tap_ = -1;
  std::vector<TxFrame*> static_frames_;
  size_t next_static_ = 0;
  std::deque<TxFrame*> dynamic_;
  TxFrame* current_ = nullptr;
  int64_t next_start_ = 0;
  int64_t cycle_ = 0;
  int phase_ = 0;
  Time rise_ = 0;
  Time fall_ = 0;
  Time quarter_ = 2000;
  Time next_time_ = 0;
  uint8_t byte_ = 0;
  bool valid_ = false;
  bool error_ = false;
};

struct TxCapture {
  Bytes bytes;  // preamble to FCS
  Time start = 0;
  Time end = 0;
  bool transmit_error = false;
  int gap_before = 0;
};

// TXC phase of the build, 0 or 90 degrees after the data
#ifndef EXPORT_TXC_PHASE
#define EXPORT_TXC_PHASE 0
#endif

// Samples TXD and TX_CTL a quarter period after each TXC edge, as the PHY does with its own delay.
// A TXC that leaves a quarter period late is sampled at its edges, as by a PHY with its delay off.
class ExportMonitor {
 public:
  Time sample_delay = EXPORT_TXC_PHASE == 90 ? 0 : 2000;
  void observe(Time now, bool txc);
  Time next_time() const { return pending_.empty() ? NEVER : pending_.front().first; }
  void sample(Time now, uint8_t txd, bool txctl);
  double period() const;
  Time last_edge() const { return last_rise_; }

  std::function<void(const TxCapture&)> on_frame;
  int min_gap = 1 << 30;
  long frames = 0;

  // The export PHY receives nothing from TX while it is held in reset.
  void phy_reset(Time now, bool held);
  std::vector<TxCapture> swallowed;  // frames sent while the PHY was in reset, with their start and end
  bool cut_by_reset = false;  // a frame was on the wire when the reset began

 private:
  std::deque<std::pair<Time, bool>> pending_;
  bool last_txc_ = false;
  Time first_rise_ = -1;
  Time last_rise_ = -1;
  long rises_ = 0;
  bool enable_ = false;
  uint8_t low_ = 0;
  bool in_frame_ = false;
  TxCapture capture_;
  int idle_ = 0;
  bool phy_held_ = false;
  bool swallowing_ = false;
};

}  // namespace tb
