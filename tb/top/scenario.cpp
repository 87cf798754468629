// Case description, stimulus generators and frame placement
#include "scenario.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <random>
#include <set>
#include <sstream>

#include "case_commands.h"
#include "reset_rules.h"

namespace tb {

// clock model

void ClockModel::build(Time phase, double ppm, const std::vector<std::pair<Time, Time>>& stops) {
  segments.clear();
  double period = TAP_PERIOD / (1.0 + ppm * 1e-6);
  segments.push_back({0, phase, period, NEVER});
  for (const auto& stop : stops) {
    Segment& current = segments.back();
    current.stop = stop.first;
    int64_t last = current.first_cycle + int64_t((stop.first - current.start) / current.period) + 2;
    while (last >= current.first_cycle && fall(last) >= stop.first) --last;
    segments.push_back({last + 1, stop.second, period, NEVER});
  }
}

const ClockModel::Segment& ClockModel::segment_of(int64_t cycle) const {
  size_t index = 0;
  while (index + 1 < segments.size() && segments[index + 1].first_cycle <= cycle) ++index;
  return segments[index];
}

Time ClockModel::rise(int64_t cycle) const {
  const Segment& segment = segment_of(cycle);
  return segment.start + Time(std::llround(double(cycle - segment.first_cycle) * segment.period));
}

Time ClockModel::fall(int64_t cycle) const {
  const Segment& segment = segment_of(cycle);
  return rise(cycle) + Time(std::llround(segment.period / 2));
}

int64_t ClockModel::cycle_at_or_after(Time time) const {
  for (size_t index = 0; index < segments.size(); ++index) {
    const Segment& segment = segments[index];
    if (time <= segment.start) return segment.first_cycle;
    if (time >= segment.stop) continue;
    int64_t cycle = segment.first_cycle + int64_t(std::ceil(double(time - segment.start) / segment.period));
    while (cycle > segment.first_cycle && rise(cycle - 1) >= time) --cycle;
    while (rise(cycle) < time) ++cycle;
    bool last = index + 1 == segments.size();
    if (last || cycle < segments[index + 1].first_cycle) return cycle;
  }
  return segments.back().first_cycle;
}

bool ClockModel::segment_start(int64_t cycle) const {
  for (size_t index = 1; index < segments.size(); ++index)
    if (segments[index].first_cycle == cycle) return true;
  return false;
}

// number, time and range parsing

bool parse_time(const std::string& text, Time* time) {
  char* end = nullptr;
  double value = strtod(text.c_str(), &end);
  if (end == text.c_str()) return false;
  std::string unit(end);
  double scale;
  if (unit == "ps")
    scale = 1;
  else if (unit == "ns")
    scale = NS;
  else if (unit == "us")
    scale = US;
  else if (unit == "ms")
    scale = MS;
  else
    return false;
  *time = Time(std::llround(value * scale));
  return true;
}

static bool parse_number(const std::string& text, int64_t* value) {
  if (text.empty()) return false;
  char* end = nullptr;
  long long parsed = strtoll(text.c_str(), &end, 0);
  if (*end != 0) return false;
  *value = parsed;
  return true;
}

static bool parse_real(const std::string& text, double* value) {
  char* end = nullptr;
  *value = strtod(text.c_str(), &end);
  return end != text.c_str() && *end == 0;
}

static bool parse_range(const std::string& text, int64_t* low, int64_t* high) {
  size_t dash = text.find('-', 1);
  if (dash == std::string::npos) {
    if (!parse_number(text, low)) return false;
    *high = *low;
    return true;
  }
  return parse_number(text.substr(0, dash), low) && parse_number(text.substr(dash + 1), high) && *low <= *high;
}

static bool parse_time_range(const std::string& text, Time* low, Time* high) {
  size_t dash = text.find('-', 1);
  if (dash == std::string::npos) {
    if (!parse_time(text, low)) return false;
    *high = *low;
    return true;
  }
  return parse_time(text.substr(0, dash), low) && parse_time(text.substr(dash + 1), high) && *low <= *high;
}

uint32_t register_address(const std::string& name, bool* ok) {
  static const std::map<std::string, uint32_t> names = {
      {"ID", oga::reg::ID},
      {"BUILD", oga::reg::BUILD},
      {"STATUS", oga::reg::STATUS},
      {"CONTROL", oga::reg::CONTROL},
      {"SCRATCH", oga::reg::SCRATCH},
      {"VERSION", 0x06},
      {"DOMAIN_RESET", oga::reg::DOMAIN_RESET},
      {"MAC_ADDRESS_LOW", oga::reg::MAC_ADDRESS_LOW},
      {"MAC_ADDRESS_HIGH", oga::reg::MAC_ADDRESS_HIGH},
      {"IP_ADDRESS", oga::reg::IP_ADDRESS},
      {"HOST_MAC_LOW", oga::reg::HOST_MAC_LOW},
      {"HOST_MAC_HIGH", oga::reg::HOST_MAC_HIGH},
      {"HOST_IP", oga::reg::HOST_IP},
      {"PORTS", oga::reg::PORTS},
      {"FLUSH_TICKS", oga::reg::FLUSH_TICKS},
      {"BOOK_COMMAND", oga::reg::BOOK_COMMAND},
      {"MOVE_BASE", oga::reg::MOVE_BASE},
      {"MOVE_COMMAND", oga::reg::MOVE_COMMAND},
      {"LEVEL_VALUE", oga::reg::LEVEL_VALUE},
      {"LEVEL_LOAD", oga::reg::LEVEL_LOAD},
      {"LEVEL_READ", oga::reg::LEVEL_READ},
      {"LEVEL_QUANTITY", oga::reg::LEVEL_QUANTITY},
      {"LEVEL_STATUS", oga::reg::LEVEL_STATUS},
      {"HISTOGRAM_CLEAR", oga::reg::HISTOGRAM_CLEAR},
      {"TIME_LOW", oga::reg::TIME_LOW},
      {"TIME_HIGH", oga::reg::TIME_HIGH},
      {"RAW_LOW", oga::reg::RAW_LOW},
      {"RAW_HIGH", oga::reg::RAW_HIGH},
      {"TIME_SECONDS", 0x24},
      {"FREQUENCY_ERROR", 0x25},
      {"PHASE_ERROR", 0x26},
      {"TIME_CONTROL", oga::reg::TIME_CONTROL},
      {"FLASH_DATA", 0x40},
      {"FLASH_STATUS", 0x41},
      {"REBOOT", 0x50},
      {"MDIO_COMMAND", 0x60},
      {"MDIO_STATUS", 0x61},
      {"PHY_CONTROL", 0x62},
  };
  auto found = names.find(name);
  if (found != names.end()) {
    *ok = true;
    return found->second;
  }
  int64_t value = 0;
  *ok = parse_number(name, &value) && value >= 0 && value < (1 << 24);
  return uint32_t(value);
}

static const std::map<std::string, uint8_t> message_types = {
    {"limit", oga::NEW_LIMIT}, {"ioc", oga::NEW_IOC},       {"accept", oga::ACCEPT},
    {"reject", oga::REJECT},   {"fill", oga::FILL},         {"cancel", oga::CANCEL},
    {"duprej", oga::DUPLICATE_REJECT},
};

namespace {

struct Line {
  int number = 0;
  std::vector<std::string> words;
  std::map<std::string, std::string> pairs;
  std::set<std::string> flags;
};

// words after the command prefix are taken as key value pairs, bare flags listed in flag_names
void collect(Line& line, size_t from, const std::set<std::string>& flag_names) {
  for (size_t i = from; i < line.words.size();) {
    const std::string& word = line.words[i];
    if (flag_names.count(word)) {
      line.flags.insert(word);
      ++i;
    } else if (i + 1 < line.words.size()) {
      line.pairs[word] = line.words[i + 1];
      i += 2;
    } else {
      line.pairs[word] = "";
      ++i;
    }
  }
}

class Parser {
 public:
  Parser(Scenario& scenario) : scenario_(scenario) {}
  bool run(const std::string& path, std::string* error);

