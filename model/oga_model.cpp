// Order gateway auditor reference model
#include "oga_model.h"

#include <cstdio>
#include <cstring>

namespace oga {

// record bits

uint64_t Record::field(int msb, int lsb) const {
  uint64_t value = 0;
  for (int bit = msb; bit >= lsb; --bit) {
    uint64_t word = bit >= 64 ? hi : lo;
    value = (value << 1) | ((word >> (bit & 63)) & 1);
  }
  return value;
}

void Record::set(int msb, int lsb, uint64_t value) {
  for (int bit = lsb; bit <= msb; ++bit) {
    uint64_t& word = bit >= 64 ? hi : lo;
    uint64_t mask = uint64_t(1) << (bit & 63);
    if ((value >> (bit - lsb)) & 1)
      word |= mask;
    else
      word &= ~mask;
  }
}

Record Record::from_bytes(const uint8_t* bytes) {
  Record record;
  for (int i = 0; i < 8; ++i) record.hi = (record.hi << 8) | bytes[i];
  for (int i = 8; i < 16; ++i) record.lo = (record.lo << 8) | bytes[i];
  return record;
}

void Record::to_bytes(uint8_t* bytes) const {
  for (int i = 0; i < 8; ++i) bytes[i] = uint8_t(hi >> (56 - 8 * i));
  for (int i = 0; i < 8; ++i) bytes[8 + i] = uint8_t(lo >> (56 - 8 * i));
}

std::string Record::hex() const {
  char text[40];
  snprintf(text, sizeof text, "%016llx%016llx", (unsigned long long)hi, (unsigned long long)lo);
  return text;
}

std::string Message::describe() const {
  char text[160];
  snprintf(text, sizeof text, "tap %d type 0x%02x session %u seq %u symbol %u side %u price %u qty %u stamp %llu",
           tap, type, session, sequence, symbol, side, price, quantity, (unsigned long long)stamp);
  return text;
}

// link frames

uint32_t crc32(const uint8_t* data, size_t length) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; ++i) {
      uint32_t c = i;
      for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      table[i] = c;
    }
    ready = true;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

bool type_valid_for_tap(int tap, uint8_t type) {
  if (tap < GATEWAYS) return type == NEW_LIMIT || type == NEW_IOC;
  return type >= ACCEPT && type <= DUPLICATE_REJECT;
}

static void put_be(std::vector<uint8_t>& frame, size_t offset, uint64_t value, int bytes) {
  for (int i = 0; i < bytes; ++i) frame[offset + i] = uint8_t(value >> (8 * (bytes - 1 - i)));
}

static uint64_t get_be(const std::vector<uint8_t>& frame, size_t offset, int bytes) {
  uint64_t value = 0;
  for (int i = 0; i < bytes; ++i) value = (value << 8) | frame[offset + i];
  return value;
}

void seal_frame(std::vector<uint8_t>& frame) {
  uint32_t fcs = crc32(frame.data(), frame.size() - 4);
  for (int i = 0; i < 4; ++i) frame[frame.size() - 4 + i] = uint8_t(fcs >> (8 * i));
}

std::vector<uint8_t> build_link_frame(const Message& message, size_t length) {
  std::vector<uint8_t> frame(length < 38 ? 38 : length, 0);
  put_be(frame, 0, 0x020000001000ull + message.tap, 6);
  put_be(frame, 6, 0x020000002000ull + message.tap, 6);
  put_be(frame, 12, 0x88B5, 2);
  frame[14] = 1;
  frame[15] = message.type;
  put_be(frame, 16, message.session, 2);
  put_be(frame, 18, message.sequence, 4);
  put_be(frame, 22, message.symbol, 2);
  frame[24] = message.side;
  frame[25] = 0;
  put_be(frame, 26, message.price, 4);
  put_be(frame, 30, message.quantity, 4);
  frame.resize(length);
  seal_frame(frame);
  return frame;
}

