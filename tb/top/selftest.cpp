// Harness self-test on known good and bad inputs
#include <cmath>
#include <cstdio>
#include <cstring>
#include <functional>

#include "comparator.h"
#include "timing_ref.h"
#include "reset_rules.h"

namespace tb {

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const char* what) {
  printf("  %s: %s\n", condition ? "pass" : "FAIL", what);
  (condition ? passed : failed)++;
}

oga::Message order(int tap, uint16_t session, uint32_t sequence, uint16_t symbol, uint8_t side, uint32_t price,
                   uint32_t quantity) {
  oga::Message message;
  message.tap = tap;
  message.type = oga::NEW_LIMIT;
  message.session = session;
  message.sequence = sequence;
  message.symbol = symbol;
  message.side = side;
  message.price = price;
  message.quantity = quantity;
  return message;
}

oga::Message ack(const oga::Message& of, uint8_t type, uint32_t quantity) {
  oga::Message message = of;
  message.tap = of.tap + 4;
  message.type = type;
  message.quantity = quantity;
  return message;
}

void test_frames() {
  printf("link frames and codes\n");
  const char* digits = "123456789";
  check(oga::crc32(reinterpret_cast<const uint8_t*>(digits), 9) == 0xCBF43926u, "CRC-32 check value");
  oga::Message message = order(0, 7, 100, 3, 0, 120, 50);
  oga::Message parsed;
  check(oga::classify_frame(0, oga::build_link_frame(message), -1, &parsed) == oga::V_ACCEPTED &&
            parsed.sequence == 100 && parsed.price == 120,
        "minimum frame accepted and parsed");
  check(oga::classify_frame(0, oga::build_link_frame(message, 128), -1, nullptr) == oga::V_ACCEPTED,
        "128-byte frame accepted");
  check(oga::classify_frame(0, oga::build_link_frame(message, 129), -1, nullptr) == oga::V_OVERSIZE,
        "129-byte frame is oversize");
  check(oga::classify_frame(0, oga::build_link_frame(message, 63), -1, nullptr) == oga::V_RUNT, "63-byte frame is a runt");
  Bytes bad = oga::build_link_frame(message);
  bad[40] ^= 1;
  check(oga::classify_frame(0, bad, -1, nullptr) == oga::V_FCS_ERROR, "corrupted frame fails its FCS");
  check(oga::classify_frame(0, oga::build_link_frame(message), 10, nullptr) == oga::V_FCS_ERROR,
        "receive error counts as an FCS error");
  check(oga::classify_frame(0, oga::build_link_frame(message, 40), 10, nullptr) == oga::V_FCS_ERROR,
        "receive error in a runt counts as an FCS error");
  check(oga::classify_frame(0, oga::build_link_frame(message, 200), 127, nullptr) == oga::V_FCS_ERROR &&
            oga::classify_frame(0, oga::build_link_frame(message, 200), 128, nullptr) == oga::V_OVERSIZE,
        "receive error in the first 128 bytes of an oversize frame counts as an FCS error");
  Bytes foreign = oga::build_link_frame(message);
  foreign[12] = 0x08;
  foreign[13] = 0x00;
  oga::seal_frame(foreign);
  check(oga::classify_frame(0, foreign, -1, nullptr) == oga::V_FOREIGN, "other EtherType is foreign");
  check(oga::classify_frame(4, oga::build_link_frame(message), -1, nullptr) == oga::V_BAD_TYPE,
        "an order on an acknowledgement tap is a bad type");
  oga::Message side = message;
  side.side = 2;
  check(oga::classify_frame(0, oga::build_link_frame(side), -1, nullptr) == oga::V_BAD_TYPE, "side 2 is a bad type");

  check(oga::histogram_bin(15) == 15 && oga::histogram_bin(16) == 16 && oga::histogram_bin(33) == 32 &&
            oga::histogram_bin(0xFFFFFFFFu) == 463,
        "histogram bins at 15, 16, 33 and the top");
  check(!oga::histogram_bin_safe(1024, 3) && oga::histogram_bin_safe(1024 + 32, 3), "bin edge margin");

  oga::Level level;
  level.quantity = 0x2345678;
  level.clamped = true;
  uint32_t word0, word1;
  oga::level_words(level, &word0, &word1);
  check(oga::level_parity_ok(word0, word1) && !oga::level_parity_ok(word0 ^ 4, word1), "level parity");

  message.stamp = 0x1234567;
  oga::Record record = oga::order_record(message, oga::GAP, oga::P_CLAMPED, oga::TS_UNLOCKED, 0x1234567, 77);
  uint8_t bytes[16];
  record.to_bytes(bytes);
  check(bytes[0] >> 4 == 1 && (bytes[0] & 0xE) >> 1 == oga::GAP && record.field(31, 0) == 77 &&
            oga::Record::from_bytes(bytes) == record,
        "order record layout");
}

