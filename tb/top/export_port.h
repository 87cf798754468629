// Export port: batch decoder and register client
#pragma once

#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "rgmii.h"

namespace tb {

constexpr int BATCH_RECORDS = 88;

struct DutRecord {
  oga::Record record;
  Time arrival = 0;
  int batch = 0;
};

struct Batch {
  Time start = 0;
  Time end = 0;
  uint32_t sequence = 0;
  int count = 0;
  int time_status = 0;
  uint64_t time = 0;
  int first_record = 0;
};

struct Transaction {
  int id = 0;
  uint32_t tag = 0;
  std::vector<RegOp> ops;
  Bytes frame;
  Time earliest = 0;
  Time started = -1;
  Time sent = -1;
  Time answered = -1;
  bool expect_answer = true;
  bool immediate = false;
  bool timed_out = false;
  std::vector<uint8_t> status;
  std::vector<uint32_t> address;
  std::vector<uint32_t> data;
  int action = -1;
  int purpose = 0;
  int retry = 0;
  std::string label;
  std::string error;
  std::vector<Bytes> burst;  // frames sent back to back, each followed by its gap
  std::vector<int> gaps;
  std::vector<Time> ends;  // end of each burst frame on the pins
};

class ExportDecoder {
 public:
  void frame(const TxCapture& capture);

  std::vector<DutRecord> records;
  std::vector<Batch> batches;
  std::vector<std::string> errors;
  std::vector<Time> error_times;
  std::vector<Time> damaged;
  long responses = 0;
  long arp_replies = 0;
  std::vector<Time> arp_reply_times;
  std::function<void(const Bytes& payload, Time arrival)> on_response;

 private:
  void error(Time when, const std::string& what);
  void batch(const Bytes& frame, Time start, Time end);
};

class RegisterClient {
 public:
  explicit RegisterClient(RgmiiSource* port) : port_(port) {}
  int submit(Transaction transaction, bool front = false);
  Time next_time() const;
  void poll(Time now);
  void response(const Bytes& payload, Time arrival);
  void send_raw(const Bytes& frame, Time earliest, const std::string& label, bool expect_answer);
  bool idle() const { return outstanding_.empty() && queue_.empty(); }

  std::deque<Transaction> log;
  std::vector<TxFrame> raw_frames;
  std::vector<std::string> errors;
  std::function<void(Transaction&)> on_answer;
  long answered = 0;

 private:
  void start(Transaction& transaction, Time now);
  void start_burst(Transaction& transaction, Time now);

  RgmiiSource* port_;
  std::deque<int> queue_;
  std::deque<TxFrame> frames_;
  std::vector<int> outstanding_;
  uint32_t next_tag_ = 0x1000;
  Time wait_until_ = NEVER;
};

Bytes register_payload(uint32_t tag, const std::vector<RegOp>& ops, uint16_t magic = 0x4F52, uint8_t version = 1,
                       int count = -1);

}  // namespace tb