// reception stops at byte 128, so a longer frame fails on a receive error in its first 128 bytes only
Verdict classify_frame(int tap, const std::vector<uint8_t>& frame, int receive_error_byte, Message* message) {
  size_t length = frame.size();
  if (length > 128) return receive_error_byte >= 0 && receive_error_byte < 128 ? V_FCS_ERROR : V_OVERSIZE;
  if (receive_error_byte >= 0 || length < 4) return V_FCS_ERROR;
  uint32_t fcs = uint32_t(get_be(frame, length - 4, 4));
  fcs = ((fcs & 0xFF) << 24) | ((fcs & 0xFF00) << 8) | ((fcs >> 8) & 0xFF00) | (fcs >> 24);
  if (crc32(frame.data(), length - 4) != fcs) return V_FCS_ERROR;
  if (length < 64) return V_RUNT;
  if (get_be(frame, 12, 2) != 0x88B5 || frame[14] != 1) return V_FOREIGN;
  if (frame[24] > 1 || !type_valid_for_tap(tap, frame[15])) return V_BAD_TYPE;
  if (message) {
    message->tap = tap;
    message->type = frame[15];
    message->session = uint16_t(get_be(frame, 16, 2));
    message->sequence = uint32_t(get_be(frame, 18, 4));
    message->symbol = uint16_t(get_be(frame, 22, 2));
    message->side = frame[24];
    message->price = uint32_t(get_be(frame, 26, 4));
    message->quantity = uint32_t(get_be(frame, 30, 4));
  }
  return V_ACCEPTED;
}

const char* verdict_name(Verdict verdict) {
  switch (verdict) {
    case V_ACCEPTED: return "accepted";
    case V_FCS_ERROR: return "fcs_errors";
    case V_RUNT: return "runts";
    case V_OVERSIZE: return "oversize";
    case V_FOREIGN: return "foreign";
    case V_BAD_TYPE: return "bad_type";
    case V_STOP_DROP: return "stop_drops";
  }
  return "?";
}

// record layout

Record order_record(const Message& message, int order_class, int position_status, int time_status,
                    uint64_t time, uint32_t quantity_ahead) {
  Record record;
  record.set(127, 124, R_ORDER);
  record.set(123, 121, order_class);
  record.set(120, 119, message.gateway());
  record.set(118, 118, message.side);
  record.set(117, 115, position_status);
  record.set(114, 113, time_status);
  record.set(112, 112, message.late);
  record.set(111, 102, message.session & 0x3FF);
  record.set(101, 70, message.sequence);
  record.set(69, 60, message.symbol & 0x3FF);
  record.set(59, 59, message.type == NEW_IOC);
  record.set(58, 32, time & 0x7FFFFFF);
  record.set(31, 0, quantity_ahead);
  return record;
}

Record exception_record(const Message& message, int reason, int time_status, uint64_t time) {
  Record record;
  record.set(127, 124, R_EXCEPTION);
  record.set(123, 122, reason);
  record.set(121, 119, message.type - 0x10);
  record.set(118, 117, message.gateway());
  record.set(116, 116, message.side);
  record.set(115, 114, time_status);
  record.set(113, 113, message.late);
  record.set(112, 97, message.session);
  record.set(96, 65, message.sequence);
  record.set(64, 38, time & 0x7FFFFFF);
  record.set(37, 6, message.quantity);
  return record;
}

Record event_record(int code, int unit, uint64_t time, uint64_t argument) {
  Record record;
  record.set(127, 124, R_EVENT);
  record.set(123, 116, code);
  record.set(115, 112, unit);
  record.set(111, 64, time & 0xFFFFFFFFFFFFull);
  record.set(63, 0, argument);
  return record;
}

const char* class_name(int order_class) {
  static const char* names[] = {"IN_ORDER", "GAP", "DUPLICATE", "REORDER", "OVERFLOW", "BEHIND", "NO_SESSION", "?"};
  return names[order_class & 7];
}

const char* position_name(int position_status) {
  static const char* names[] = {"EXACT", "INCOMPLETE", "CLAMPED", "INCOMPLETE_CLAMPED",
                                "OUT_OF_BAND", "NO_SYMBOL", "NOT_VALID", "PARITY"};
  return names[position_status & 7];
}

const char* event_name(int code) {
  switch (code) {
    case E_TAP_DOWN: return "TAP_DOWN";
    case E_TAP_UP: return "TAP_UP";
    case E_TIME_LOCKED: return "TIME_LOCKED";
    case E_HOLDOVER_ENTER: return "HOLDOVER_ENTER";
    case E_HOLDOVER_EXIT: return "HOLDOVER_EXIT";
    case E_CLEAR_DONE: return "CLEAR_DONE";
    case E_BAND_MOVED: return "BAND_MOVED";
    case E_BAND_LOADED: return "BAND_LOADED";
  }
  return "unknown";
}