void test_model() {
  printf("reference model\n");
  oga::Model model;
  model.clear_end(0, true);
  model.clear_end(1, true);

  // classes from the table, with N = 100
  oga::Message first = order(0, 5, 99, 1, 0, 10, 5);
  model.process(first);
  oga::Message accepted = ack(first, oga::ACCEPT, 0);
  accepted.stamp = 1000;
  model.process(accepted);
  model.process(order(0, 5, 100, 1, 0, 10, 5));
  model.process(order(0, 5, 101, 1, 0, 10, 5));
  int behind = model.process(order(0, 5, 50, 1, 0, 10, 5)).order_class;
  int duplicate = model.process(order(0, 5, 100, 1, 0, 10, 5)).order_class;
  int overflow = model.process(order(0, 5, 133, 1, 0, 10, 5)).order_class;
  check(behind == oga::BEHIND && duplicate == oga::DUPLICATE && overflow == oga::OVERFLOW, "BEHIND, DUPLICATE, OVERFLOW");
  int gap = model.process(order(0, 5, 136, 1, 0, 10, 5)).order_class;
  int reorder = model.process(order(0, 5, 135, 1, 0, 10, 5)).order_class;
  check(gap == oga::GAP && reorder == oga::REORDER, "GAP and REORDER");

  // finding 7: forty orders and acknowledgements 25 us later at line rate
  oga::Model burst;
  int overflows = 0, expired = 0, exceptions = 0;
  std::vector<std::pair<double, oga::Message>> stream;
  for (int k = 0; k < 40; ++k) {
    oga::Message o = order(0, 40, uint32_t(k), 2, 0, 10, 5);
    stream.push_back({k * 0.672, o});
    stream.push_back({k * 0.672 + 25.0, ack(o, oga::ACCEPT, 0)});
  }
  std::stable_sort(stream.begin(), stream.end(), [](const auto& a, const auto& b) { return a.first < b.first; });
  for (auto& entry : stream) {
    entry.second.stamp = uint64_t(entry.first * 125);
    oga::Outcome outcome = burst.process(entry.second);
    if (outcome.order_class == oga::OVERFLOW) ++overflows;
    if (outcome.ack_outcome == oga::ACK_EXPIRED) ++expired;
    if (outcome.has_record && outcome.record.type() == oga::R_EXCEPTION) ++exceptions;
  }
  check(overflows == 8 && expired == 8 && exceptions == 0, "forty-order burst: 8 OVERFLOW, 8 expired, no exception");

  // clamp and book effect
  oga::Model book;
  book.clear_end(0, true);
  oga::Message resting = order(0, 1, 1, 3, 0, 100, 300);
  book.process(resting);
  for (uint32_t s = 2; s < 40; ++s) book.process(order(0, 1, s, 4, 0, 1, 1));
  oga::Outcome cancel = book.process(ack(resting, oga::CANCEL, 500));
  oga::Outcome next = book.process(order(1, 2, 1, 3, 0, 100, 10));
  check(cancel.ack_outcome == oga::ACK_EXPIRED && cancel.clamped && next.position_status == oga::P_CLAMPED &&
            next.quantity_ahead == 0,
        "expired cancel clamps and flags CLAMPED");

  oga::Model move;
  move.clear_end(0, true);
  oga::Message a = order(0, 3, 1, 17, 0, 100, 500);
  move.process(a);
  move.process(order(0, 3, 2, 17, 0, 10, 70));
  uint64_t dropped = move.band_move(0, 17, 50);
  move.process(ack(a, oga::CANCEL, 500));
  check(dropped == 70 && move.level(0, 17, 50).quantity == 0 && move.level(0, 17, 255).incomplete,
        "band move keeps, drops and marks levels");

  oga::Model duplicate_model;
  duplicate_model.clear_end(0, true);
  oga::Message copy = order(0, 4, 7, 2, 0, 20, 100);
  duplicate_model.process(copy);
  duplicate_model.process(copy);
  duplicate_model.process(ack(copy, oga::DUPLICATE_REJECT, 100));
  check(duplicate_model.level(0, 2, 20).quantity == 100, "duplicate not added and its reject subtracts nothing");

  oga::Model repeat;
  oga::Message r = order(0, 6, 1, 2, 1, 30, 100);
  repeat.process(r);
  bool ok = !repeat.process(ack(r, oga::ACCEPT, 0)).has_record && !repeat.process(ack(r, oga::FILL, 40)).has_record &&
            !repeat.process(ack(r, oga::FILL, 30)).has_record && !repeat.process(ack(r, oga::CANCEL, 30)).has_record;
  bool repeated = repeat.process(ack(r, oga::CANCEL, 30)).has_record && repeat.process(ack(r, oga::ACCEPT, 0)).has_record;
  check(ok && repeated, "fills are ordinary, a second CANCEL or ACCEPT is an exception");

  // a flipped stored bit: PARITY and the quantity as read until a write repairs the level
  oga::Model parity;
  parity.clear_end(1, true);
  oga::Message p = order(1, 9, 1, 5, 1, 12, 500);
  parity.process(p);
  parity.flip(1, 5, 12, 0, 4);
  oga::Message look = order(1, 9, 2, 5, 1, 12, 5);
  look.type = oga::NEW_IOC;
  oga::Outcome seen = parity.process(look);
  uint32_t word0, word1;
  oga::level_words(parity.level(1, 5, 12), &word0, &word1);
  bool stored_bad = !oga::level_parity_ok(word0, word1);
  oga::Outcome added = parity.process(order(1, 9, 3, 5, 1, 12, 10));
  oga::level_words(parity.level(1, 5, 12), &word0, &word1);
  check(seen.position_status == oga::P_PARITY && seen.quantity_ahead == 484 && stored_bad &&
            added.position_status == oga::P_PARITY && parity.level(1, 5, 12).quantity == 494 &&
            oga::level_parity_ok(word0, word1) && parity.side_counter(1, oga::BK_PARITY) == 2,
        "a flipped bit reads as PARITY with the quantity as read, counts, and an add repairs it");
  check(!parity.flip(1, 5, 12, 1, 16), "the zero bit of word 1 cannot be flipped");
}