 private:
  bool fail(const Line& line, const std::string& what);
  bool number(const Line& line, const std::string& key, int64_t* value, int64_t fallback, bool required);
  bool time_of(const Line& line, const std::string& key, Time* value, bool required);
  bool message_from(const Line& line, size_t from, int tap, uint8_t type, TxFrame* frame);
  bool parse_at(Line& line);
  bool parse_request(Line& line, Time time, size_t from, Action* action);
  bool parse_traffic(Line& line);
  bool parse_burst(Line& line);
  bool parse_same_level(Line& line);
  bool parse_equal(Line& line);
  bool parse_after(Line& line);
  int side_of(const std::string& text);
  uint32_t next_sequence(int session) { return ++sequences_[session]; }
  void add_order_acks(const TxFrame& order, int order_index, Time latency, double fill, double cancel, bool reject,
                      std::mt19937_64& random);

  Scenario& scenario_;
  std::string error_;
  std::map<int, uint32_t> sequences_;
  std::set<int> clock_set_;
};

bool Parser::fail(const Line& line, const std::string& what) {
  char text[64];
  snprintf(text, sizeof text, "line %d: ", line.number);
  error_ = text + what;
  return false;
}

bool Parser::number(const Line& line, const std::string& key, int64_t* value, int64_t fallback, bool required) {
  auto found = line.pairs.find(key);
  if (found == line.pairs.end()) {
    if (required) return fail(line, "missing '" + key + "'");
    *value = fallback;
    return true;
  }
  if (!parse_number(found->second, value)) return fail(line, "bad number for '" + key + "': " + found->second);
  return true;
}

bool Parser::time_of(const Line& line, const std::string& key, Time* value, bool required) {
  auto found = line.pairs.find(key);
  if (found == line.pairs.end()) return required ? fail(line, "missing '" + key + "'") : true;
  if (!parse_time(found->second, value)) return fail(line, "bad time for '" + key + "': " + found->second);
  return true;
}

int Parser::side_of(const std::string& text) {
  if (text == "bid" || text == "0") return 0;
  if (text == "ask" || text == "1") return 1;
  int64_t value;
  if (parse_number(text, &value) && value >= 0 && value < 256) return int(value);
  return -1;
}

bool Parser::message_from(const Line& line, size_t from, int tap, uint8_t type, TxFrame* frame) {
  Line fields = line;
  fields.pairs.clear();
  collect(fields, from, {"cut"});
  oga::Message& message = frame->message;
  message.tap = tap;
  message.type = type;
  int64_t value;
  if (!number(fields, "session", &value, 0, true)) return false;
  message.session = uint16_t(value);
  if (!number(fields, "seq", &value, 0, true)) return false;
  message.sequence = uint32_t(value);
  if (!number(fields, "symbol", &value, 0, true)) return false;
  message.symbol = uint16_t(value);
  auto side = fields.pairs.find("side");
  if (side == fields.pairs.end() || side_of(side->second) < 0) return fail(line, "missing or bad 'side'");
  message.side = uint8_t(side_of(side->second));
  if (!number(fields, "price", &value, 0, true)) return false;
  message.price = uint32_t(value);
  if (!number(fields, "qty", &value, 0, type < oga::ACCEPT || type == oga::FILL || type == oga::CANCEL)) return false;
  message.quantity = uint32_t(value);
  int64_t length;
  if (!number(fields, "length", &length, 64, false)) return false;
  frame->bytes = oga::build_link_frame(message, size_t(length));
  frame->is_message = true;
  frame->may_cut = fields.flags.count("cut") > 0;
  frame->label = fields.pairs.count("label") ? fields.pairs["label"] : "";

  // faults
  auto fault = fields.pairs.find("fault");
  if (fault != fields.pairs.end()) {
    const std::string& kind = fault->second;
    if (kind == "fcs") {
      frame->bytes.back() ^= 0x5A;
    } else if (kind == "rxer") {
      int64_t byte;
      if (!number(fields, "byte", &byte, 30, false)) return false;
      if (byte < 0 || byte >= int64_t(frame->bytes.size())) return fail(line, "receive error byte outside the frame");
      frame->receive_error_byte = int(byte);
    } else if (kind == "ethertype") {
      frame->bytes[13] = 0x00;
      oga::seal_frame(frame->bytes);
    } else if (kind == "version") {
      frame->bytes[14] = 2;
      oga::seal_frame(frame->bytes);
    } else {
      return fail(line, "unknown fault " + kind);
    }
  }
  return true;
}

bool Parser::parse_request(Line& line, Time time, size_t from, Action* action) {
  action->time = time;
  action->line = line.number;
  if (from >= line.words.size()) return fail(line, "missing register command");
  const std::string& command = line.words[from];
  Line rest = line;
  rest.pairs.clear();
  bool ok;

  if (command == "write" || command == "read") {
    if (from + 1 >= line.words.size()) return fail(line, "missing register");
    RegOp op;
    op.op = command == "read" ? 1 : 2;
    op.address = register_address(line.words[from + 1], &ok);
    if (!ok) return fail(line, "unknown register " + line.words[from + 1]);
    size_t next = from + 2;
    if (op.op == 2) {
      int64_t data;
      if (next >= line.words.size() || !parse_number(line.words[next], &data)) return fail(line, "missing write data");
      op.data = uint32_t(data);
      ++next;
    }
    collect(rest, next, {"noanswer", "now"});
    action->no_answer = rest.flags.count("noanswer") > 0;
    action->immediate = rest.flags.count("now") > 0;
    int64_t value;
    if (rest.pairs.count("status")) {
      if (!parse_number(rest.pairs["status"], &value)) return fail(line, "bad status");
      op.expect_status = int(value);
    } else {
      op.expect_status = op.op == 1 ? oga::status::READ_DONE : oga::status::WRITE_DONE;
    }
    if (rest.pairs.count("expect")) {
      if (!parse_number(rest.pairs["expect"], &value)) return fail(line, "bad expected value");
      op.expect_value = true;
      op.value = uint32_t(value);
    }
    if (rest.pairs.count("mask")) {
      if (!parse_number(rest.pairs["mask"], &value)) return fail(line, "bad mask");
      op.mask = uint32_t(value);
    }
    action->kind = ActionKind::Request;
    action->ops.push_back(op);

    // histogram reads after the operation in the same request (gateway i mod 4, bin 100 + i), each about 1 us
    if (rest.pairs.count("bins")) {
      if (!parse_number(rest.pairs["bins"], &value) || value < 1 || value > 31) return fail(line, "bins must be 1 to 31");
      for (int64_t i = 1; i <= value; ++i) {
        RegOp bin;
        bin.op = 1;
        bin.address = oga::reg::HISTOGRAM + 0x200u * uint32_t(i % 4) + 100u + uint32_t(i);
        bin.expect_status = oga::status::READ_DONE;
        action->ops.push_back(bin);
      }
    }
    return true;
  }

  collect(rest, from + 1, {"quiet", "once"});
  bool quiet = std::find(line.words.begin() + long(from), line.words.end(), "quiet") != line.words.end();
  auto side_field = [&](Action* target) {
    if (!rest.pairs.count("side")) return fail(line, "missing 'side'");
    target->side = side_of(rest.pairs["side"]);
    return target->side == 0 || target->side == 1 ? true : fail(line, "bad side");
  };
  int64_t value;
  if (command == "move") {
    action->kind = ActionKind::Move;
    if (!side_field(action) || !number(rest, "symbol", &value, 0, true)) return false;
    action->symbol = int(value);
    if (!number(rest, "base", &value, 0, true)) return false;
    action->value = uint32_t(value);
    action->quiet = rest.flags.count("once") > 0;
  } else if (command == "load") {
    action->kind = ActionKind::Load;
    if (!side_field(action) || !number(rest, "symbol", &value, 0, true)) return false;
    action->symbol = int(value);
    if (!number(rest, "tick", &value, 0, true)) return false;
    action->tick = int(value);
    if (!number(rest, "value", &value, 0, true)) return false;
    action->value = uint32_t(value);
  } else if (command == "clear" || command == "confirm") {
    action->kind = command == "clear" ? ActionKind::Clear : ActionKind::Confirm;
    if (!side_field(action)) return false;
  } else if (command == "reset") {
    action->kind = ActionKind::DomainReset;
    if (from + 1 >= line.words.size()) return fail(line, "missing reset domain");
    const std::string& domain = line.words[from + 1];
    if (domain == "core") {
      action->mask = 1;
    } else if (domain == "stamp") {
      action->mask = 2;
    } else if (domain == "mgmt") {
      action->mask = 4;
    } else if (domain == "export") {
      action->mask = 8;
    } else if (domain == "tap") {
      if (from + 2 >= line.words.size() || !parse_number(line.words[from + 2], &value) || value < 0 || value > 7)
        return fail(line, "bad tap for reset");
      action->mask = 0x100u << value;
    } else {
      return fail(line, "unknown reset domain " + domain);
    }
    action->quiet = quiet;
    auto phase_word = std::find(line.words.begin() + long(from), line.words.end(), "phase");
    if (phase_word != line.words.end()) {
      if (domain != "core") return fail(line, "only a core reset can be aimed at a slot phase");
      if (phase_word + 1 == line.words.end() || !parse_number(*(phase_word + 1), &value) || value < 0 || value > 5)
        return fail(line, "phase must be 0 to 5");
      action->phase = int(value);
    }
    // reset core after clear S cycles N: N core edges after the edge on which side S's clear ends
    auto after_word = std::find(line.words.begin() + long(from), line.words.end(), "after");
    if (after_word != line.words.end()) {
      if (domain != "core" || action->phase >= 0) return fail(line, "only a core reset without a phase follows a clear");
      if (line.words.end() - after_word < 5 || *(after_word + 1) != "clear" || side_of(*(after_word + 2)) < 0 ||
          *(after_word + 3) != "cycles" || !parse_number(*(after_word + 4), &value) || value < 1 || value > 12)
        return fail(line, "expected 'after clear bid|ask cycles N' with N from 1 to 12");
      action->side = side_of(*(after_word + 2));
      action->after_clear = int(value);
    }
  } else if (command == "flush" || command == "control" || command == "histclear") {
    if (from + 1 >= line.words.size() || !parse_number(line.words[from + 1], &value)) return fail(line, "missing value");
    RegOp op;
    op.op = 2;
    op.address = command == "flush" ? oga::reg::FLUSH_TICKS : command == "control" ? oga::reg::CONTROL : oga::reg::HISTOGRAM_CLEAR;
    op.data = uint32_t(value);
    op.expect_status = oga::status::WRITE_DONE;
    action->kind = ActionKind::Request;
    action->ops.push_back(op);
  } else if (command == "check") {
    if (from + 1 >= line.words.size()) return fail(line, "missing check kind");
    const std::string& kind = line.words[from + 1];
    Line check = line;
    check.pairs.clear();
    collect(check, from + 2, {});
    if (kind == "counters") {
      action->kind = ActionKind::CheckCounters;
    } else if (kind == "histograms") {
      action->kind = ActionKind::CheckHistograms;
      action->value = check.pairs.count("all") ? 1 : 0;
    } else if (kind == "bases") {
      action->kind = ActionKind::CheckBases;
    } else if (kind == "levels") {
      action->kind = ActionKind::CheckLevels;
      if (!check.pairs.count("side") || side_of(check.pairs["side"]) < 0) return fail(line, "missing side");
      action->side = side_of(check.pairs["side"]);
      if (!number(check, "symbol", &value, 0, true)) return false;
      action->symbol = int(value);
      if (check.pairs.count("ticks")) {
        std::stringstream list(check.pairs["ticks"]);
        std::string item;
        while (std::getline(list, item, ',')) {
          int64_t low, high;
          if (!parse_range(item, &low, &high)) return fail(line, "bad tick list");
          for (int64_t tick = low; tick <= high; ++tick) action->ticks.push_back(int(tick));
        }
      }
    } else {
      return fail(line, "unknown check " + kind);
    }
  } else if (command == "send") {
    if (from + 1 >= line.words.size()) return fail(line, "missing frame kind");
    static const std::set<std::string> kinds = {"bad-magic", "bad-version", "count0", "count33", "arp",
                                                "bad-fcs", "other-mac", "other-port"};
    action->raw = line.words[from + 1];
    if (!kinds.count(action->raw)) return fail(line, "unknown frame kind " + action->raw);
    action->kind = ActionKind::Raw;
  } else {
    return fail(line, "unknown command " + command);
  }
  return true;
}

bool Parser::parse_at(Line& line) {
  Time time;
  if (line.words.size() < 3 || !parse_time(line.words[1], &time)) return fail(line, "bad time");
  bool timed_ok = false;
  if (parse_timed_command(scenario_, line.words, line.number, time, &timed_ok, &error_)) return timed_ok;
  if (line.words[2] == "tap") {
    int64_t tap;
    if (line.words.size() < 5 || !parse_number(line.words[3], &tap) || tap < 0 || tap > 7)
      return fail(line, "bad tap");
    auto type = message_types.find(line.words[4]);
    uint8_t code;
    size_t from = 5;
    if (type != message_types.end()) {
      code = type->second;
    } else if (line.words[4] == "type" && line.words.size() > 5) {
      int64_t value;
      if (!parse_number(line.words[5], &value)) return fail(line, "bad type");
      code = uint8_t(value);
      from = 6;
    } else {
      return fail(line, "unknown message type " + line.words[4]);
    }
    TxFrame frame;
    frame.tap = int(tap);
    frame.desired = time;
    frame.line = line.number;
    if (!message_from(line, from, int(tap), code, &frame)) return false;
    scenario_.frames.push_back(frame);
    return true;
  }
  Action action;
  if (!parse_request(line, time, 2, &action)) return false;
  scenario_.actions.push_back(action);
  return true;
}

void Parser::add_order_acks(const TxFrame& order, int order_index, Time latency, double fill, double cancel,
                            bool reject, std::mt19937_64& random) {
  std::uniform_real_distribution<double> chance(0, 1);
  std::uniform_int_distribution<Time> later(5 * US, 20 * US);
  int ack_tap = order.tap + 4;
  uint32_t remaining = order.message.quantity;
  Time when = order.desired + latency;

  auto push = [&](uint8_t type, uint32_t quantity, Time at) {
    TxFrame ack;
    ack.tap = ack_tap;
    ack.desired = at;
    ack.message = order.message;
    ack.message.tap = ack_tap;
    ack.message.type = type;
    ack.message.quantity = quantity;
    ack.bytes = oga::build_link_frame(ack.message);
    ack.is_message = true;
    ack.order_ref = order_index;
    ack.label = "traffic";
    ack.line = order.line;
    scenario_.frames.push_back(ack);
  };

  if (reject) {
    push(oga::REJECT, remaining, when);
    return;
  }
  push(oga::ACCEPT, 0, when);
  if (order.message.type != oga::NEW_LIMIT) return;
  if (chance(random) < fill) {
    uint32_t part = remaining > 1 ? 1 + uint32_t(random() % (remaining - 1)) : remaining;
    when += later(random);
    push(oga::FILL, part, when);
    remaining -= part;
  }
  if (remaining > 0 && chance(random) < cancel) {
    when += later(random);
    push(oga::CANCEL, remaining, when);
  }
}

bool Parser::parse_traffic(Line& line) {
  collect(line, 1, {"acks"});
  Time from = 0, to = 0;
  if (!time_of(line, "from", &from, true) || !time_of(line, "to", &to, true)) return false;
  int64_t tap_low, tap_high;
  if (!line.pairs.count("taps") || !parse_range(line.pairs["taps"], &tap_low, &tap_high) || tap_high > 7)
    return fail(line, "bad taps");
  int64_t session_low = 0, session_high = 63, symbol_low = 0, symbol_high = 15, price_low = 0, price_high = 255;
  if (line.pairs.count("sessions") && line.pairs["sessions"] == "all")
    session_high = scenario_.sessions - 1;
  else if (line.pairs.count("sessions") && !parse_range(line.pairs["sessions"], &session_low, &session_high))
    return fail(line, "bad sessions");
  if (line.pairs.count("symbols") && !parse_range(line.pairs["symbols"], &symbol_low, &symbol_high))
    return fail(line, "bad symbols");
  if (line.pairs.count("prices") && !parse_range(line.pairs["prices"], &price_low, &price_high))
    return fail(line, "bad prices");
  bool line_rate = line.pairs.count("rate") && line.pairs["rate"] == "line";
  double rate = 0.5, ioc = 0, fill = 0, cancel = 0, gaps = 0, dups = 0, rejects = 0, reorders = 0;
  if (!line_rate && line.pairs.count("rate") && !parse_real(line.pairs["rate"], &rate)) return fail(line, "bad rate");
  if (line.pairs.count("ioc") && !parse_real(line.pairs["ioc"], &ioc)) return fail(line, "bad ioc");
  if (line.pairs.count("fill") && !parse_real(line.pairs["fill"], &fill)) return fail(line, "bad fill");
  if (line.pairs.count("cancel") && !parse_real(line.pairs["cancel"], &cancel)) return fail(line, "bad cancel");
  if (line.pairs.count("gaps") && !parse_real(line.pairs["gaps"], &gaps)) return fail(line, "bad gaps");
  if (line.pairs.count("dups") && !parse_real(line.pairs["dups"], &dups)) return fail(line, "bad dups");
  if (line.pairs.count("rejects") && !parse_real(line.pairs["rejects"], &rejects)) return fail(line, "bad rejects");
  if (line.pairs.count("reorders") && !parse_real(line.pairs["reorders"], &reorders)) return fail(line, "bad reorders");
  int sides = 2, side_value = 0;
  if (line.pairs.count("side")) {
    side_value = side_of(line.pairs["side"]);
    sides = 1;
  }
  Time latency_low = 10 * US, latency_high = 10 * US;
  if (line.pairs.count("latency") && !parse_time_range(line.pairs["latency"], &latency_low, &latency_high))
    return fail(line, "bad latency");
  bool acks = line.flags.count("acks") || tap_high >= 4;

  std::mt19937_64 random(scenario_.seed * 7919 + line.number);
  std::uniform_real_distribution<double> chance(0, 1);
  for (int tap = int(tap_low); tap <= int(std::min<int64_t>(tap_high, 3)); ++tap) {
    std::vector<int> sessions;
    for (int64_t session = session_low; session <= session_high; ++session)
      if (session % 4 == tap) sessions.push_back(int(session));
    if (sessions.empty()) return fail(line, "no session for tap");
    std::map<int, TxFrame> last_order;
    std::map<int, uint32_t> held;  // a sequence skipped for a reorder, sent with the session's next order
    Time at = from;
    int64_t line_count = (to - from) / (84 * 8 * NS);
    for (int64_t k = 0; line_rate ? k < line_count : at < to; ++k) {
      TxFrame frame;
      frame.tap = tap;
      frame.desired = at;
      frame.label = "traffic";
      frame.line = line.number;
      int session = sessions[random() % sessions.size()];
      bool duplicate = last_order.count(session) && chance(random) < dups;
      if (duplicate) {
        frame.message = last_order[session].message;
      } else {
        if (chance(random) < gaps) next_sequence(session);
        oga::Message& message = frame.message;
        message.tap = tap;
        message.type = chance(random) < ioc ? oga::NEW_IOC : oga::NEW_LIMIT;
        message.session = uint16_t(session);
        // Draw a reorder only when the case asks for them, so that other cases keep their stimulus.
        if (held.count(session)) {
          message.sequence = held[session];
          held.erase(session);
        } else {
          message.sequence = next_sequence(session);
          if (reorders > 0 && chance(random) < reorders) {
            held[session] = message.sequence;
            message.sequence = next_sequence(session);
          }
        }
        message.symbol = uint16_t(symbol_low + int64_t(random() % uint64_t(symbol_high - symbol_low + 1)));
        message.side = uint8_t(sides == 1 ? side_value : int(random() % 2));
        message.price = uint32_t(price_low + int64_t(random() % uint64_t(price_high - price_low + 1)));
        message.quantity = 1 + uint32_t(random() % 1000);
      }
      frame.bytes = oga::build_link_frame(frame.message);
      frame.is_message = true;
      scenario_.frames.push_back(frame);
      int index = int(scenario_.frames.size()) - 1;
      if (!duplicate) last_order[session] = frame;
      if (acks && !duplicate) {
        Time latency = latency_low + (latency_high > latency_low ? Time(random() % uint64_t(latency_high - latency_low)) : 0);
        bool reject = chance(random) < rejects;
        TxFrame order = scenario_.frames[index];
        add_order_acks(order, index, latency, line_rate ? 0 : fill, line_rate ? 0 : cancel, reject, random);
      }
      if (line_rate) {
        at += 600 * NS;
      } else {
        std::exponential_distribution<double> gap(rate);
        at += Time((0.7 + gap(random)) * US);
      }
    }
  }
  return true;
}

bool Parser::parse_burst(Line& line) {
  collect(line, 1, {});
  Time at, latency = 25 * US;
  int64_t tap, session, sequence, count, symbol, price, quantity;
  if (!time_of(line, "at", &at, true) || !time_of(line, "latency", &latency, false)) return false;
  if (!number(line, "tap", &tap, 0, true) || !number(line, "session", &session, 0, true) ||
      !number(line, "seq", &sequence, 0, true) || !number(line, "count", &count, 0, true) ||
      !number(line, "symbol", &symbol, 0, true) || !number(line, "price", &price, 0, true) ||
      !number(line, "qty", &quantity, 1, false))
    return false;
  int side = line.pairs.count("side") ? side_of(line.pairs["side"]) : 0;
  std::mt19937_64 random(scenario_.seed * 31 + line.number);
  for (int64_t k = 0; k < count; ++k) {
    TxFrame order;
    order.tap = int(tap);
    order.desired = at;
    order.line = line.number;
    order.label = "burst";
    order.message.tap = int(tap);
    order.message.type = oga::NEW_LIMIT;
    order.message.session = uint16_t(session);
    order.message.sequence = uint32_t(sequence + k);
    order.message.symbol = uint16_t(symbol);
    order.message.side = uint8_t(side);
    order.message.price = uint32_t(price);
    order.message.quantity = uint32_t(quantity);
    order.bytes = oga::build_link_frame(order.message);
    order.is_message = true;
    scenario_.frames.push_back(order);
    int index = int(scenario_.frames.size()) - 1;
    if (latency > 0) add_order_acks(scenario_.frames[index], index, latency, 0, 0, false, random);
  }
  return true;
}

// A block of frames at line rate on all eight taps whose contents are chosen after placement, so that
// updates to one level sit at chosen distances in merge order.
bool Parser::parse_same_level(Line& line) {
  collect(line, 1, {});
  Time at, length = 8 * US;
  int64_t symbol, price, side_number, spacings_repeat = 2;
  if (!time_of(line, "at", &at, true) || !time_of(line, "length", &length, false)) return false;
  if (!number(line, "symbol", &symbol, 0, true) || !number(line, "price", &price, 0, true) ||
      !number(line, "side", &side_number, 0, true) || !number(line, "repeat", &spacings_repeat, 2, false))
    return false;
  int block = scenario_.blocks++;
  std::mt19937_64 random(scenario_.seed * 17 + line.number);

  // resting orders at the level and filler orders, accepted well before the block
  for (int gateway = 0; gateway < 4; ++gateway) {
    for (int k = 0; k < 9; ++k) {
      TxFrame order;
      order.tap = gateway;
      order.desired = at - 90 * US + k * 4 * US + gateway * 500 * NS;
      order.line = line.number;
      order.label = k == 0 ? "rest" : "filler-rest";
      order.block = block;
      order.message.tap = gateway;
      order.message.type = oga::NEW_LIMIT;
      order.message.session = uint16_t(400 + gateway * 16 + k);
      order.message.sequence = 1;
      order.message.symbol = uint16_t(k == 0 ? symbol : 3 + (k % 5));
      order.message.side = uint8_t(k == 0 ? side_number : k % 2);
      order.message.price = uint32_t(k == 0 ? price : 60 + 7 * k);
      order.message.quantity = k == 0 ? 1000 : 5000;
      order.bytes = oga::build_link_frame(order.message);
      order.is_message = true;
      scenario_.frames.push_back(order);
      int index = int(scenario_.frames.size()) - 1;
      add_order_acks(scenario_.frames[index], index, 20 * US, 0, 0, false, random);
      scenario_.frames.back().label = "rest-accept";
    }
  }

  // placeholders at line rate on every tap
  for (int tap = 0; tap < 8; ++tap) {
    int count = int(length / (84 * 8 * NS));
    for (int k = 0; k < count; ++k) {
      TxFrame frame;
      frame.tap = tap;
      frame.desired = at;
      frame.line = line.number;
      frame.label = "same-level";
      frame.block = block;
      frame.is_message = true;
      frame.message.tap = tap;
      frame.message.type = tap < 4 ? oga::NEW_LIMIT : oga::FILL;
      frame.message.session = uint16_t(400 + (tap % 4) * 16);
      frame.message.side = uint8_t(side_number);
      frame.message.symbol = uint16_t(symbol);
      frame.message.price = uint32_t(price);
      frame.message.quantity = 1;
      frame.bytes = oga::build_link_frame(frame.message);
      scenario_.frames.push_back(frame);
    }
  }
  scenario_.same_level_blocks.push_back({block, int(symbol), int(price), int(side_number), int(spacings_repeat)});
  return true;
}

bool Parser::parse_equal(Line& line) {
  collect(line, 1, {});
  Time at, interval = 5 * US;
  int64_t first, second, count, offset = 0;
  if (!time_of(line, "at", &at, true) || !time_of(line, "interval", &interval, false)) return false;
  if (!number(line, "first", &first, 1, true) || !number(line, "second", &second, 2, true) ||
      !number(line, "count", &count, 4, true) || !number(line, "offset", &offset, 0, false))
    return false;
  if (first > 3 || second > 3 || first == second) return fail(line, "equal pairs use two order taps");
  for (int64_t k = 0; k < count; ++k) {
    int group = scenario_.equal_groups++;
    for (int which = 0; which < 2; ++which) {
      int tap = int(which ? second : first);
      TxFrame frame;
      frame.tap = tap;
      frame.desired = at + k * interval + (which ? Time(offset * k) : 0);
      frame.line = line.number;
      frame.label = "equal";
      frame.equal_group = group;
      frame.message.tap = tap;
      frame.message.type = oga::NEW_LIMIT;
      frame.message.session = uint16_t(480 + tap);
      frame.message.sequence = uint32_t(k + 1);
      frame.message.symbol = uint16_t(9 + tap);
      frame.message.side = uint8_t(which);
      frame.message.price = uint32_t(30 + k);
      frame.message.quantity = uint32_t(10 + k);
      frame.bytes = oga::build_link_frame(frame.message);
      frame.is_message = true;
      scenario_.frames.push_back(frame);
    }
  }
  return true;
}

bool Parser::parse_after(Line& line) {
  // after reset DOMAIN [N] (tap N TYPE fields | read REG ... | write REG ...)
  if (line.words.size() < 4 || line.words[1] != "reset")
    return fail(line, "expected '" + line.words[0] + " reset DOMAIN ...'");
  AfterReset after;
  after.during = line.words[0] == "during";
  after.line = line.number;
  after.domain = line.words[2];
  size_t next = 3;
  if (after.domain == "tap") {
    int64_t tap;
    if (line.words.size() < 5 || !parse_number(line.words[3], &tap) || tap < 0 || tap > 7)
      return fail(line, "bad tap");
    after.tap = int(tap);
    next = 4;
  } else if (after.domain != "core" && after.domain != "stamp" && after.domain != "mgmt" && after.domain != "export" &&
             after.domain != "device") {
    return fail(line, "unknown domain " + after.domain);
  }
  if (next < line.words.size() && line.words[next] == "tap") {
    int64_t tap;
    if (next + 2 >= line.words.size() || !parse_number(line.words[next + 1], &tap) || tap != after.tap)
      return fail(line, "a frame after a tap reset goes to that tap");
    auto type = message_types.find(line.words[next + 2]);
    if (type == message_types.end()) return fail(line, "unknown message type");
    TxFrame frame;
    frame.tap = int(tap);
    frame.dynamic = true;
    frame.line = line.number;
    if (!message_from(line, next + 3, int(tap), type->second, &frame)) return false;
    frame.label = "after-reset";
    scenario_.frames.push_back(frame);
    after.frame = int(scenario_.frames.size()) - 1;
  } else {
    if (!parse_request(line, 0, next, &after.action)) return false;
  }
  scenario_.after_resets.push_back(after);
  return true;
}

bool Parser::run(const std::string& path, std::string* error) {
  std::ifstream input(path);
  if (!input) {
    *error = "cannot open " + path;
    return false;
  }
  std::mt19937_64 clock_random(1);
  std::vector<Line> lines;
  std::string text;
  int line_number = 0;
  while (std::getline(input, text)) {
    ++line_number;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.erase(hash);
    Line line;
    line.number = line_number;
    std::stringstream words(text);
    std::string word;
    while (words >> word) line.words.push_back(word);
    if (!line.words.empty()) lines.push_back(line);
  }

  // settings first, so that generators see the seed and the clocks
  for (Line& line : lines) {
    const std::string& command = line.words[0];
    if (command == "name" && line.words.size() == 2) {
      scenario_.name = line.words[1];
    } else if (command == "title") {
      for (size_t i = 1; i < line.words.size(); ++i) scenario_.title += (i > 1 ? " " : "") + line.words[i];
    } else if (command == "seed") {
      int64_t seed;
      if (line.words.size() != 2 || !parse_number(line.words[1], &seed)) {
        *error = "bad seed";
        return false;
      }
      scenario_.seed = uint64_t(seed);
    }
  }
  clock_random.seed(scenario_.seed);
  for (int tap = 0; tap < 8; ++tap) {
    scenario_.tap_ppm[tap] = double(int64_t(clock_random() % 1801) - 900) / 10.0;
    scenario_.tap_phase[tap] = Time(clock_random() % 8000);
  }
  scenario_.export_ppm = double(int64_t(clock_random() % 2001) - 1000) / 10.0;
  scenario_.export_phase = Time(clock_random() % 8000);

  for (Line& line : lines) {
    const std::string& command = line.words[0];
    bool ok = true;
    if (command == "name" || command == "title" || command == "seed") {
      continue;
    } else if (command == "duration") {
      ok = line.words.size() == 2 && parse_time(line.words[1], &scenario_.duration);
      if (!ok) fail(line, "bad duration");
    } else if (command == "sessions") {
      int64_t count = 0;
      ok = line.words.size() == 2 && parse_number(line.words[1], &count);
      if (!ok) {
        fail(line, "bad sessions");
      } else if (count != scenario_.sessions) {
        ok = false;
        fail(line, "the case is written for " + std::to_string(count) + " sessions, the harness is built for " +
                       std::to_string(scenario_.sessions));
      }
    } else if (command == "confirm") {
      scenario_.confirm = true;
    } else if (command == "rates") {
      scenario_.report_rates = true;
    } else if (command == "latency") {
      collect(line, 1, {});
      ok = time_of(line, "bound", &scenario_.latency_bound, true);
    } else if (command == "clock") {
      collect(line, 1, {});
      int64_t tap;
      double ppm = 0;
      Time phase = 0;
      ok = number(line, "tap", &tap, 0, true) && tap >= 0 && tap < 8;
      if (ok && line.pairs.count("ppm")) ok = parse_real(line.pairs["ppm"], &ppm) && std::fabs(ppm) <= 100;
      if (ok) ok = time_of(line, "phase", &phase, false);
      if (!ok) {
        fail(line, "bad clock line");
      } else {
        scenario_.tap_ppm[tap] = ppm;
        scenario_.tap_phase[tap] = phase;
      }
    } else if (command == "stop") {
      collect(line, 1, {});
      int64_t tap;
      Time at = 0, resume = 0;
      ok = number(line, "tap", &tap, 0, true) && time_of(line, "at", &at, true) && time_of(line, "resume", &resume, true);
      if (ok && (tap < 0 || tap > 7 || resume <= at)) ok = fail(line, "bad stop");
      if (ok) scenario_.stops[tap].push_back({at, resume});
    } else if (command == "link" || command == "pause") {
      collect(line, 1, {});
      Window window;
      int64_t low, high;
      bool tap_ok = (line.pairs.count("tap") && parse_range(line.pairs["tap"], &low, &high)) ||
                    (line.pairs.count("taps") && parse_range(line.pairs["taps"], &low, &high));
      ok = tap_ok && high < 8;
      if (ok && command == "link") ok = time_of(line, "down", &window.from, true) && time_of(line, "up", &window.to, true);
      if (ok && command == "pause") ok = time_of(line, "from", &window.from, true) && time_of(line, "to", &window.to, true);
      if (!ok) {
        fail(line, "bad " + command);
      } else {
        for (int64_t tap = low; tap <= high; ++tap) {
          window.tap = int(tap);
          (command == "link" ? scenario_.links : scenario_.pauses).push_back(window);
        }
      }
    } else if (command == "at") {
      ok = parse_at(line);
    } else if (command == "traffic") {
      ok = parse_traffic(line);
    } else if (command == "burst") {
      ok = parse_burst(line);
    } else if (command == "samelevel") {
      ok = parse_same_level(line);
    } else if (command == "equal") {
      ok = parse_equal(line);
    } else if (command == "after" || command == "during") {
      ok = parse_after(line);
    } else if (timing_command(command)) {
      std::string what;
      ok = parse_timing_line(line.words, &scenario_.timing, &what) || fail(line, what);
    } else if (!parse_case_command(scenario_, line.words, line.number, &ok, &error_) &&
               !parse_reset_command(scenario_, line.words, line.number, &ok, &error_)) {
      ok = fail(line, "unknown command " + command);
    }
    if (!ok) {
      *error = error_.empty() ? "line " + std::to_string(line.number) + ": syntax" : error_;
      return false;
    }
  }
  if (scenario_.name.empty()) {
    *error = "the case has no name";
    return false;
  }
  return true;
}

}  // namespace

bool Scenario::load(const std::string& path, std::string* error) {
  Parser parser(*this);
  if (!parser.run(path, error)) return false;

  // link acknowledgements to the order they answer
  std::vector<int> order(frames.size());
  for (size_t i = 0; i < frames.size(); ++i) order[i] = int(i);
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return frames[a].desired < frames[b].desired; });
  std::map<std::pair<int, uint32_t>, int> last_order;
  for (int index : order) {
    TxFrame& frame = frames[index];
    if (!frame.is_message || frame.dynamic) continue;
    std::pair<int, uint32_t> key(frame.message.session, frame.message.sequence);
    if (frame.tap < 4) {
      last_order[key] = index;
    } else if (frame.order_ref < 0) {
      auto found = last_order.find(key);
      if (found != last_order.end()) frame.order_ref = found->second;
    }
  }
  place();
  if (!apply_frame_stops(*this, error)) return false;
  for (const SameLevelBlock& block : same_level_blocks) fill_same_level(block);
  return true;
}