std::string describe_record(const Record& record) {
  char text[320];
  switch (record.type()) {
    case R_ORDER:
      snprintf(text, sizeof text,
               "order class %s gw %llu side %llu pos %s ts %llu late %llu session %llu seq %llu symbol %llu ioc %llu "
               "time %llu ahead %llu",
               class_name(int(record.field(123, 121))), (unsigned long long)record.field(120, 119),
               (unsigned long long)record.field(118, 118), position_name(int(record.field(117, 115))),
               (unsigned long long)record.field(114, 113), (unsigned long long)record.field(112, 112),
               (unsigned long long)record.field(111, 102), (unsigned long long)record.field(101, 70),
               (unsigned long long)record.field(69, 60), (unsigned long long)record.field(59, 59),
               (unsigned long long)record.field(58, 32), (unsigned long long)record.field(31, 0));
      break;
    case R_EXCEPTION:
      snprintf(text, sizeof text,
               "exception reason %llu ack %llu gw %llu side %llu ts %llu late %llu session %llu seq %llu time %llu "
               "qty %llu reserved %llu",
               (unsigned long long)record.field(123, 122), (unsigned long long)record.field(121, 119),
               (unsigned long long)record.field(118, 117), (unsigned long long)record.field(116, 116),
               (unsigned long long)record.field(115, 114), (unsigned long long)record.field(113, 113),
               (unsigned long long)record.field(112, 97), (unsigned long long)record.field(96, 65),
               (unsigned long long)record.field(64, 38), (unsigned long long)record.field(37, 6),
               (unsigned long long)record.field(5, 0));
      break;
    case R_EVENT:
      snprintf(text, sizeof text, "event %s unit %llu time %llu arg 0x%llx", event_name(int(record.field(123, 116))),
               (unsigned long long)record.field(115, 112), (unsigned long long)record.field(111, 64),
               (unsigned long long)record.field(63, 0));
      break;
    case R_LOSS:
      snprintf(text, sizeof text, "loss cause %llu orders %llu exceptions %llu events %llu other %llu time %llu",
               (unsigned long long)record.field(123, 120), (unsigned long long)record.field(119, 88),
               (unsigned long long)record.field(87, 72), (unsigned long long)record.field(71, 56),
               (unsigned long long)record.field(55, 48), (unsigned long long)record.field(47, 0));
      break;
    case R_SUMMARY:
      snprintf(text, sizeof text, "summary ts %llu time %llu folded %llu %llu %llu %llu",
               (unsigned long long)record.field(123, 122), (unsigned long long)record.field(121, 95),
               (unsigned long long)record.field(79, 60), (unsigned long long)record.field(59, 40),
               (unsigned long long)record.field(39, 20), (unsigned long long)record.field(19, 0));
      break;
    default:
      snprintf(text, sizeof text, "record of unknown type %d: %s", record.type(), record.hex().c_str());
  }
  return text;
}

// histogram bins

int histogram_bin(uint32_t latency) {
  if (latency < 16) return int(latency);
  int top = 31 - __builtin_clz(latency);
  int mantissa = int((latency >> (top - 4)) & 15);
  return 16 + 16 * (top - 4) + mantissa;
}

bool histogram_bin_safe(uint32_t latency, int margin) {
  if (latency < uint32_t(margin) || latency > 0xFFFFFFFFu - uint32_t(margin)) return false;
  int bin = histogram_bin(latency);
  return histogram_bin(latency - margin) == bin && histogram_bin(latency + margin) == bin;
}

// level words in the SRAM

void level_words(const Level& level, uint32_t* word0, uint32_t* word1) {
  uint32_t low = level.quantity & 0x3FFFF;
  uint32_t high = (level.quantity >> 18) & 0x3FFF;
  high |= uint32_t(level.clamped) << 14;
  high |= uint32_t(level.incomplete) << 15;
  int ones = __builtin_popcount(low) + __builtin_popcount(high);
  high |= uint32_t((ones & 1) ^ level.parity_bad) << 17;
  *word0 = low;
  *word1 = high;
}

bool level_parity_ok(uint32_t word0, uint32_t word1) {
  if (word1 & (1u << 16)) return false;
  return ((__builtin_popcount(word0 & 0x3FFFF) + __builtin_popcount(word1 & 0x3FFFF)) & 1) == 0;
}

// model

Model::Model(int sessions)
    : sessions_(sessions), sessions_state_(sessions), book_(size_t(SIDES) * SYMBOLS * TICKS) {}

const Level& Model::level(int side, int symbol, int tick) const {
  return book_[(size_t(side) * SYMBOLS + symbol) * TICKS + tick];
}

