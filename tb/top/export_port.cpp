// Export port: batch decoder and register client
#include "export_port.h"

#include <algorithm>
#include <cstdio>

namespace tb {

// batch decoder

void ExportDecoder::error(Time when, const std::string& what) {
  char text[64];
  snprintf(text, sizeof text, "%.3f us: ", double(when) / US);
  errors.push_back(text + what);
  error_times.push_back(when);
}

void ExportDecoder::frame(const TxCapture& capture) {
  const Bytes& raw = capture.bytes;
  bool preamble = raw.size() >= 8 && raw[7] == 0xD5;
  for (size_t i = 0; preamble && i < 7; ++i) preamble = raw[i] == 0x55;
  if (!preamble) {
    error(capture.start, "frame without a correct preamble and start delimiter");
    damaged.push_back(capture.start);
    return;
  }
  if (capture.transmit_error) error(capture.start, "TX_ER asserted inside a frame");
  Bytes frame(raw.begin() + 8, raw.end());
  if (frame.size() < 64) {
    error(capture.start, "frame of " + std::to_string(frame.size()) + " bytes, below the minimum of 64");
    damaged.push_back(capture.start);
    return;
  }
  if (!fcs_ok(frame)) {
    error(capture.start, "frame check sequence wrong");
    damaged.push_back(capture.start);
    return;
  }

  uint64_t destination = get(frame, 0, 6);
  uint64_t source = get(frame, 6, 6);
  uint64_t ether_type = get(frame, 12, 2);
  if (source != APPLIANCE_MAC) error(capture.start, "source address " + mac_text(source));

  if (ether_type == 0x0806) {
    bool ok = get(frame, 20, 2) == 2 && get(frame, 22, 6) == APPLIANCE_MAC && get(frame, 28, 4) == APPLIANCE_IP &&
              get(frame, 32, 6) == CLIENT_MAC && get(frame, 38, 4) == CLIENT_IP && destination == CLIENT_MAC;
    if (!ok) error(capture.start, "ARP reply with wrong fields");
    ++arp_replies;
    arp_reply_times.push_back(capture.end);
    return;
  }
  if (ether_type != 0x0800) {
    error(capture.start, "unexpected EtherType");
    return;
  }

  // IPv4 and UDP headers
  const uint8_t* ip = &frame[14];
  size_t total = size_t(get(frame, 16, 2));
  if (ip[0] != 0x45) error(capture.start, "IPv4 version or header length wrong");
  if (total + 14 + 4 > frame.size() || total < 28) {
    error(capture.start, "IPv4 total length does not fit the frame");
    return;
  }
  if (get(frame, 20, 2) != 0x4000) error(capture.start, "don't-fragment flag or fragment offset wrong");
  if (ip[8] != 64) error(capture.start, "TTL not 64");
  if (ip[9] != 17) error(capture.start, "protocol not UDP");
  if (ip_checksum(ip, 20) != 0) error(capture.start, "IPv4 header checksum wrong");
  if (get(frame, 26, 4) != APPLIANCE_IP) error(capture.start, "IPv4 source address wrong");
  uint32_t destination_ip = uint32_t(get(frame, 30, 4));
  uint16_t source_port = uint16_t(get(frame, 34, 2));
  uint16_t destination_port = uint16_t(get(frame, 36, 2));
  size_t udp_length = size_t(get(frame, 38, 2));
  if (udp_length != total - 20) error(capture.start, "UDP length wrong");
  if (get(frame, 40, 2) != 0) error(capture.start, "UDP checksum not 0");
  if (14 + total + 4 != frame.size() && frame.size() != 64) error(capture.start, "frame longer than its datagram");
  Bytes payload(frame.begin() + 42, frame.begin() + 42 + long(udp_length - 8));

  if (destination == CLIENT_MAC && destination_ip == CLIENT_IP && source_port == REGISTER_PORT &&
      destination_port == CLIENT_PORT) {
    ++responses;
    if (on_response) on_response(payload, capture.end);
    return;
  }
  if (destination == HOST_MAC && destination_ip == HOST_IP && source_port == RECORD_PORT &&
      destination_port == RECORD_PORT) {
    batch(payload, capture.start, capture.end);
    return;
  }
  error(capture.start, "frame to an unexpected address or port");
}

void ExportDecoder::batch(const Bytes& payload, Time start, Time end) {
  if (payload.size() < 16 + 16) {
    error(start, "batch shorter than a header and one record");
    return;
  }
  Batch header;
  header.start = start;
  header.end = end;
  header.count = payload[3];
  header.sequence = uint32_t(get(payload, 4, 4));
  header.time_status = payload[8];
  header.time = get(payload, 10, 6);
  header.first_record = int(records.size());
  if (get(payload, 0, 2) != 0x4F47) error(start, "batch magic wrong");
  if (payload[2] != 1) error(start, "batch version wrong");
  if (payload[9] != 0) error(start, "batch reserved byte not 0");
  if (header.count < 1 || header.count > BATCH_RECORDS) error(start, "batch record count " + std::to_string(header.count));
  if (payload.size() != size_t(16 + 16 * header.count)) {
    error(start, "batch length does not match its record count " + std::to_string(header.count));
    return;
  }
  for (int i = 0; i < header.count; ++i) {
    DutRecord record;
    record.record = oga::Record::from_bytes(&payload[size_t(16 + 16 * i)]);
    record.arrival = end;
    record.batch = int(batches.size());
    records.push_back(record);
  }
  batches.push_back(header);
}

// register client

Bytes register_payload(uint32_t tag, const std::vector<RegOp>& ops, uint16_t magic, uint8_t version, int count) {
  Bytes payload(8 + 8 * ops.size(), 0);
  put(payload, 0, magic, 2);
  payload[2] = version;
  payload[3] = uint8_t(count < 0 ? int(ops.size()) : count);
  put(payload, 4, tag, 4);
  for (size_t i = 0; i < ops.size(); ++i) {
    payload[8 + 8 * i] = ops[i].op;
    put(payload, 9 + 8 * i, ops[i].address, 3);
    put(payload, 12 + 8 * i, ops[i].data, 4);
  }
  return payload;
}

int RegisterClient::submit(Transaction transaction, bool front) {
  transaction.id = int(log.size());
  if (transaction.tag == 0) transaction.tag = next_tag_++;
  if (transaction.frame.empty()) {
    Bytes payload = register_payload(transaction.tag, transaction.ops);
    transaction.frame = udp_frame(APPLIANCE_MAC, CLIENT_MAC, CLIENT_IP, APPLIANCE_IP, CLIENT_PORT, REGISTER_PORT, payload);
  }
  wait_until_ = std::min(wait_until_, transaction.earliest);
  log.push_back(transaction);
  if (front)
    queue_.push_front(transaction.id);
  else
    queue_.push_back(transaction.id);
  return transaction.id;
}

void RegisterClient::send_raw(const Bytes& frame, Time earliest, const std::string& label, bool expect_answer) {
  Transaction transaction;
  transaction.frame = frame;
  transaction.earliest = earliest;
  transaction.label = label;
  transaction.expect_answer = expect_answer;
  transaction.tag = 0xFFFFFFFF;
  submit(transaction);
}

void RegisterClient::start(Transaction& transaction, Time now) {
  if (!transaction.burst.empty()) {
    start_burst(transaction, now);
    return;
  }
  frames_.emplace_back();
  TxFrame& frame = frames_.back();
  frame.tap = -1;
  frame.bytes = transaction.frame;
  frame.dynamic = true;
  frame.line = transaction.id;
  transaction.started = now;
  int id = transaction.id;
  port_->on_start = [this, id](TxFrame* started) { log[size_t(id)].started = started->sfd_time; };
  port_->on_end = [this, id](TxFrame* ended) { log[size_t(id)].sent = ended->end_time; };
  port_->push_dynamic(&frame);
  outstanding_.push_back(id);
}

// Every frame of a burst is queued at once, so that the port keeps exactly the given gaps between them.
void RegisterClient::start_burst(Transaction& transaction, Time now) {
  const int id = transaction.id;
  std::vector<TxFrame*> queued;
  for (size_t i = 0; i < transaction.burst.size(); ++i) {
    frames_.emplace_back();
    TxFrame& frame = frames_.back();
    frame.tap = -1;
    frame.bytes = transaction.burst[i];
    frame.gap = i < transaction.gaps.size() ? transaction.gaps[i] : GAP;
    frame.dynamic = true;
    frame.line = id;
    queued.push_back(&frame);
  }
  transaction.started = now;
  TxFrame* first = queued.front();
  TxFrame* last = queued.back();
  port_->on_start = [this, id, first](TxFrame* started) {
    if (started == first) log[size_t(id)].started = started->sfd_time;
  };
  port_->on_end = [this, id, last](TxFrame* ended) {
    Transaction& owner = log[size_t(id)];
    owner.ends.push_back(ended->end_time);
    if (ended == last) owner.sent = ended->end_time;
  };
  for (TxFrame* frame : queued) port_->push_dynamic(frame);
  outstanding_.push_back(id);
}

Time RegisterClient::next_time() const { return wait_until_; }

void RegisterClient::poll(Time now) {
  wait_until_ = NEVER;
  for (size_t i = 0; i < outstanding_.size();) {
    Transaction& transaction = log[size_t(outstanding_[i])];
    if (transaction.answered >= 0) {
      outstanding_.erase(outstanding_.begin() + long(i));
      continue;
    }
    if (transaction.sent < 0) {
      wait_until_ = std::min(wait_until_, now + 200 * NS);
      ++i;
      continue;
    }
    Time limit = transaction.sent + (transaction.expect_answer ? 3 * MS : 20 * US);
    if (now >= limit) {
      if (transaction.expect_answer) {
        transaction.timed_out = true;
        char text[160];
        snprintf(text, sizeof text, "request %s sent at %.3f us got no answer", transaction.label.c_str(),
                 double(transaction.sent) / US);
        errors.push_back(text);
      }
      outstanding_.erase(outstanding_.begin() + long(i));
      continue;
    }
    wait_until_ = std::min(wait_until_, std::min(limit, now + 1 * US));
    ++i;
  }
  if (queue_.empty()) return;

  // the earliest request goes first, an immediate one before all others
  size_t pick = 0;
  for (size_t i = 1; i < queue_.size(); ++i) {
    const Transaction& candidate = log[size_t(queue_[i])];
    const Transaction& best = log[size_t(queue_[pick])];
    if ((candidate.immediate && !best.immediate) ||
        (candidate.immediate == best.immediate && candidate.earliest < best.earliest))
      pick = i;
  }
  Transaction& head = log[size_t(queue_[pick])];
  if (!outstanding_.empty() && !head.immediate) return;
  if (head.earliest > now) {
    wait_until_ = std::min(wait_until_, head.earliest);
    return;
  }
  if (port_->busy()) {
    wait_until_ = std::min(wait_until_, now + 8 * NS);
    return;
  }
  queue_.erase(queue_.begin() + long(pick));
  start(head, now);
  wait_until_ = std::min(wait_until_, now + 200 * NS);
}

void RegisterClient::response(const Bytes& payload, Time arrival) {
  if (payload.size() < 8 || get(payload, 0, 2) != 0x4F53 || payload[2] != 1) {
    errors.push_back("register response with a wrong header");
    return;
  }
  uint32_t tag = uint32_t(get(payload, 4, 4));
  int count = payload[3];
  Transaction* match = nullptr;
  for (auto it = log.rbegin(); it != log.rend(); ++it)
    if (it->tag == tag && it->answered < 0 && it->sent >= 0) {
      match = &*it;
      break;
    }
  if (!match) {
    errors.push_back("register response with an unknown tag " + std::to_string(tag));
    return;
  }
  ++answered;
  match->answered = arrival;
  if (!match->expect_answer) match->error = "answered a request that must be dropped";
  if (count != int(match->ops.size()) || payload.size() < size_t(8 + 8 * count)) {
    match->error = "response operation count " + std::to_string(count) + " for " + std::to_string(match->ops.size());
    return;
  }
  for (int i = 0; i < count; ++i) {
    match->status.push_back(payload[size_t(8 + 8 * i)]);
    match->address.push_back(uint32_t(get(payload, size_t(9 + 8 * i), 3)));
    match->data.push_back(uint32_t(get(payload, size_t(12 + 8 * i), 4)));
    if (match->address.back() != match->ops[size_t(i)].address) match->error = "response address not echoed";
  }
  if (on_answer) on_answer(*match);
}

}  // namespace tb