// receive driver and transmit monitor on their own, with a receiver and a transmitter written here
void test_rgmii() {
  printf("RGMII driver and monitor\n");
  ClockModel clock;
  clock.build(1234, 50.0, {{20 * US, 25 * US}});
  check(clock.rise(clock.cycle_at_or_after(20 * US)) >= 25 * US && clock.fall(clock.cycle_at_or_after(20 * US) - 1) < 20 * US,
        "clock stop leaves no edge inside the stop");

  std::vector<TxFrame> frames(3);
  for (int i = 0; i < 3; ++i) {
    frames[i].tap = 2;
    frames[i].bytes = oga::build_link_frame(order(2, uint16_t(i), uint32_t(i + 1), 1, 0, 5, 9), i == 1 ? 100 : 64);
    frames[i].may_cut = true;
  }
  frames[0].start_cycle = 100;
  frames[1].start_cycle = 100 + 72 + 12;
  frames[2].start_cycle = clock.cycle_at_or_after(20 * US) - 30;
  frames[1].receive_error_byte = 50;
  RgmiiSource source;
  std::vector<Window> none;
  source.init(&clock, &none, &none, 2);
  for (TxFrame& frame : frames) source.add_static(&frame);
  source.sort_static();

  std::vector<Bytes> received;
  std::vector<bool> errors;
  Bytes current;
  bool in_frame = false, error = false, status_ok = true;
  uint8_t low = 0;
  bool valid = false;
  Time first_sfd = -1;
  while (source.next_time() < 30 * US) {
    bool was = source.clk;
    Time now = source.next_time();
    source.fire();
    if (source.clk == was) continue;
    if (source.clk) {
      low = source.nibble;
      valid = source.ctl;
      if (!valid && in_frame) {
        received.push_back(current);
        errors.push_back(error);
        in_frame = false;
      }
      if (!valid && source.nibble != 0xD) status_ok = false;
    } else if (valid) {
      uint8_t byte = uint8_t(low | source.nibble << 4);
      if (!in_frame) {
        in_frame = true;
        current.clear();
        error = false;
      }
      if (source.ctl != valid) error = true;
      current.push_back(byte);
      if (current.size() == 8 && first_sfd < 0) first_sfd = now;
    }
  }
  bool frames_ok = received.size() >= 2;
  for (size_t i = 0; frames_ok && i < 2; ++i) {
    Bytes expected(7, 0x55);
    expected.push_back(0xD5);
    expected.insert(expected.end(), frames[i].bytes.begin(), frames[i].bytes.end());
    frames_ok = received[i] == expected;
  }
  check(frames_ok, "two frames received byte for byte with preamble and start delimiter");
  check(errors.size() >= 2 && !errors[0] && errors[1], "RX_ER seen only in the frame that carries it");
  check(status_ok, "in-band status between frames reports link up, 1000 Mb/s, full duplex");
  check(frames[0].sfd_time == clock.rise(107) && first_sfd > clock.rise(107) && first_sfd <= clock.fall(107),
        "start delimiter time is the rising edge of its cycle");
  check(frames[2].cut && received.size() == 3 && received[2].size() < frames[2].bytes.size() + 8,
        "a frame cut by the clock stop is marked and not finished");

  ExportMonitor monitor;
  std::vector<TxCapture> captures;
  monitor.on_frame = [&](const TxCapture& capture) { captures.push_back(capture); };
  Bytes wire(7, 0x55);
  wire.push_back(0xD5);
  Bytes payload = frames[0].bytes;
  wire.insert(wire.end(), payload.begin(), payload.end());
  uint8_t txd = 0;
  bool txctl = false;
  Time now = 0;
  for (size_t cycle = 0; cycle < wire.size() + 40; ++cycle) {
    size_t index = cycle >= 10 ? cycle - 10 : wire.size();
    bool enable = index < wire.size();
    for (int half = 0; half < 2; ++half) {
      while (monitor.next_time() <= now) monitor.sample(monitor.next_time(), txd, txctl);
      txd = enable ? (half ? wire[index] >> 4 : wire[index] & 0xF) : 0;
      txctl = enable;
      monitor.observe(now, half == 0);
      now += 4000;
    }
  }
  check(captures.size() == 1 && captures[0].bytes == wire && !captures[0].transmit_error, "transmit monitor captures the frame");
  check(std::abs(monitor.period() - 8000.0) < 1, "transmit clock period measured");
}

