// Export port capture and expected records
#include "capture_out.h"

#include <cstring>

#include "export_port.h"

namespace tb {

namespace {

void put32(FILE* file, uint32_t value) { fwrite(&value, 4, 1, file); }

// record fields as the record tables of the interface document give them
struct Field {
  const char* name;
  int msb, lsb;
  const char* const* names;
  int count;
};

const char* const TIME_STATUS[] = {"LOCKED", "UNLOCKED", "HOLDOVER", "reserved"};
const char* const CLASS[] = {"IN_ORDER", "GAP", "DUPLICATE", "REORDER", "OVERFLOW", "BEHIND", "NO_SESSION", "unknown 7"};
const char* const POSITION[] = {"EXACT", "INCOMPLETE", "CLAMPED", "INCOMPLETE_CLAMPED",
                                "OUT_OF_BAND", "NO_SYMBOL", "NOT_VALID", "PARITY"};
const char* const REASON[] = {"NEVER_SEEN", "REPEAT", "NO_SESSION", "unknown 3"};
const char* const ACK[] = {"0", "ACCEPT", "REJECT", "FILL", "CANCEL", "DUPLICATE_REJECT", "6", "7"};

const Field ORDER_FIELDS[] = {
    {"class", 123, 121, CLASS, 8},      {"gateway", 120, 119, nullptr, 0},  {"side", 118, 118, nullptr, 0},
    {"position", 117, 115, POSITION, 8}, {"time_status", 114, 113, TIME_STATUS, 4}, {"late", 112, 112, nullptr, 0},
    {"session", 111, 102, nullptr, 0},  {"sequence", 101, 70, nullptr, 0},  {"symbol", 69, 60, nullptr, 0},
    {"ioc", 59, 59, nullptr, 0},        {"time_low", 58, 32, nullptr, 0},   {"quantity_ahead", 31, 0, nullptr, 0}};
const Field EXCEPTION_FIELDS[] = {
    {"reason", 123, 122, REASON, 4},    {"ack_type", 121, 119, ACK, 8},     {"gateway", 118, 117, nullptr, 0},
    {"side", 116, 116, nullptr, 0},     {"time_status", 115, 114, TIME_STATUS, 4}, {"late", 113, 113, nullptr, 0},
    {"session", 112, 97, nullptr, 0},   {"sequence", 96, 65, nullptr, 0},   {"time_low", 64, 38, nullptr, 0},
    {"quantity", 37, 6, nullptr, 0}};
const Field EVENT_FIELDS[] = {{"event", 123, 116, nullptr, 0}, {"unit", 115, 112, nullptr, 0},
                              {"argument", 63, 0, nullptr, 0}};
const Field LOSS_FIELDS[] = {{"cause", 123, 120, nullptr, 0},         {"orders_lost", 119, 88, nullptr, 0},
                             {"exceptions_lost", 87, 72, nullptr, 0}, {"events_lost", 71, 56, nullptr, 0},
                             {"summaries_lost", 55, 48, nullptr, 0}};
const Field SUMMARY_FIELDS[] = {{"time_status", 123, 122, TIME_STATUS, 4}, {"time_low", 121, 95, nullptr, 0},
                                {"folded0", 79, 60, nullptr, 0},          {"folded1", 59, 40, nullptr, 0},
                                {"folded2", 39, 20, nullptr, 0},          {"folded3", 19, 0, nullptr, 0}};

const char* type_name(int type) {
  static const char* names[] = {"unknown", "order", "exception", "event", "loss", "summary"};
  return type >= 1 && type <= 5 ? names[type] : names[0];
}

}  // namespace

PcapWriter::~PcapWriter() {
  if (file_) fclose(file_);
}

bool PcapWriter::open(const std::string& path) {
  file_ = fopen(path.c_str(), "wb");
  if (!file_) return false;

  // header: nanosecond time stamps, Ethernet without the FCS
  put32(file_, 0xA1B23C4D);
  uint16_t version[2] = {2, 4};
  fwrite(version, 2, 2, file_);
  put32(file_, 0);
  put32(file_, 0);
  put32(file_, 65535);
  put32(file_, 1);
  return true;
}

void PcapWriter::frame(const TxCapture& capture) {
  if (!file_ || capture.bytes.size() < size_t(PREAMBLE) + 4) return;
  const uint8_t* data = capture.bytes.data() + PREAMBLE;
  size_t length = capture.bytes.size() - size_t(PREAMBLE) - 4;
  int64_t nanoseconds = capture.start / NS;
  put32(file_, uint32_t(nanoseconds / 1000000000));
  put32(file_, uint32_t(nanoseconds % 1000000000));
  put32(file_, uint32_t(length));
  put32(file_, uint32_t(length));
  fwrite(data, 1, length, file_);
  ++frames_;
}

ExpectedLog::Entry& ExpectedLog::at(size_t index) {
  if (entries_.size() <= index) entries_.resize(index + 1);
  return entries_[index];
}

// The full time of a message record: R at its start delimiter, plus the first-lock step when the record
// is not UNLOCKED, brought to the 27 bits that the comparator expects.
void ExpectedLog::message(size_t index, const oga::Record& record, int64_t stamp, int64_t step) {
  constexpr int64_t MASK48 = (int64_t(1) << 48) - 1, LOW27 = (int64_t(1) << 27) - 1;
  bool order = record.type() == oga::R_ORDER;
  int status = int(order ? record.field(114, 113) : record.field(115, 114));
  int64_t low = int64_t(order ? record.field(58, 32) : record.field(64, 38));
  int64_t base = (stamp + (status == oga::TS_UNLOCKED ? 0 : step)) & MASK48;
  int64_t difference = (base - low) & LOW27;
  if (difference >= (LOW27 + 1) / 2) difference -= LOW27 + 1;
  Entry& entry = at(index);
  entry.set = true;
  entry.source = "model";
  entry.record = record;
  entry.time = (base - difference) & MASK48;
}

void ExpectedLog::summary(size_t index, const oga::Record& record, int64_t from, int64_t to, bool status_checked) {
  Entry& entry = at(index);
  entry.set = true;
  entry.source = "comparator";
  entry.record = record;
  entry.time_from = from;
  entry.time_to = to;
  if (!status_checked) entry.unchecked.push_back("time_status");
}

// An event record's time from its raise, with the second conversion where the record may carry either
void ExpectedLog::event(size_t index, const oga::Record& record, const std::vector<int64_t>& times,
                        bool argument_probed) {
  Entry& entry = at(index);
  entry.set = true;
  entry.source = "raise";
  entry.record = record;
  entry.time = times.empty() ? -1 : times[0];
  entry.time_or = times.size() > 1 ? times[1] : -1;
  entry.from_probe.clear();
  if (argument_probed) entry.from_probe.push_back("argument");
}

// the argument as the model gives it, once the comparator has replayed the record
void ExpectedLog::event_argument(size_t index, uint64_t argument) {
  Entry& entry = at(index);
  if (!entry.set || entry.record.type() != oga::R_EVENT) return;
  entry.record.set(63, 0, argument);
  entry.from_probe.clear();
}

void ExpectedLog::loss(size_t index, const oga::Record& record, int64_t from, int64_t to) {
  Entry& entry = at(index);
  entry.set = true;
  entry.source = "comparator";
  entry.record = record;
  entry.time_from = from;
  entry.time_to = to;
}

bool ExpectedLog::write(const ExportDecoder& decoder, std::string* error) {
  FILE* file = fopen(path_.c_str(), "w");
  if (!file) {
    *error = "cannot write " + path_;
    return false;
  }
  for (size_t k = 0; k < decoder.records.size(); ++k) {
    const DutRecord& got = decoder.records[k];
    const Batch& batch = decoder.batches[size_t(got.batch)];
    Entry entry = k < entries_.size() ? entries_[k] : Entry();
    int type = got.record.type();

    // Fall back to the testbench's own reading for a loss record that shares its counts with another, and for
    // an event record without a raise to take its time from.
    if (!entry.set) {
      entry.record = got.record;
      entry.source = type == oga::R_EVENT || type == oga::R_LOSS ? "testbench" : "none";
      if (type == oga::R_EVENT) entry.time = int64_t(got.record.field(111, 64));
      if (type == oga::R_LOSS) entry.time = int64_t(got.record.field(47, 0));
    }

    const Field* fields = nullptr;
    size_t count = 0;
    switch (type) {
      case oga::R_ORDER: fields = ORDER_FIELDS; count = sizeof ORDER_FIELDS / sizeof *fields; break;
      case oga::R_EXCEPTION: fields = EXCEPTION_FIELDS; count = sizeof EXCEPTION_FIELDS / sizeof *fields; break;
      case oga::R_EVENT: fields = EVENT_FIELDS; count = sizeof EVENT_FIELDS / sizeof *fields; break;
      case oga::R_LOSS: fields = LOSS_FIELDS; count = sizeof LOSS_FIELDS / sizeof *fields; break;
      case oga::R_SUMMARY: fields = SUMMARY_FIELDS; count = sizeof SUMMARY_FIELDS / sizeof *fields; break;
      default: entry.source = "none";
    }

    fprintf(file, "{\"record\": %zu, \"batch\": %u, \"index\": %d, \"type\": \"%s\", \"source\": \"%s\"", k,
            batch.sequence, int(k) - batch.first_record, type_name(type), entry.source.c_str());
    for (size_t i = 0; i < count; ++i) {
      uint64_t value = entry.record.field(fields[i].msb, fields[i].lsb);
      if (fields[i].names && value < uint64_t(fields[i].count)) {
        fprintf(file, ", \"%s\": \"%s\"", fields[i].name, fields[i].names[value]);
      } else if (type == oga::R_EVENT && !strcmp(fields[i].name, "event") && strcmp(oga::event_name(int(value)), "unknown")) {
        fprintf(file, ", \"event\": \"%s\"", oga::event_name(int(value)));
      } else if (type == oga::R_EVENT && !strcmp(fields[i].name, "argument") &&
                 entry.record.field(123, 116) == oga::E_TIME_LOCKED) {
        // the step as a signed 48-bit count
        int64_t step = int64_t(value & 0xFFFFFFFFFFFFull);
        if (step >> 47) step -= int64_t(1) << 48;
        fprintf(file, ", \"argument\": %lld", (long long)step);
      } else {
        fprintf(file, ", \"%s\": %llu", fields[i].name, (unsigned long long)value);
      }
    }
    if (entry.time >= 0)
      fprintf(file, ", \"time\": %lld", (long long)entry.time);
    if (entry.time >= 0 && entry.time_or >= 0)
      fprintf(file, ", \"time_or\": %lld", (long long)entry.time_or);
    else if (entry.time < 0)
      fprintf(file, ", \"time\": null, \"time_from\": %lld, \"time_to\": %lld", (long long)entry.time_from,
              (long long)entry.time_to);
    fprintf(file, ", \"unchecked\": [");
    for (size_t i = 0; i < entry.unchecked.size(); ++i)
      fprintf(file, "%s\"%s\"", i ? ", " : "", entry.unchecked[i].c_str());
    fprintf(file, "]");
    if (!entry.from_probe.empty()) {
      fprintf(file, ", \"from_probe\": [");
      for (size_t i = 0; i < entry.from_probe.size(); ++i)
        fprintf(file, "%s\"%s\"", i ? ", " : "", entry.from_probe[i].c_str());
      fprintf(file, "]");
    }
    fprintf(file, "}\n");
  }
  bool ok = !ferror(file);
  fclose(file);
  if (!ok) *error = "write error on " + path_;
  return ok;
}

}  // namespace tb