uint64_t Model::record_time(uint64_t stamp) const { return uint64_t(int64_t(stamp) + time_offset); }

bool Model::position(const Message& message, int* tick) const {
  if (message.symbol >= SYMBOLS) return false;
  uint32_t offset = message.price - base_[message.side][message.symbol];
  if (offset > 255) return false;
  *tick = int(offset);
  return true;
}

int Model::level_status(int side, const Level& level) const {
  bool incomplete = level.incomplete || incomplete_[side];
  if (incomplete && level.clamped) return P_INCOMPLETE_CLAMPED;
  if (level.clamped) return P_CLAMPED;
  if (incomplete) return P_INCOMPLETE;
  return P_EXACT;
}

Outcome Model::process(const Message& message) {
  return message.is_order() ? process_order(message) : process_ack(message);
}

Outcome Model::process_order(const Message& message) {
  Outcome outcome;
  int order_class;
  Entry* entry = nullptr;

  // class the sequence
  if (message.session >= sessions_) {
    order_class = NO_SESSION;
  } else {
    Session& session = sessions_state_[message.session];
    Entry& slot = session.window[message.sequence % WINDOW];
    int32_t difference = int32_t(message.sequence - session.next);
    if (!session.started) {
      order_class = IN_ORDER;
      session.started = true;
      session.next = message.sequence + 1;
      entry = &slot;
    } else if (difference < -WINDOW) {
      order_class = BEHIND;
    } else if (difference < 0 && slot.valid && slot.sequence == message.sequence) {
      order_class = DUPLICATE;
    } else if (difference >= WINDOW || (slot.valid && slot.sequence != message.sequence && !slot.first_ack)) {
      order_class = OVERFLOW;
      if (difference >= 0) session.next = message.sequence + 1;
      entry = &slot;
    } else if (difference < 0) {
      order_class = REORDER;
      entry = &slot;
    } else if (difference > 0) {
      order_class = GAP;
      session.next = message.sequence + 1;
      entry = &slot;
    } else {
      order_class = IN_ORDER;
      session.next = message.sequence + 1;
      entry = &slot;
    }
  }

  // write the window entry
  if (entry) {
    *entry = Entry();
    entry->stamp = uint32_t(message.stamp);
    entry->sequence = message.sequence;
    entry->gateway = message.gateway();
    entry->valid = true;
  }

  // position and book
  int side = message.side;
  int tick = 0;
  int position_status;
  uint32_t ahead = 0;
  if (!book_valid(side)) {
    position_status = P_NOT_VALID;
  } else if (message.symbol >= SYMBOLS) {
    position_status = P_NO_SYMBOL;
  } else if (!position(message, &tick)) {
    position_status = P_OUT_OF_BAND;
  } else {
    Level& level = book_[(size_t(side) * SYMBOLS + message.symbol) * TICKS + tick];
    position_status = level.parity_bad ? P_PARITY : level_status(side, level);
    if (level.parity_bad) side_counters_[side][BK_PARITY]++;
    ahead = level.quantity;
    bool addable = order_class == IN_ORDER || order_class == GAP || order_class == REORDER || order_class == OVERFLOW;
    if (message.type == NEW_LIMIT && addable) {
      uint64_t sum = uint64_t(level.quantity) + message.quantity;
      level.quantity = sum > 0xFFFFFFFFull ? 0xFFFFFFFFu : uint32_t(sum);
      level.parity_bad = false;
      if (level.quantity == 0) level.clamped = false;
      entry->in_book[side] = true;
      side_counters_[side][BK_UPDATES]++;
      outcome.added = true;
    }
  }

  gateway_counters_[message.gateway()][GW_ORDERS]++;
  gateway_counters_[message.gateway()][GW_CLASS + order_class]++;

  outcome.has_record = true;
  outcome.order_class = order_class;
  outcome.position_status = position_status;
  outcome.quantity_ahead = ahead;
  outcome.record = order_record(message, order_class, position_status, time_status, record_time(message.stamp), ahead);
  return outcome;
}

void Model::subtract(int side, int symbol, int tick, uint32_t quantity, Outcome* outcome) {
  Level& level = book_[(size_t(side) * SYMBOLS + symbol) * TICKS + tick];
  if (level.parity_bad) side_counters_[side][BK_PARITY]++;
  level.parity_bad = false;
  if (quantity > level.quantity) {
    level.quantity = 0;
    level.clamped = true;
    side_counters_[side][BK_CLAMPS]++;
    outcome->clamped = true;
  } else {
    level.quantity -= quantity;
    if (level.quantity == 0) level.clamped = false;
  }
  side_counters_[side][BK_UPDATES]++;
  outcome->subtracted = true;
}