Bytes batch_frame(uint32_t sequence, const std::vector<oga::Record>& records, uint64_t time) {
  Bytes payload(16 + 16 * records.size(), 0);
  put(payload, 0, 0x4F47, 2);
  payload[2] = 1;
  payload[3] = uint8_t(records.size());
  put(payload, 4, sequence, 4);
  payload[8] = oga::TS_UNLOCKED;
  put(payload, 10, time, 6);
  for (size_t i = 0; i < records.size(); ++i) records[i].to_bytes(&payload[16 + 16 * i]);
  return udp_frame(HOST_MAC, APPLIANCE_MAC, APPLIANCE_IP, HOST_IP, RECORD_PORT, RECORD_PORT, payload);
}

TxCapture capture_of(const Bytes& frame) {
  TxCapture capture;
  capture.bytes.assign(7, 0x55);
  capture.bytes.push_back(0xD5);
  capture.bytes.insert(capture.bytes.end(), frame.begin(), frame.end());
  return capture;
}

void test_decoder() {
  printf("export decoder\n");
  std::vector<oga::Record> records(3);
  for (size_t i = 0; i < records.size(); ++i) records[i] = oga::event_record(oga::E_TAP_UP, int(i), 1000 + i, 0);
  Bytes good = batch_frame(9, records, 2000);

  ExportDecoder decoder;
  decoder.frame(capture_of(good));
  check(decoder.errors.empty() && decoder.records.size() == 3 && decoder.batches.size() == 1, "good batch decoded");

  auto rejects = [&](std::function<void(Bytes&)> spoil, bool reseal, const char* what) {
    Bytes frame = good;
    spoil(frame);
    if (reseal) oga::seal_frame(frame);
    ExportDecoder bad;
    bad.frame(capture_of(frame));
    check(!bad.errors.empty(), what);
  };
  rejects([](Bytes& f) { f[50] ^= 1; }, false, "bad FCS flagged");
  rejects([](Bytes& f) { f[24] ^= 1; }, true, "bad IPv4 checksum flagged");
  rejects([](Bytes& f) { f[22] = 63; f[24] = 0; f[25] = 0; put(f, 24, ip_checksum(&f[14], 20), 2); }, true, "TTL other than 64 flagged");
  rejects([](Bytes& f) { f[42] = 0x4E; }, true, "bad batch magic flagged");
  rejects([](Bytes& f) { f[45] = 4; }, true, "record count that does not match the length flagged");
  rejects([](Bytes& f) { f[40] = 0x12; }, true, "UDP checksum other than 0 flagged");
  TxCapture no_preamble = capture_of(good);
  no_preamble.bytes[7] = 0x55;
  ExportDecoder preamble;
  preamble.frame(no_preamble);
  check(!preamble.errors.empty(), "missing start delimiter flagged");
}

// A perfect DUT made from the model, then spoiled one way at a time
struct Synthetic {
  Scenario scenario;
  ExportDecoder decoder;
  RegisterClient client{nullptr};
  ExportMonitor monitor;
  oga::Model book;
  SimResult result;

  // an event record raised at a time and written 100 ns later, with the probes of its raise and its write
  static void add_event(ExportDecoder& decoder, int source, int code, int unit, uint64_t time, uint64_t argument,
                        Time raised, Time arrival) {
    oga::Record record = oga::event_record(code, unit, time, argument);
    decoder.records.push_back({record, arrival, 0});
    if (source >= 0) observations().raises.push_back({raised, source, code, unit, argument, int64_t(raised / 8000 - 150)});
    observations().event_writes.push_back({raised + 100 * NS, record.hi, record.lo});
  }