// Place every static frame on its tap's clock. Start delimiters on different taps are kept at least five
// ticks apart, so that their stamps differ by at least four, and first acknowledgements are moved by whole
// receive cycles until their latency is three ticks clear of a histogram bin edge.
void Scenario::place() {
  for (int tap = 0; tap < 8; ++tap) clocks[tap].build(tap_phase[tap], tap_ppm[tap], stops[tap]);

  std::vector<std::vector<int>> queues(8);
  for (size_t i = 0; i < frames.size(); ++i)
    if (!frames[i].dynamic) queues[frames[i].tap].push_back(int(i));
  for (auto& queue : queues)
    std::stable_sort(queue.begin(), queue.end(), [&](int a, int b) { return frames[a].desired < frames[b].desired; });

  std::vector<size_t> head(8, 0);
  std::vector<int64_t> next_free(8, 0);
  std::vector<int64_t> delay(frames.size(), 0);
  std::vector<Time> last_sfd(8, -NEVER);
  std::vector<int> last_group(8, -1);
  std::vector<bool> acknowledged(frames.size(), false);
  const Time spacing = timing.free_placement ? 0 : 5 * TICK;

  auto in_window = [&](const std::vector<Window>& windows, int tap, Time time) {
    for (const Window& window : windows)
      if (window.tap == tap && time >= window.from && time < window.to) return true;
    return false;
  };

  while (true) {
    int best = -1;
    int64_t best_start = 0;
    Time best_sfd = NEVER;
    for (int tap = 0; tap < 8; ++tap) {
      if (head[tap] >= queues[tap].size()) continue;
      int index = queues[tap][head[tap]];
      int64_t lead = frames[index].preamble - 1;
      int64_t sfd_cycle = clocks[tap].cycle_at_or_after(frames[index].desired);
      int64_t start = std::max(sfd_cycle - lead, next_free[tap]) + delay[index];
      Time sfd = clocks[tap].rise(start + lead);
      if (sfd < best_sfd) {
        best_sfd = sfd;
        best = tap;
        best_start = start;
      }
    }
    if (best < 0) break;
    int index = queues[best][head[best]];
    TxFrame& frame = frames[index];
    int64_t last_cycle = best_start + frame.preamble + int64_t(frame.bytes.size()) - 1;

    // generated traffic stays out of pauses, link outages and clock stops
    bool generated = frame.label == "traffic";
    bool crosses = &clocks[best].segment_of(best_start) != &clocks[best].segment_of(last_cycle + 1);
    bool orphan = frame.order_ref >= 0 && frames[frame.order_ref].skipped;
    if ((generated && (orphan || in_window(pauses, best, best_sfd) || in_window(links, best, best_sfd))) ||
        (crosses && !frame.may_cut)) {
      frame.skipped = true;
      ++head[best];
      continue;
    }

    bool conflict = false;
    for (int tap = 0; tap < 8; ++tap) {
      if (tap == best || last_sfd[tap] <= best_sfd - spacing) continue;
      if (frame.equal_group >= 0 && last_group[tap] == frame.equal_group) continue;
      conflict = true;
    }
    frame.first_ack = frame.tap >= 4 && frame.order_ref >= 0 && !acknowledged[frame.order_ref] &&
                      frame.message.type != oga::DUPLICATE_REJECT;
    if (!conflict && frame.first_ack && !timing.free_placement && frames[frame.order_ref].sfd_time >= 0 && delay[index] < 64) {
      Time latency = best_sfd - frames[frame.order_ref].sfd_time;
      if (!oga::histogram_bin_safe(uint32_t(latency / TICK), 3)) conflict = true;
    }
    if (conflict) {
      delay[index]++;
      continue;
    }

    frame.start_cycle = best_start;
    frame.sfd_time = best_sfd;
    frame.end_time = clocks[best].rise(last_cycle + 1);
    next_free[best] = last_cycle + 1 + frame.gap;
    last_sfd[best] = best_sfd;
    last_group[best] = frame.equal_group;
    if (frame.first_ack) acknowledged[frame.order_ref] = true;
    ++head[best];
  }
}