Outcome Model::process_ack(const Message& message) {
  Outcome outcome;
  int gateway = message.gateway();
  int result;
  Entry* entry = nullptr;

  // match against the window
  if (message.session >= sessions_) {
    result = ACK_NO_SESSION;
  } else {
    Session& session = sessions_state_[message.session];
    Entry& slot = session.window[message.sequence % WINDOW];
    int32_t difference = int32_t(message.sequence - session.next);
    if (!session.started || difference >= 0) {
      result = ACK_NEVER_SEEN;
    } else if (difference < -WINDOW) {
      result = ACK_EXPIRED;
    } else if (!slot.valid || slot.sequence != message.sequence) {
      result = ACK_NEVER_SEEN;
    } else if (message.type == DUPLICATE_REJECT) {
      result = ACK_ORDINARY;
      entry = &slot;
    } else if ((message.type == ACCEPT && slot.seen_accept) || (message.type == REJECT && slot.seen_reject) ||
               (message.type == CANCEL && slot.seen_cancel)) {
      result = ACK_REPEAT;
    } else if (!slot.first_ack) {
      result = ACK_FIRST;
      entry = &slot;
    } else {
      result = ACK_LATER;
      entry = &slot;
    }
  }
  outcome.ack_outcome = result;

  // counters, latency and flags
  switch (result) {
    case ACK_NO_SESSION:
    case ACK_NEVER_SEEN:
    case ACK_REPEAT: {
      int reason = result == ACK_NO_SESSION ? X_NO_SESSION : result == ACK_REPEAT ? X_REPEAT : X_NEVER_SEEN;
      gateway_counters_[gateway][GW_EXCEPTIONS]++;
      outcome.has_record = true;
      outcome.record = exception_record(message, reason, time_status, record_time(message.stamp));
      return outcome;
    }
    case ACK_EXPIRED:
      gateway_counters_[gateway][GW_EXPIRED]++;
      break;
    case ACK_ORDINARY:
      gateway_counters_[entry->gateway][GW_LATER_ACKS]++;
      return outcome;
    case ACK_FIRST: {
      uint32_t latency = uint32_t(message.stamp) - entry->stamp;
      uint32_t& bin = histogram_[entry->gateway][histogram_bin(latency)];
      if (bin != 0xFFFFFFFFu) bin++;
      outcome.bin_gateway = entry->gateway;
      outcome.bin = histogram_bin(latency);
      entry->first_ack = true;
      gateway_counters_[entry->gateway][GW_FIRST_ACKS]++;
      outcome.latency = latency;
      outcome.latency_valid = true;
      break;
    }
    case ACK_LATER:
      gateway_counters_[entry->gateway][GW_LATER_ACKS]++;
      break;
  }
  if (entry) {
    if (message.type == ACCEPT) entry->seen_accept = true;
    if (message.type == REJECT) entry->seen_reject = true;
    if (message.type == CANCEL) entry->seen_cancel = true;
  }

  // book effect
  bool removes = message.type == REJECT || message.type == FILL || message.type == CANCEL;
  if (!removes) return outcome;
  int side = message.side;
  bool in_book = result == ACK_EXPIRED || (entry && entry->in_book[side]);
  int tick = 0;
  if (in_book && book_valid(side) && position(message, &tick)) subtract(side, message.symbol, tick, message.quantity, &outcome);
  if (entry && message.type != FILL) entry->in_book[side] = false;
  return outcome;
}

// A tap that is down when the clear starts spoils a confirm as one that goes down during it does.
void Model::clear_start(int side) {
  clearing_[side] = true;
  clear_spoiled_[side] = taps_down_ != 0;
  for (Session& session : sessions_state_)
    for (Entry& entry : session.window) entry.in_book[side] = false;
}

void Model::clear_end(int side, bool confirm) {
  clearing_[side] = false;
  for (int symbol = 0; symbol < SYMBOLS; ++symbol)
    for (int tick = 0; tick < TICKS; ++tick) book_[(size_t(side) * SYMBOLS + symbol) * TICKS + tick] = Level();
  incomplete_[side] = !confirm || clear_spoiled_[side];
  clear_spoiled_[side] = false;
  side_counters_[side][BK_CLEARS]++;
}

void Model::force_book_valid(int side, bool valid) { clearing_[side] = !valid; }