  void build() {
    scenario.name = "selftest";
    observations() = Observations();
    observations().raises_probed = true;
    int64_t offset = -150;
    auto stamp_of = [&](Time t) { return uint64_t(t / 8000 + offset); };
    // the core's event copy of R is 5 ticks behind the stamp domain's R that the raise probe samples
    for (int tap = 0; tap < 8; ++tap) {
      Time raised = 25 * US + tap * 100 * NS;
      add_event(decoder, 0, oga::E_TAP_UP, tap, stamp_of(raised) - 5, 0, raised, 30 * US);
    }
    for (int side = 0; side < 2; ++side)
      add_event(decoder, 1 + side, oga::E_CLEAR_DONE, side, stamp_of(112 * US) - 5, 2, 112 * US, 120 * US);
    book.clear_end(0, false);
    book.clear_end(1, false);

    std::vector<oga::Message> messages;
    for (int k = 0; k < 40; ++k) {
      oga::Message o = order(k % 4, uint16_t(8 + k % 4), uint32_t(1 + k / 4), uint16_t(k % 3), uint8_t(k % 2),
                             uint32_t(20 + k % 5), uint32_t(10 + k));
      messages.push_back(o);
      if (k % 3 == 0) messages.push_back(ack(o, oga::ACCEPT, 0));
      if (k % 7 == 0) messages.push_back(ack(o, oga::CANCEL, o.quantity));
      if (k % 11 == 0) messages.push_back(ack(o, oga::CANCEL, o.quantity));
    }
    Time t = 150 * US;
    for (oga::Message& message : messages) {
      TxFrame frame;
      frame.tap = message.tap;
      frame.message = message;
      frame.bytes = oga::build_link_frame(message);
      frame.is_message = true;
      frame.sent = true;
      frame.sfd_time = t;
      frame.end_time = t + 576 * NS;
      scenario.frames.push_back(frame);
      message.stamp = stamp_of(t);
      oga::Outcome outcome = book.process(message);
      if (outcome.has_record) decoder.records.push_back({outcome.record, t + 3 * US, 0});
      t += 700 * NS;
    }
    result.scenario = &scenario;
    result.decoder = &decoder;
    result.client = &client;
    result.monitor = &monitor;
    result.clear_symbols = 4;
    result.peek = [this](int side, uint32_t address) {
      uint32_t word0, word1;
      oga::level_words(book.level(side, int(address >> 9), int(address >> 1) & 0xFF), &word0, &word1);
      return address & 1 ? word1 : word0;
    };
  }
};

void test_comparator() {
  printf("comparator on a synthetic record stream\n");
  auto run = [](std::function<void(Synthetic&)> spoil) {
    Synthetic synthetic;
    synthetic.build();
    spoil(synthetic);
    printf("  --- comparator output ---\n");
    Comparator comparator(synthetic.result);
    int errors = comparator.run();
    printf("  -------------------------\n");
    return errors;
  };
  auto first_order = [](Synthetic& s) {
    for (size_t i = 0; i < s.decoder.records.size(); ++i)
      if (s.decoder.records[i].record.type() == oga::R_ORDER) return i;
    return size_t(0);
  };
  check(run([](Synthetic&) {}) == 0, "a perfect stream passes");
  check(run([&](Synthetic& s) { s.decoder.records[first_order(s) + 3].record.lo ^= 1; }) > 0, "a wrong quantity ahead fails");
  check(run([&](Synthetic& s) { s.decoder.records.erase(s.decoder.records.begin() + long(first_order(s)) + 5); }) > 0,
        "a missing record fails");
  check(run([&](Synthetic& s) {
          auto& records = s.decoder.records;
          std::swap(records[first_order(s) + 4], records[first_order(s) + 6]);
        }) > 0,
        "two records out of order fail");
  check(run([&](Synthetic& s) {
          oga::Record& record = s.decoder.records[first_order(s) + 8].record;
          record.set(58, 32, record.field(58, 32) + 3);
        }) > 0,
        "a stamp three ticks off fails");
  check(run([&](Synthetic& s) {
          oga::Record& record = s.decoder.records[first_order(s) + 8].record;
          record.set(58, 32, record.field(58, 32) + 2);
        }) == 0,
        "a stamp two ticks off passes");
  check(run([&](Synthetic& s) { s.decoder.records.push_back(s.decoder.records[first_order(s) + 2]); }) > 0,
        "a repeated record fails");
  check(run([](Synthetic& s) { s.decoder.records.erase(s.decoder.records.begin() + 9); }) > 0,
        "a missing CLEAR_DONE event fails");
  // an event time moved in the record and in its probed write alike
  auto event_moved = [](Synthetic& s, int ticks) {
    oga::Record& record = s.decoder.records[3].record;
    record.set(111, 64, record.field(111, 64) + uint64_t(ticks));
    observations().event_writes[3].high = record.hi;
  };
  check(run([&](Synthetic& s) { event_moved(s, 3); }) > 0, "an event record 3 ticks after its raise fails");
  check(run([&](Synthetic& s) { event_moved(s, -3); }) > 0, "an event record 3 ticks before its raise fails");
  check(run([&](Synthetic& s) { event_moved(s, 2); }) == 0, "an event record 2 ticks after its raise passes");
  check(run([](Synthetic& s) { observations().raises.erase(observations().raises.begin() + 3); }) > 0,
        "an event record without a raise fails");
  check(run([](Synthetic& s) { observations().event_writes[3].low ^= 1; }) > 0,
        "an event record that the record stage never wrote fails");
  check(run([](Synthetic& s) {
          s.decoder.records[8].record.set(1, 1, 0);
          observations().event_writes[8].low = s.decoder.records[8].record.lo;
          observations().raises[8].argument = 0;
        }) > 0,
        "a CLEAR_DONE that reports the side complete after a clear that is not a confirm fails");
  check(run([](Synthetic& s) {
          s.result.peek = [&s](int side, uint32_t address) {
            uint32_t word0, word1;
            oga::level_words(s.book.level(side, int(address >> 9), int(address >> 1) & 0xFF), &word0, &word1);
            return address == 0x20u * 2 ? (word0 ^ 1) : (address & 1 ? word1 : word0);
          };
        }) > 0,
        "an SRAM level that differs from the model fails");
  check(run([](Synthetic& s) { s.result.sram_errors[1] = 1; }) > 0, "an SRAM bus error fails");
}