// Contents of a same-level block in merge order: updates of the target level at spacings of one to four
// messages, and fillers that touch other levels, all of them orders or fills that give no exception.
void Scenario::fill_same_level(const SameLevelBlock& block) {
  std::vector<int> members;
  for (size_t i = 0; i < frames.size(); ++i)
    if (frames[i].block == block.block && frames[i].label == "same-level" && !frames[i].skipped) members.push_back(int(i));
  std::sort(members.begin(), members.end(), [&](int a, int b) {
    return frames[a].sfd_time != frames[b].sfd_time ? frames[a].sfd_time < frames[b].sfd_time : frames[a].tap < frames[b].tap;
  });

  std::set<size_t> targets;
  size_t position = 16;
  targets.insert(position);
  for (int repeat = 0; repeat < block.repeat; ++repeat)
    for (int spacing = 1; spacing <= 4; ++spacing) {
      position += size_t(spacing);
      targets.insert(position);
    }

  uint32_t sequence[8] = {0, 0, 0, 0, 0, 0, 0, 0};
  int filler_fill[4] = {0, 0, 0, 0};
  for (size_t i = 0; i < members.size(); ++i) {
    TxFrame& frame = frames[members[i]];
    oga::Message& message = frame.message;
    int gateway = frame.tap % 4;
    bool target = targets.count(i) > 0;
    if (frame.tap < 4) {
      message.type = oga::NEW_LIMIT;
      message.session = uint16_t(target ? 440 + frame.tap : 450 + frame.tap);
      message.sequence = ++sequence[target ? frame.tap : frame.tap + 4];
      message.symbol = uint16_t(target ? block.symbol : 10 + int(i % 4));
      message.side = uint8_t(target ? block.side : int(i % 2));
      message.price = uint32_t(target ? block.price : 100 + int(i % 50));
      message.quantity = target ? 3 : 2;
    } else {
      int k = target ? 0 : 1 + (filler_fill[gateway]++ % 8);
      message.type = oga::FILL;
      message.session = uint16_t(400 + gateway * 16 + k);
      message.sequence = 1;
      message.symbol = uint16_t(k == 0 ? block.symbol : 3 + (k % 5));
      message.side = uint8_t(k == 0 ? block.side : k % 2);
      message.price = uint32_t(k == 0 ? block.price : 60 + 7 * k);
      message.quantity = 1;
    }
    frame.label = target ? "same-level-target" : "same-level-filler";
    frame.bytes = oga::build_link_frame(message);
  }
}

}  // namespace tb
