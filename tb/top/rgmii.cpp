// RGMII receive drivers and the export transmit monitor
#include "rgmii.h"

#include <algorithm>
#include <cmath>

namespace tb {

void RgmiiSource::init(const ClockModel* clock, const std::vector<Window>* link_down,
                       const std::vector<Window>* blackout, int tap) {
  clock_ = clock;
  link_down_ = link_down;
  blackout_ = blackout;
  tap_ = tap;
  cycle_ = 0;
  phase_ = 0;
  rise_ = clock_->rise(0);
  fall_ = clock_->fall(0);
  quarter_ = Time(std::llround(clock_->segments[0].period / 4));
  schedule();
}

void RgmiiSource::sort_static() {
  std::stable_sort(static_frames_.begin(), static_frames_.end(),
                   [](const TxFrame* a, const TxFrame* b) { return a->start_cycle < b->start_cycle; });
}

bool RgmiiSource::link_up(Time time) const {
  if (!link_down_) return true;
  for (const Window& window : *link_down_)
    if (window.tap == tap_ && time >= window.from && time < window.to) return false;
  return true;
}

bool RgmiiSource::blacked_out(Time time) const {
  if (!blackout_) return false;
  for (const Window& window : *blackout_)
    if ((window.tap < 0 || window.tap == tap_) && time >= window.from && time < window.to) return true;
  return false;
}

void RgmiiSource::schedule() {
  switch (phase_) {
    case 0: next_time_ = rise_ - quarter_; break;
    case 1: next_time_ = rise_; break;
    case 2: next_time_ = rise_ + quarter_; break;
    default: next_time_ = fall_; break;
  }
}

// choose the byte of this receive cycle
void RgmiiSource::begin_cycle() {
  if (current_ && clock_->segment_start(cycle_)) {
    current_->cut = true;
    current_->end_time = rise_;
    if (on_end) on_end(current_);
    current_ = nullptr;
  }

  if (!current_ && cycle_ >= next_start_) {
    while (next_static_ < static_frames_.size() && static_frames_[next_static_]->start_cycle < cycle_) {
      TxFrame* missed = static_frames_[next_static_++];
      missed->skipped = true;
      warnings.push_back("frame of line " + std::to_string(missed->line) + " missed its start cycle");
    }
    TxFrame* frame = nullptr;
    if (!dynamic_.empty()) {
      frame = dynamic_.front();
      dynamic_.pop_front();
      frame->start_cycle = cycle_;
    } else if (next_static_ < static_frames_.size() && static_frames_[next_static_]->start_cycle == cycle_) {
      frame = static_frames_[next_static_++];
      if (blacked_out(rise_)) {
        frame->skipped = true;
        frame = nullptr;
      }
    }
    if (frame) {
      current_ = frame;
      int64_t length = frame->preamble + int64_t(frame->bytes.size());
      frame->sfd_time = clock_->rise(cycle_ + frame->preamble - 1);
      frame->end_time = clock_->rise(cycle_ + length);
      frame->sent = true;
      next_start_ = cycle_ + length + frame->gap;
      if (on_start) on_start(frame);
    }
  }

  if (current_) {
    int64_t index = cycle_ - current_->start_cycle;
    int64_t preamble = current_->preamble;
    if (index < preamble - 1)
      byte_ = 0x55;
    else if (index == preamble - 1)
      byte_ = 0xD5;
    else
      byte_ = current_->bytes[size_t(index - preamble)];
    valid_ = true;
    error_ = current_->receive_error_byte >= 0 && index - preamble == current_->receive_error_byte;
    if (index == preamble + int64_t(current_->bytes.size()) - 1) {
      if (on_end) on_end(current_);
      current_ = nullptr;
    }
  } else {
    // in-band status: link, 1000 Mb/s, full duplex
    byte_ = link_up(rise_) ? 0xDD : 0xCC;
    valid_ = false;
    error_ = false;
  }
}

void RgmiiSource::fire() {
  switch (phase_) {
    case 0:
      begin_cycle();
      nibble = byte_ & 0xF;
      ctl = valid_;
      break;
    case 1:
      clk = true;
      break;
    case 2:
      nibble = byte_ >> 4;
      ctl = valid_ != error_;
      break;
    default:
      clk = false;
      ++cycle_;
      rise_ = clock_->rise(cycle_);
      fall_ = clock_->fall(cycle_);
      break;
  }
  phase_ = (phase_ + 1) & 3;
  schedule();
}

// export transmit monitor

void ExportMonitor::observe(Time now, bool txc) {
  if (txc == last_txc_) return;
  last_txc_ = txc;
  if (txc) {
    if (first_rise_ < 0) first_rise_ = now;
    last_rise_ = now;
    ++rises_;
  }
  pending_.push_back({now + sample_delay, txc});
}

double ExportMonitor::period() const {
  if (rises_ < 2) return 8000.0;
  return double(last_rise_ - first_rise_) / double(rises_ - 1);
}

void ExportMonitor::phy_reset(Time now, bool held) {
  if (held == phy_held_) return;
  phy_held_ = held;
  if (held && in_frame_) {
    cut_by_reset = true;
    capture_.end = now;
    swallowed.push_back(capture_);
    in_frame_ = false;
    swallowing_ = true;
  }
}

void ExportMonitor::sample(Time now, uint8_t txd, bool txctl) {
  bool rising = pending_.front().second;
  pending_.pop_front();
  if (rising) {
    enable_ = txctl;
    low_ = txd & 0xF;
    // a frame that starts while the PHY is in reset is lost whole, even when the reset ends inside it
    if (!enable_) swallowing_ = false;
    if (enable_ && !in_frame_ && !swallowing_ && phy_held_) {
      swallowing_ = true;
      swallowed.push_back(TxCapture());
      swallowed.back().start = now;
    }
    if (swallowing_) {
      swallowed.back().end = now;
      return;
    }
    if (!enable_ && in_frame_) {
      capture_.end = now;
      in_frame_ = false;
      ++frames;
      if (on_frame) on_frame(capture_);
    }
    if (!enable_) ++idle_;
    return;
  }
  if (!enable_ || swallowing_ || (phy_held_ && !in_frame_)) return;
  uint8_t byte = uint8_t(low_ | (txd & 0xF) << 4);
  bool error = txctl != enable_;
  if (!in_frame_) {
    in_frame_ = true;
    capture_ = TxCapture();
    capture_.start = now;
    capture_.gap_before = idle_;
    if (frames > 0) min_gap = std::min(min_gap, idle_);
    idle_ = 0;
  }
  if (error) capture_.transmit_error = true;
  capture_.bytes.push_back(byte);
}

}  // namespace tb