// First lock at the PPS edge of 250 us, a tap disabled just before it whose TAP_DOWN is written after the step
void test_event_step() {
  printf("event raised before first lock and written after it\n");
  auto lock_run = [](bool with_step, Time written) {
    Synthetic synthetic;
    synthetic.build();
    Observations& seen = observations();
    seen.pps_cycles = 12500;
    seen.reference_edges = 1000;
    seen.pps_edges = {250 * US, 350 * US};
    synthetic.scenario.timing.second = 100 * US;
    synthetic.scenario.duration = 400 * US;
    auto stamp_of = [](Time t) { return int64_t(t / 8000 - 150); };
    const int64_t edge_raw = stamp_of(250 * US), step = -edge_raw;
    const Time step_time = 250 * US + 256 * TICK;
    seen.status_changes.push_back({step_time, oga::TS_LOCKED, edge_raw + 256});

    Transaction disable;
    RegOp op;
    op.op = 2;
    op.address = oga::reg::CONTROL;
    op.data = 0xDF;
    disable.ops = {op};
    disable.status = {oga::status::WRITE_DONE};
    disable.address = {op.address};
    disable.data = {op.data};
    disable.started = disable.sent = 247 * US;
    disable.answered = 249 * US;
    disable.purpose = PURPOSE_REQUEST;
    disable.label = "tap 5 disabled";
    synthetic.client.log.push_back(disable);

    // the TAP_DOWN raised at 248.5 us, written after the step with the step or without it
    Time raised = 248500 * NS;
    int64_t raw = stamp_of(raised) - 5;
    uint64_t time = uint64_t((with_step ? raw + step : raw) & ((int64_t(1) << 48) - 1));
    Synthetic::add_event(synthetic.decoder, 0, oga::E_TAP_DOWN, 5, time, 0x10, raised, 260 * US);
    seen.event_writes.back().time = written;
    Synthetic::add_event(synthetic.decoder, -1, oga::E_TIME_LOCKED, 0, 256, uint64_t(step), step_time, 260 * US);
    seen.event_writes.back().time = step_time + 1500 * NS;
    printf("  --- comparator output ---\n");
    Comparator comparator(synthetic.result);
    int errors = comparator.run();
    printf("  -------------------------\n");
    return errors;
  };
  check(lock_run(true, 253500 * NS) == 0, "a TAP_DOWN raised before first lock and written after it with the step passes");
  check(lock_run(false, 253500 * NS) > 0, "a TAP_DOWN raised before first lock and written after it without the step fails");
  check(lock_run(false, 251 * US) == 0, "a TAP_DOWN raised and written before the step without it passes");
  check(lock_run(true, 251 * US) > 0, "a TAP_DOWN raised and written before the step with it fails");
  observations() = Observations();
}

