// Export port capture and expected records
#pragma once

#include <cstdio>
#include <string>
#include <vector>

#include "rgmii.h"

namespace tb {

class ExportDecoder;

// Ethernet frames of the export port, time stamped with the simulation time
class PcapWriter {
 public:
  ~PcapWriter();
  bool open(const std::string& path);
  bool active() const { return file_ != nullptr; }
  void frame(const TxCapture& capture);
  long frames() const { return frames_; }

 private:
  FILE* file_ = nullptr;
  long frames_ = 0;
};

// What the comparator expects of each record of the stream, written as JSON lines
class ExpectedLog {
 public:
  struct Entry {
    bool set = false;
    std::string source;  // model, comparator or testbench
    oga::Record record;
    int64_t time = -1;  // full 48-bit time, -1 where a window is given
    int64_t time_or = -1;  // the other conversion, where either is allowed
    int64_t time_from = -1;
    int64_t time_to = -1;
    std::vector<std::string> unchecked;
    std::vector<std::string> from_probe;  // fields taken from the probed raise, not from the expectation
  };

  explicit ExpectedLog(const std::string& path) : path_(path) {}
  void message(size_t index, const oga::Record& record, int64_t stamp, int64_t step);
  void summary(size_t index, const oga::Record& record, int64_t from, int64_t to, bool status_checked);
  void event(size_t index, const oga::Record& record, const std::vector<int64_t>& times, bool argument_probed);
  void event_argument(size_t index, uint64_t argument);
  void loss(size_t index, const oga::Record& record, int64_t from, int64_t to);
  bool write(const ExportDecoder& decoder, std::string* error);

 private:
  Entry& at(size_t index);

  std::string path_;
  std::vector<Entry> entries_;
};

}  // namespace tb