uint64_t Model::band_move(int side, int symbol, uint32_t new_base) {
  Level* levels = &book_[(size_t(side) * SYMBOLS + symbol) * TICKS];
  std::array<Level, TICKS> old;
  for (int tick = 0; tick < TICKS; ++tick) old[tick] = levels[tick];
  int64_t change = int32_t(new_base - base_[side][symbol]);
  bool kept[TICKS] = {};
  for (int tick = 0; tick < TICKS; ++tick) {
    int64_t source = tick + change;
    if (source >= 0 && source < TICKS) {
      levels[tick] = old[source];
      kept[source] = true;
    } else {
      levels[tick] = Level();
      levels[tick].incomplete = true;
    }
  }
  uint64_t dropped = 0;
  for (int tick = 0; tick < TICKS; ++tick)
    if (!kept[tick]) dropped += old[tick].quantity;
  base_[side][symbol] = new_base;
  side_counters_[side][BK_MOVES]++;
  side_counters_[side][BK_DROPPED] += uint32_t(dropped);
  return dropped & 0xFFFFFFFFFFFFull;
}

void Model::level_load(int side, int symbol, int tick, uint32_t value) {
  Level& level = book_[(size_t(side) * SYMBOLS + symbol) * TICKS + tick];
  level.quantity = value;
  level.clamped = false;
  level.incomplete = false;
  level.parity_bad = false;
}

// A flipped stored bit changes the field it lands in and spoils the parity until the level is written.
bool Model::flip(int side, int symbol, int tick, int word, int bit) {
  Level& level = book_[(size_t(side) * SYMBOLS + symbol) * TICKS + tick];
  if (word == 0 && bit >= 0 && bit < 18)
    level.quantity ^= 1u << bit;
  else if (word == 1 && bit >= 0 && bit < 14)
    level.quantity ^= 1u << (18 + bit);
  else if (word == 1 && bit == 14)
    level.clamped = !level.clamped;
  else if (word == 1 && bit == 15)
    level.incomplete = !level.incomplete;
  else if (!(word == 1 && bit == 17))
    return false;
  level.parity_bad = !level.parity_bad;
  return true;
}

void Model::level_read(int side, int symbol, int tick) {
  if (book_valid(side) && level(side, symbol, tick).parity_bad) side_counters_[side][BK_PARITY]++;
}

void Model::set_load_mode(int side, bool on) { load_mode_[side] = on; }

void Model::write_band_base(int side, int symbol, uint32_t base) { base_[side][symbol] = base; }

void Model::tap_down() {
  for (int side = 0; side < SIDES; ++side) {
    incomplete_[side] = true;
    if (clearing_[side]) clear_spoiled_[side] = true;
  }
}

void Model::set_tap_down(int tap, bool down) {
  if (tap < 0 || tap >= TAPS) return;
  if (down)
    taps_down_ |= 1u << tap;
  else
    taps_down_ &= ~(1u << tap);
}

void Model::uncount_bin(int gateway, int bin) {
  if (histogram_[gateway][bin] != 0 && histogram_[gateway][bin] != UINT32_MAX) histogram_[gateway][bin]--;
}

void Model::histogram_clear(unsigned mask) {
  for (int gateway = 0; gateway < GATEWAYS; ++gateway)
    if (mask & (1u << gateway)) memset(histogram_[gateway], 0, sizeof histogram_[gateway]);
}

void Model::core_reset() {
  memset(gateway_counters_, 0, sizeof gateway_counters_);
  memset(side_counters_, 0, sizeof side_counters_);
  // keep down_events with the admission state
  for (int tap = 0; tap < TAPS; ++tap) tap_counters_[tap][TAP_LATE] = 0;
}

// Every store starts empty after the device reset: windows, session state, histograms, counters, band
// bases and both books, which then clear as at power-up.
void Model::device_reset() {
  int status = time_status;
  *this = Model(sessions_);
  time_status = status;
  clear_start(0);
  clear_start(1);
}

void Model::count_frame(int tap, Verdict verdict) {
  static const int index[] = {TAP_FRAMES, TAP_FCS_ERRORS, TAP_RUNTS, TAP_OVERSIZE, TAP_FOREIGN, TAP_BAD_TYPE, TAP_STOP_DROPS};
  tap_counters_[tap][index[verdict]]++;
}

void Model::count_down_event(int tap) { tap_counters_[tap][TAP_DOWN_EVENTS]++; }

void Model::count_late(int tap) { tap_counters_[tap][TAP_LATE]++; }

}  // namespace oga