void test_reset_rules() {
  printf("core reset cut-off and loss record rules\n");
  check(cut_off_edges(true) == 23 && cut_off_edges(false) == 18,
        "a message with a record is cut off up to 23 edges after its pop, one without up to 18");
  oga::Record loss;
  loss.set(127, 124, oga::R_LOSS);
  loss.set(123, 120, 4);
  loss.set(119, 88, 3);
  loss.set(87, 72, 2);
  check(core_loss_mismatch(loss, 3, 2).empty(), "a loss record with the counts of the cut passes");
  check(!core_loss_mismatch(loss, 2, 2).empty() && !core_loss_mismatch(loss, 4, 2).empty(),
        "an order count one off fails");
  check(!core_loss_mismatch(loss, 3, 1).empty() && !core_loss_mismatch(loss, 3, 3).empty(),
        "an exception count one off fails");
  oga::Record events = loss;
  events.set(71, 56, 1);
  oga::Record others = loss;
  others.set(55, 48, 1);
  oga::Record cause = loss;
  cause.set(123, 120, 2);
  check(!core_loss_mismatch(events, 3, 2).empty() && !core_loss_mismatch(others, 3, 2).empty() &&
            !core_loss_mismatch(cause, 3, 2).empty(),
        "lost events, lost summaries or a cause without bit 2 fail");
  oga::Record order_record;
  order_record.set(127, 124, oga::R_ORDER);
  check(!core_loss_mismatch(order_record, 0, 0).empty(), "a record that is not a loss record fails");

  // A core reset a given number of core edges after the pop of the last order, with a loss record
  auto core_reset_run = [](int edges, long reported, bool drop_record, bool send_loss, bool held = false,
                           int write_status = 0x82) {
    Synthetic synthetic;
    synthetic.build();
    SimResult& result = synthetic.result;
    const double period = 13333.333;
    auto stamp_of = [](Time t) { return uint64_t(t / 8000 - 150); };

    // last, an order beyond the audited sessions, which changes no window entry when it is cut off
    TxFrame beyond = synthetic.scenario.frames.back();
    beyond.tap = 2;
    beyond.message = order(2, 4000, 1, 1, 0, 21, 6);
    beyond.bytes = oga::build_link_frame(beyond.message);
    beyond.sfd_time += 700 * NS;
    beyond.end_time += 700 * NS;
    synthetic.scenario.frames.push_back(beyond);
    beyond.message.stamp = stamp_of(beyond.sfd_time);
    synthetic.decoder.records.push_back({synthetic.book.process(beyond.message).record, beyond.sfd_time + 3 * US, 0});

    int last_order = -1;
    for (size_t i = 0; i < synthetic.scenario.frames.size(); ++i) {
      const TxFrame& frame = synthetic.scenario.frames[i];
      result.releases.push_back({frame.sfd_time + 1500 * NS, frame.tap, core_type_code(frame.message.type),
                                 frame.message.session, frame.message.sequence});
      if (frame.message.is_order()) last_order = int(i);
    }
    result.releases_recorded = true;
    result.core_period = period;
    Time reset = result.releases[size_t(last_order)].time + Time(edges * period);
    result.probes.push_back({"core", -1, true, reset});
    result.probes.push_back({"core", -1, false, reset + RESET_LENGTH});
    if (write_status >= 0) {
      Transaction write;
      RegOp op;
      op.op = 2;
      op.address = oga::reg::DOMAIN_RESET;
      op.data = 1;
      write.ops = {op};
      write.status = {uint8_t(write_status)};
      write.address = {op.address};
      write.data = {op.data};
      write.started = write.sent = reset - RESET_DELAY - 500 * NS;
      write.answered = reset - RESET_DELAY + 4 * US;
      write.purpose = PURPOSE_REQUEST;
      write.label = "core reset write";
      synthetic.client.log.push_back(write);
    }
    CoreResetProbe probe;
    probe.time = reset;
    probe.phase = (edges + 5) % 6;
    probe.held = held;
    result.core_reset_probes.push_back(probe);
    auto& records = synthetic.decoder.records;
    if (drop_record)
      for (size_t k = records.size(); k-- > 0;)
        if (records[k].record.type() == oga::R_ORDER) {
          records.erase(records.begin() + long(k));
          break;
        }
    if (send_loss) {
      oga::Record loss;
      loss.set(127, 124, oga::R_LOSS);
      loss.set(123, 120, 4);
      loss.set(119, 88, uint64_t(reported));
      loss.set(47, 0, stamp_of(reset + RESET_LENGTH));
      records.push_back({loss, reset + 12 * US, 0});
    }
    for (int side = 0; side < 2; ++side)
      Synthetic::add_event(synthetic.decoder, 1 + side, oga::E_CLEAR_DONE, side, stamp_of(reset + 140 * US) - 5, 2,
                           reset + 140 * US, reset + 150 * US);
    observations().status_words.push_back(reset + RESET_LENGTH + 40 * NS);
    result.peek = [](int, uint32_t address) {
      uint32_t word0, word1;
      oga::level_words(oga::Level(), &word0, &word1);
      return address & 1 ? word1 : word0;
    };
    printf("  --- comparator output ---\n");
    Comparator comparator(result);
    int errors = comparator.run();
    printf("  -------------------------\n");
    return errors;
  };
  check(core_reset_run(23, 1, true, true) == 0, "an order popped 23 edges before a core reset is cut off and counted");
  check(core_reset_run(23, 2, true, true) > 0, "a loss record that counts one order too many fails");
  check(core_reset_run(23, 1, false, true) > 0, "a record of a cut-off order fails");
  check(core_reset_run(23, 1, true, false) > 0, "a cut without a loss record fails");
  check(core_reset_run(24, 1, true, true) > 0, "an order popped 24 edges before the reset is not cut off");
  check(core_reset_run(23, 1, true, true, false, -1) > 0, "a core reset that no DOMAIN_RESET write asked for fails");
  check(core_reset_run(23, 1, true, true, false, 0xC2) > 0, "a core reset after a DOMAIN_RESET write answered BUSY fails");
  check(core_reset_run(29, 1, true, true, true) == 0,
        "with a record held behind a loss record, an order popped 29 edges before a core reset is cut off");
  check(core_reset_run(30, 1, true, true, true) > 0,
        "with a record held behind a loss record, an order popped 30 edges before the reset is not cut off");
  check(core_reset_run(29, 1, true, true, false) > 0, "without a held record, an order popped 29 edges before is not cut off");

  // the model after a device reset
  oga::Model model;
  model.clear_end(0, true);
  model.clear_end(1, true);
  oga::Message first;
  first.session = 9;
  first.sequence = 4;
  first.symbol = 2;
  first.price = 70;
  first.quantity = 5;
  first.stamp = 1000;
  model.process(first);
  oga::Message accept = first;
  accept.tap = 4;
  accept.type = oga::ACCEPT;
  accept.stamp = 1700;
  bool paired = model.process(accept).ack_outcome == oga::ACK_FIRST;
  model.band_move(0, 2, 100);
  model.core_reset();
  bool kept = model.session(9).started && model.histogram(0, oga::histogram_bin(700)) == 1 && model.band_base(0, 2) == 100;
  model.device_reset();
  accept.stamp = 2000;
  bool never_seen = model.process(accept).ack_outcome == oga::ACK_NEVER_SEEN;
  check(paired && kept && never_seen && model.histogram(0, oga::histogram_bin(700)) == 0 && model.band_base(0, 2) == 0 &&
            model.clearing(0) && model.clearing(1) && model.book_incomplete(0),
        "a core reset keeps windows, histograms and bases, a device reset empties them and starts a clear");
}

