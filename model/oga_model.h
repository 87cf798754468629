// Order gateway auditor reference model
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace oga {

constexpr int TAPS = 8;
constexpr int GATEWAYS = 4;
constexpr int SIDES = 2;
constexpr int SYMBOLS = 1024;
constexpr int TICKS = 256;
constexpr int WINDOW = 32;
constexpr int BINS = 512;
constexpr int RECORD_BYTES = 16;

enum MessageType : uint8_t {
  NEW_LIMIT = 0x01,
  NEW_IOC = 0x02,
  ACCEPT = 0x11,
  REJECT = 0x12,
  FILL = 0x13,
  CANCEL = 0x14,
  DUPLICATE_REJECT = 0x15,
};

enum OrderClass { IN_ORDER = 0, GAP = 1, DUPLICATE = 2, REORDER = 3, OVERFLOW = 4, BEHIND = 5, NO_SESSION = 6 };

enum AckOutcome { ACK_FIRST, ACK_LATER, ACK_EXPIRED, ACK_NEVER_SEEN, ACK_REPEAT, ACK_NO_SESSION, ACK_ORDINARY };

enum ExceptionReason { X_NEVER_SEEN = 0, X_REPEAT = 1, X_NO_SESSION = 2 };

enum PositionStatus {
  P_EXACT = 0,
  P_INCOMPLETE = 1,
  P_CLAMPED = 2,
  P_INCOMPLETE_CLAMPED = 3,
  P_OUT_OF_BAND = 4,
  P_NO_SYMBOL = 5,
  P_NOT_VALID = 6,
  P_PARITY = 7,
};

enum TimeStatus { TS_LOCKED = 0, TS_UNLOCKED = 1, TS_HOLDOVER = 2 };

enum RecordType { R_ORDER = 1, R_EXCEPTION = 2, R_EVENT = 3, R_LOSS = 4, R_SUMMARY = 5 };

enum EventCode {
  E_TAP_DOWN = 0x01,
  E_TAP_UP = 0x02,
  E_TIME_LOCKED = 0x10,
  E_HOLDOVER_ENTER = 0x11,
  E_HOLDOVER_EXIT = 0x12,
  E_CLEAR_DONE = 0x20,
  E_BAND_MOVED = 0x21,
  E_BAND_LOADED = 0x22,
};

// V_STOP_DROP is never a frame's class, only the count of a message that its stopped clock left unwritten.
enum Verdict { V_ACCEPTED, V_FCS_ERROR, V_RUNT, V_OVERSIZE, V_FOREIGN, V_BAD_TYPE, V_STOP_DROP };

// register blocks
enum TapRegister { TAP_STATUS = 0, TAP_FRAMES = 1, TAP_FCS_ERRORS = 2, TAP_RUNTS = 3, TAP_OVERSIZE = 4,
                   TAP_FOREIGN = 5, TAP_BAD_TYPE = 6, TAP_FIFO_DROPS = 7, TAP_LATE = 8, TAP_DOWN_EVENTS = 9,
                   TAP_STOP_DROPS = 10 };
enum GatewayRegister { GW_ORDERS = 0, GW_FIRST_ACKS = 1, GW_LATER_ACKS = 2, GW_EXPIRED = 3, GW_EXCEPTIONS = 4,
                       GW_FOLDED = 5, GW_CLASS = 8 };
enum SideRegister { BK_UPDATES = 0, BK_CLAMPS = 1, BK_MOVES = 2, BK_DROPPED = 3, BK_PARITY = 4, BK_CLEARS = 5 };
enum RecordRegister { RC_SENT = 0, RC_LOST = 5, RC_BATCHES = 10, RC_ANSWERED = 11, RC_REQUESTS_DROPPED = 12,
                      RC_FRAMES_DROPPED = 13 };

namespace reg {
constexpr uint32_t ID = 0x000000;
constexpr uint32_t BUILD = 0x000001;
constexpr uint32_t STATUS = 0x000002;
constexpr uint32_t CONTROL = 0x000003;
constexpr uint32_t SCRATCH = 0x000004;
constexpr uint32_t DOMAIN_RESET = 0x000005;
constexpr uint32_t MAC_ADDRESS_LOW = 0x000008;
constexpr uint32_t MAC_ADDRESS_HIGH = 0x000009;
constexpr uint32_t IP_ADDRESS = 0x00000A;
constexpr uint32_t HOST_MAC_LOW = 0x00000B;
constexpr uint32_t HOST_MAC_HIGH = 0x00000C;
constexpr uint32_t HOST_IP = 0x00000D;
constexpr uint32_t PORTS = 0x00000E;
constexpr uint32_t FLUSH_TICKS = 0x00000F;
constexpr uint32_t BOOK_COMMAND = 0x000010;
constexpr uint32_t MOVE_BASE = 0x000011;
constexpr uint32_t MOVE_COMMAND = 0x000012;
constexpr uint32_t LEVEL_VALUE = 0x000013;
constexpr uint32_t LEVEL_LOAD = 0x000014;
constexpr uint32_t LEVEL_READ = 0x000015;
constexpr uint32_t LEVEL_QUANTITY = 0x000016;
constexpr uint32_t LEVEL_STATUS = 0x000017;
constexpr uint32_t HISTOGRAM_CLEAR = 0x000018;
constexpr uint32_t TIME_LOW = 0x000020;
constexpr uint32_t TIME_HIGH = 0x000021;
constexpr uint32_t RAW_LOW = 0x000022;
constexpr uint32_t RAW_HIGH = 0x000023;
constexpr uint32_t TIME_CONTROL = 0x000027;
constexpr uint32_t TAP_BLOCK = 0x000100;
constexpr uint32_t GATEWAY_BLOCK = 0x000200;
constexpr uint32_t SIDE_BLOCK = 0x000300;
constexpr uint32_t RECORD_BLOCK = 0x000400;
constexpr uint32_t HISTOGRAM = 0x010000;
constexpr uint32_t BAND_BASE = 0x020000;
}  // namespace reg

namespace status {
constexpr uint8_t READ_DONE = 0x81;
constexpr uint8_t WRITE_DONE = 0x82;
constexpr uint8_t NO_REGISTER = 0xC1;
constexpr uint8_t BUSY = 0xC2;
constexpr uint8_t TIMED_OUT = 0xC3;
}  // namespace status

// 128-bit record, bit 127 is the top bit of the first byte
struct Record {
  uint64_t hi = 0;
  uint64_t lo = 0;

  uint64_t field(int msb, int lsb) const;
  void set(int msb, int lsb, uint64_t value);
  int type() const { return int(field(127, 124)); }
  bool operator==(const Record& other) const { return hi == other.hi && lo == other.lo; }
  bool operator!=(const Record& other) const { return !(*this == other); }
  static Record from_bytes(const uint8_t* bytes);
  void to_bytes(uint8_t* bytes) const;
  std::string hex() const;
};

struct Message {
  int tap = 0;
  uint8_t type = NEW_LIMIT;
  uint16_t session = 0;
  uint32_t sequence = 0;
  uint16_t symbol = 0;
  uint8_t side = 0;
  uint32_t price = 0;
  uint32_t quantity = 0;
  uint64_t stamp = 0;  // raw count R at the start delimiter
  bool late = false;

  int gateway() const { return tap % GATEWAYS; }
  bool is_order() const { return tap < GATEWAYS; }
  std::string describe() const;
};

struct Level {
  uint32_t quantity = 0;
  bool clamped = false;
  bool incomplete = false;
  bool parity_bad = false;  // a stored bit was flipped since the level was last written
};

struct Entry {
  uint32_t stamp = 0;
  uint32_t sequence = 0;
  int gateway = 0;
  bool valid = false;
  bool first_ack = false;
  bool seen_accept = false;
  bool seen_reject = false;
  bool seen_cancel = false;
  bool in_book[SIDES] = {false, false};
};

struct Session {
  bool started = false;
  uint32_t next = 0;
  std::array<Entry, WINDOW> window;
};

struct Outcome {
  bool has_record = false;
  Record record;
  int order_class = -1;
  int ack_outcome = -1;
  int position_status = -1;
  uint32_t quantity_ahead = 0;
  bool added = false;
  bool subtracted = false;
  bool clamped = false;
  uint32_t latency = 0;
  bool latency_valid = false;
  int bin_gateway = -1;
  int bin = -1;
};

// link frames
uint32_t crc32(const uint8_t* data, size_t length);
bool type_valid_for_tap(int tap, uint8_t type);
std::vector<uint8_t> build_link_frame(const Message& message, size_t length = 64);
void seal_frame(std::vector<uint8_t>& frame);
Verdict classify_frame(int tap, const std::vector<uint8_t>& frame, int receive_error_byte, Message* message);
const char* verdict_name(Verdict verdict);

// record layout
Record order_record(const Message& message, int order_class, int position_status, int time_status,
                    uint64_t time, uint32_t quantity_ahead);
Record exception_record(const Message& message, int reason, int time_status, uint64_t time);
Record event_record(int code, int unit, uint64_t time, uint64_t argument);
std::string describe_record(const Record& record);
const char* class_name(int order_class);
const char* position_name(int position_status);
const char* event_name(int code);

int histogram_bin(uint32_t latency);
bool histogram_bin_safe(uint32_t latency, int margin);
bool level_parity_ok(uint32_t word0, uint32_t word1);
void level_words(const Level& level, uint32_t* word0, uint32_t* word1);

class Model {
 public:
  explicit Model(int sessions = 560);

  int sessions() const { return sessions_; }
  int time_status = TS_UNLOCKED;
  int64_t time_offset = 0;

  Outcome process(const Message& message);

  // book control from the register bus and the core
  void clear_start(int side);
  void clear_end(int side, bool confirm);
  uint64_t band_move(int side, int symbol, uint32_t new_base);
  void level_load(int side, int symbol, int tick, uint32_t value);
  void set_load_mode(int side, bool on);
  void write_band_base(int side, int symbol, uint32_t base);
  void tap_down();
  void set_tap_down(int tap, bool down);
  void histogram_clear(unsigned mask);
  void core_reset();
  void device_reset();

  // a message cut off by a core reset before its window write, or before its histogram increment
  void restore_session(int index, const Session& state) { sessions_state_[size_t(index)] = state; }
  void uncount_bin(int gateway, int bin);
  bool flip(int side, int symbol, int tick, int word, int bit);
  void level_read(int side, int symbol, int tick);

  // counters kept outside the message path
  void count_frame(int tap, Verdict verdict);
  void count_fifo_drop(int tap) { tap_counters_[tap][TAP_FIFO_DROPS]++; }
  void count_folded(int gateway) { gateway_counters_[gateway][GW_FOLDED]++; }
  void count_down_event(int tap);
  void count_late(int tap);

  // state
  const Level& level(int side, int symbol, int tick) const;
  uint32_t band_base(int side, int symbol) const { return base_[side][symbol]; }
  bool book_valid(int side) const { return !clearing_[side] && !load_mode_[side]; }
  bool book_incomplete(int side) const { return incomplete_[side]; }
  bool clearing(int side) const { return clearing_[side]; }
  bool clear_spoiled(int side) const { return clear_spoiled_[side]; }
  uint32_t histogram(int gateway, int bin) const { return histogram_[gateway][bin]; }
  uint32_t tap_counter(int tap, int index) const { return tap_counters_[tap][index]; }
  uint32_t gateway_counter(int gateway, int index) const { return gateway_counters_[gateway][index]; }
  uint32_t side_counter(int side, int index) const { return side_counters_[side][index]; }
  const Session& session(int index) const { return sessions_state_[index]; }
  void force_book_valid(int side, bool valid);
  void force_incomplete(int side, bool incomplete) { incomplete_[side] = incomplete; }

 private:
  Outcome process_order(const Message& message);
  Outcome process_ack(const Message& message);
  bool position(const Message& message, int* tick) const;
  int level_status(int side, const Level& level) const;
  void subtract(int side, int symbol, int tick, uint32_t quantity, Outcome* outcome);
  uint64_t record_time(uint64_t stamp) const;

  int sessions_;
  std::vector<Session> sessions_state_;
  std::vector<Level> book_;
  uint32_t base_[SIDES][SYMBOLS] = {};
  bool clearing_[SIDES] = {false, false};
  bool load_mode_[SIDES] = {false, false};
  bool incomplete_[SIDES] = {true, true};
  bool clear_spoiled_[SIDES] = {false, false};  // a tap was down at some time while the side cleared
  unsigned taps_down_ = 0;  // taps out of admission, from their TAP_DOWN raise to their TAP_UP raise
  uint32_t histogram_[GATEWAYS][BINS] = {};
  uint32_t tap_counters_[TAPS][16] = {};
  uint32_t gateway_counters_[GATEWAYS][16] = {};
  uint32_t side_counters_[SIDES][16] = {};
};

}  // namespace oga