void test_first_lock() {
  printf("first lock next to an accepted TIME_SECONDS write\n");

  // PPS edges every 100 us from 300 us, one write placed against the first
  auto first_lock = [](Time after, std::string* refusal) {
    Observations saved = observations();
    Observations& seen = observations();
    seen = Observations();
    seen.pps_cycles = 12500;
    seen.reference_edges = 1000;
    for (Time edge = 300 * US; edge < 1 * MS; edge += 100 * US) seen.pps_edges.push_back(edge);
    Time arrival = 300 * US + after;
    seen.time_accesses.push_back({arrival, true, 0x24, 900});

    Scenario scenario;
    scenario.duration = 1 * MS;
    scenario.timing.second = 100 * US;
    RegisterClient client(nullptr);
    Transaction write;
    RegOp op;
    op.op = 2;
    op.address = 0x24;
    op.data = 900;
    write.ops = {op};
    write.status = {oga::status::WRITE_DONE};
    write.started = arrival - 2 * US;
    write.answered = arrival + 2 * US;
    write.label = "TIME_SECONDS write";
    client.log.push_back(write);
    SimResult result;
    result.scenario = &scenario;
    result.client = &client;

    TimeCheck reference;
    reference.info = [](const std::string&) {};
    reference.error = [refusal](const std::string& text) {
      if (refusal->empty()) *refusal = text;
    };
    reference.build(result, 8000.0, 0);
    observations() = saved;

    // the lock edge, 256 ticks before its TIME_LOCKED window opens
    std::vector<TimeCheck::Event> events = reference.expected_events();
    return events.empty() ? NEVER : events[0].from - 256 * TICK;
  };

  std::string refusal;
  check(first_lock(-64 * NS, &refusal) == 400 * US && refusal.empty(), "a write 64 ns before an edge keeps it from locking");
  check(first_lock(0, &refusal) == 400 * US && refusal.empty(), "a write at the edge keeps it from locking");
  check(first_lock(16 * NS, &refusal) == NEVER && refusal.find("too close") != std::string::npos,
        "a write 16 ns after the edge is too close to predict");
  printf("    %s\n", refusal.c_str());
  refusal.clear();
  check(first_lock(40 * NS, &refusal) == NEVER && !refusal.empty(), "a write 40 ns after the edge is too close to predict");
  refusal.clear();
  check(first_lock(48 * NS, &refusal) == 300 * US && refusal.empty(), "a write 48 ns after the edge leaves it to lock");
}

}  // namespace

int run_selftest() {
  test_frames();
  test_model();
  test_decoder();
  test_rgmii();
  test_comparator();
  timing_selftest(check);
  test_first_lock();
  test_event_step();
  test_reset_rules();
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

}  // namespace tb
