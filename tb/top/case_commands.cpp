// Export, overload, fault and flash case commands
#include "case_commands.h"

#include <algorithm>
#include <cmath>
#include <map>
#include <random>
#include <set>

namespace tb {

namespace {

bool number_of(const std::string& text, int64_t* value) {
  if (text.empty()) return false;
  char* end = nullptr;
  long long parsed = strtoll(text.c_str(), &end, 0);
  if (*end != 0) return false;
  *value = parsed;
  return true;
}

bool range_of(const std::string& text, int64_t* low, int64_t* high) {
  size_t dash = text.find('-', 1);
  if (dash == std::string::npos) {
    if (!number_of(text, low)) return false;
    *high = *low;
    return true;
  }
  return number_of(text.substr(0, dash), low) && number_of(text.substr(dash + 1), high) && *low <= *high;
}

// key value pairs from a position on, with bare flags taken from a list
struct Fields {
  std::map<std::string, std::string> pairs;
  std::set<std::string> flags;
  std::vector<std::string> rest;
  std::string error;

  Fields(const std::vector<std::string>& words, size_t from, const std::set<std::string>& flag_names) {
    for (size_t i = from; i < words.size();) {
      if (flag_names.count(words[i])) {
        flags.insert(words[i++]);
      } else if (i + 1 < words.size()) {
        pairs[words[i]] = words[i + 1];
        i += 2;
      } else {
        rest.push_back(words[i++]);
      }
    }
  }
  bool has(const std::string& key) const { return pairs.count(key) > 0; }
  bool number(const std::string& key, int64_t* value, bool required) {
    auto found = pairs.find(key);
    if (found == pairs.end()) {
      if (required) error = "missing '" + key + "'";
      return !required;
    }
    if (!number_of(found->second, value)) {
      error = "bad number for '" + key + "'";
      return false;
    }
    return true;
  }
  bool time(const std::string& key, Time* value, bool required) {
    auto found = pairs.find(key);
    if (found == pairs.end()) {
      if (required) error = "missing '" + key + "'";
      return !required;
    }
    if (!parse_time(found->second, value)) {
      error = "bad time for '" + key + "'";
      return false;
    }
    return true;
  }
  bool range(const std::string& key, int64_t* low, int64_t* high) {
    auto found = pairs.find(key);
    if (found == pairs.end()) return true;
    if (!range_of(found->second, low, high)) {
      error = "bad range for '" + key + "'";
      return false;
    }
    return true;
  }
};

bool failed(int line, const std::string& what, std::string* error) {
  *error = "line " + std::to_string(line) + ": " + what;
  return false;
}

// export clock ppm P [phase T], export link down T up T
bool parse_export(Scenario& scenario, const std::vector<std::string>& words, int line, std::string* error) {
  if (words.size() < 2) return failed(line, "expected 'export clock' or 'export link'", error);
  Fields fields(words, 2, {});
  if (words[1] == "clock") {
    double ppm = 0;
    if (!fields.has("ppm")) return failed(line, "missing 'ppm'", error);
    char* end = nullptr;
    ppm = strtod(fields.pairs["ppm"].c_str(), &end);
    if (*end != 0 || std::fabs(ppm) > 100) return failed(line, "ppm must be a number within +-100", error);
    if (!fields.time("phase", &scenario.export_phase, false)) return failed(line, fields.error, error);
    scenario.export_ppm = ppm;
    return true;
  }
  if (words[1] == "link") {
    Window window;
    window.tap = -1;
    if (!fields.time("down", &window.from, true) || !fields.time("up", &window.to, true))
      return failed(line, fields.error, error);
    if (window.to <= window.from) return failed(line, "the link must come up after it goes down", error);
    scenario.export_links.push_back(window);
    return true;
  }
  return failed(line, "unknown export setting " + words[1], error);
}

// overflow taps A-B from T to T
bool parse_overflow(Scenario& scenario, const std::vector<std::string>& words, int line, std::string* error) {
  Fields fields(words, 1, {});
  int64_t low = 0, high = -1;
  Window window;
  if (!fields.has("taps") || !fields.range("taps", &low, &high) || low < 0 || high > 7)
    return failed(line, "bad taps", error);
  if (!fields.time("from", &window.from, true) || !fields.time("to", &window.to, true))
    return failed(line, fields.error, error);
  for (int64_t tap = low; tap <= high; ++tap) {
    window.tap = int(tap);
    scenario.overflows.push_back(window);
  }
  return true;
}

// Frames back to back on each tap with a chosen preamble and gap. Orders continue each session's sequence,
// fills take one lot at a time from the orders of the gateway sent before the stream, and strays are
// accepts of sequences never sent.
bool parse_stream(Scenario& scenario, const std::vector<std::string>& words, int line, std::string* error) {
  Fields fields(words, 1, {});
  Time from = 0, to = 0;
  int64_t tap_low = 0, tap_high = -1, preamble = PREAMBLE, gap = GAP;
  int64_t session_low = 0, session_high = 63, symbol_low = 0, symbol_high = 15, price_low = 0, price_high = 255;
  int64_t side = -1, seed = int64_t(scenario.seed);
  bool all_sessions = fields.has("sessions") && fields.pairs["sessions"] == "all";
  if (all_sessions) session_high = scenario.sessions - 1;
  if (!fields.time("from", &from, true) || !fields.time("to", &to, true) || !fields.number("preamble", &preamble, false) ||
      !fields.number("gap", &gap, false) || (!all_sessions && !fields.range("sessions", &session_low, &session_high)) ||
      !fields.range("symbols", &symbol_low, &symbol_high) || !fields.range("prices", &price_low, &price_high) ||
      !fields.number("seed", &seed, false))
    return failed(line, fields.error, error);
  if (!fields.has("taps") || !range_of(fields.pairs["taps"], &tap_low, &tap_high) || tap_low < 0 || tap_high > 7)
    return failed(line, "bad taps", error);
  if (preamble < 1 || preamble > 8 || gap < 1) return failed(line, "preamble 1 to 8 bytes and a gap of at least 1", error);
  if (fields.has("side")) {
    const std::string& text = fields.pairs["side"];
    side = text == "bid" ? 0 : text == "ask" ? 1 : -1;
    if (side < 0) return failed(line, "bad side", error);
  }
  std::string kind = fields.pairs.count("kind") ? fields.pairs["kind"] : "";
  if (kind != "orders" && kind != "fills" && kind != "strays") return failed(line, "kind is orders, fills or strays", error);
  bool order_taps = kind == "orders";
  if ((order_taps && tap_high > 3) || (!order_taps && tap_low < 4))
    return failed(line, "orders go to taps 0 to 3, fills and strays to taps 4 to 7", error);

  std::mt19937_64 random(uint64_t(seed) * 104729 + uint64_t(line));
  Time spacing = Time(64 + preamble + gap) * 8 * NS;
  int64_t count = (to - from) / spacing;
  std::map<int, uint32_t> sequence;
  for (const TxFrame& frame : scenario.frames)
    if (frame.is_message && frame.message.is_order())
      sequence[frame.message.session] = std::max(sequence[frame.message.session], frame.message.sequence);

  for (int tap = int(tap_low); tap <= int(tap_high); ++tap) {
    int gateway = tap % 4;
    std::vector<int> sessions;
    for (int64_t session = session_low; session <= session_high; ++session)
      if (session % 4 == gateway) sessions.push_back(int(session));
    std::vector<int> orders;
    if (kind == "fills")
      for (size_t i = 0; i < scenario.frames.size(); ++i) {
        const TxFrame& frame = scenario.frames[i];
        if (frame.is_message && frame.tap == gateway && frame.message.type == oga::NEW_LIMIT && frame.desired < from &&
            frame.message.session >= session_low && frame.message.session <= session_high)
          orders.push_back(int(i));
      }
    if (sessions.empty() || (kind == "fills" && orders.empty()))
      return failed(line, "no session or order for tap " + std::to_string(tap), error);

    for (int64_t k = 0; k < count; ++k) {
      TxFrame frame;
      frame.tap = tap;
      frame.desired = from + k * spacing * 9 / 10;
      frame.line = line;
      frame.label = "stream";
      frame.preamble = int(preamble);
      frame.gap = int(gap);
      frame.is_message = true;
      oga::Message& message = frame.message;
      if (kind == "fills") {
        int order = orders[size_t(k) % orders.size()];
        message = scenario.frames[size_t(order)].message;
        message.type = oga::FILL;
        message.quantity = 1;
        frame.order_ref = order;
      } else {
        message.session = uint16_t(sessions[random() % sessions.size()]);
        message.symbol = uint16_t(symbol_low + int64_t(random() % uint64_t(symbol_high - symbol_low + 1)));
        message.side = uint8_t(side >= 0 ? side : int64_t(random() % 2));
        message.price = uint32_t(price_low + int64_t(random() % uint64_t(price_high - price_low + 1)));
        if (kind == "orders") {
          message.type = oga::NEW_LIMIT;
          message.sequence = ++sequence[message.session];
          message.quantity = 1 + uint32_t(random() % 1000);
        } else {
          message.type = oga::ACCEPT;
          message.sequence = 0x40000000u + uint32_t(k);
          message.quantity = 0;
        }
      }
      message.tap = tap;
      frame.bytes = oga::build_link_frame(message);
      scenario.frames.push_back(frame);
    }
  }
  return true;
}

// at T flip side D symbol Y tick K word W bit B
bool parse_flip(Scenario& scenario, const std::vector<std::string>& words, int line, Time time, std::string* error) {
  Fields fields(words, 3, {});
  Action action;
  action.time = time;
  action.line = line;
  action.kind = ActionKind::Flip;
  int64_t symbol, tick, word, bit;
  std::string side = fields.pairs.count("side") ? fields.pairs["side"] : "";
  action.side = side == "bid" ? 0 : side == "ask" ? 1 : -1;
  if (action.side < 0) return failed(line, "missing or bad 'side'", error);
  if (!fields.number("symbol", &symbol, true) || !fields.number("tick", &tick, true) ||
      !fields.number("word", &word, true) || !fields.number("bit", &bit, true))
    return failed(line, fields.error, error);
  bool field_bit = (word == 0 && bit >= 0 && bit < 18) || (word == 1 && ((bit >= 0 && bit < 16) || bit == 17));
  if (symbol < 0 || symbol > 1023 || tick < 0 || tick > 255 || !field_bit)
    return failed(line, "a flip needs a symbol, a tick and a bit of a level field or its parity", error);
  action.symbol = int(symbol);
  action.tick = int(tick);
  action.value = uint32_t(word);
  action.mask = uint32_t(bit);
  scenario.actions.push_back(action);
  return true;
}

// at T holdover toggles N: N requests of 32 TIME_CONTROL writes each, forcing holdover and lifting it in
// turn, queued together so that each is sent as soon as the one before is answered
bool parse_toggles(Scenario& scenario, const std::vector<std::string>& words, int line, Time time, std::string* error) {
  char* end = nullptr;
  long requests = words.size() == 5 && words[3] == "toggles" ? strtol(words[4].c_str(), &end, 10) : 0;
  if (!end || *end != 0 || requests < 1 || requests > 64)
    return failed(line, "expected 'at T holdover toggles N' with N from 1 to 64", error);
  for (long request = 0; request < requests; ++request) {
    Action action;
    action.time = time;
    action.line = line;
    action.kind = ActionKind::Request;
    for (int i = 0; i < 32; ++i) {
      RegOp op;
      op.op = 2;
      op.address = oga::reg::TIME_CONTROL;
      op.data = i % 2 ? 1 : 3;
      op.expect_status = oga::status::WRITE_DONE;
      action.ops.push_back(op);
    }
    scenario.actions.push_back(action);
  }
  return true;
}

// register operations of the flash programmer
RegOp flash_write(uint8_t byte, bool keep) {
  RegOp op;
  op.op = 2;
  op.address = 0x40;
  op.data = uint32_t(byte) | (keep ? 0x100u : 0u);
  op.expect_status = oga::status::WRITE_DONE;
  return op;
}

RegOp flash_read(int expected) {
  RegOp op;
  op.op = 1;
  op.address = 0x40;
  op.expect_status = oga::status::READ_DONE;
  op.expect_value = expected >= 0;
  op.value = uint32_t(expected & 0xFF);
  op.mask = 0x800000FFu;
  return op;
}

RegOp flash_status(bool refused) {
  RegOp op;
  op.op = 1;
  op.address = 0x41;
  op.expect_status = oga::status::READ_DONE;
  op.expect_value = true;
  op.value = refused ? 1 : 0;
  op.mask = 1;
  return op;
}

void command_with_address(std::vector<RegOp>& ops, uint8_t command, uint32_t address, bool keep_last) {
  ops.push_back(flash_write(command, true));
  ops.push_back(flash_write(uint8_t(address >> 16), true));
  ops.push_back(flash_write(uint8_t(address >> 8), true));
  ops.push_back(flash_write(uint8_t(address), keep_last));
}

// at T flash id|wren|status|program|erase|read|send ...
bool parse_flash(Scenario& scenario, const std::vector<std::string>& words, int line, Time time, std::string* error) {
  if (words.size() < 4) return failed(line, "missing flash command", error);
  const std::string& command = words[3];
  Fields fields(words, 4, {"refused", "initial", "erased"});
  std::vector<RegOp> ops;
  bool refused = fields.flags.count("refused") > 0;
  int64_t address = 0, count = 0, seed = 0, expect = 0;

  if (command == "id") {
    if (!fields.number("expect", &expect, true)) return failed(line, fields.error, error);
    for (int length = 1; length <= 3; ++length) {
      ops.push_back(flash_write(0x9F, true));
      for (int k = 1; k <= length; ++k) ops.push_back(flash_write(0x00, k < length));
      ops.push_back(flash_read(int(expect >> (8 * (3 - length))) & 0xFF));
    }
  } else if (command == "wren") {
    ops.push_back(flash_write(0x06, false));
  } else if (command == "status") {
    if (!fields.number("expect", &expect, true)) return failed(line, fields.error, error);
    ops.push_back(flash_write(0x05, true));
    ops.push_back(flash_write(0x00, false));
    ops.push_back(flash_read(int(expect)));
  } else if (command == "wait") {
    // the runner repeats the status read while bit 0 (write in progress) is set
    Action action;
    action.time = time;
    action.line = line;
    action.kind = ActionKind::Request;
    action.raw = "flash-wait";
    action.ops = {flash_write(0x05, true), flash_write(0x00, false), flash_read(-1)};
    scenario.actions.push_back(action);
    return true;
  } else if (command == "program") {
    if (!fields.number("address", &address, true) || !fields.number("count", &count, true) ||
        !fields.number("seed", &seed, true))
      return failed(line, fields.error, error);
    if (count < 1 || count > 256) return failed(line, "a page program takes 1 to 256 bytes", error);
    ops.push_back(flash_write(0x06, false));
    command_with_address(ops, 0x02, uint32_t(address), true);
    for (int64_t i = 0; i < count; ++i) ops.push_back(flash_write(flash_pattern(uint32_t(seed), uint32_t(i)), i + 1 < count));
    ops.push_back(flash_status(refused));
  } else if (command == "erase") {
    if (!fields.number("address", &address, true)) return failed(line, fields.error, error);
    std::string kind = fields.pairs.count("kind") ? fields.pairs["kind"] : "sector";
    static const std::map<std::string, uint8_t> codes = {{"sector", 0x20}, {"block32", 0x52}, {"block64", 0xD8}};
    ops.push_back(flash_write(0x06, false));
    if (kind == "chip") {
      ops.push_back(flash_write(0xC7, false));
    } else if (codes.count(kind)) {
      command_with_address(ops, codes.at(kind), uint32_t(address), false);
    } else {
      return failed(line, "erase kind is sector, block32, block64 or chip", error);
    }
    ops.push_back(flash_status(refused));
  } else if (command == "read") {
    if (!fields.number("address", &address, true) || !fields.number("count", &count, true) ||
        !fields.number("seed", &seed, false))
      return failed(line, fields.error, error);
    bool initial = fields.flags.count("initial") > 0, erased = fields.flags.count("erased") > 0;
    if (count < 1 || count > 4096 || (initial && erased) || (!fields.has("seed") && !initial && !erased))
      return failed(line, "a read takes 1 to 4096 bytes and one of seed, initial or erased", error);
    command_with_address(ops, 0x03, uint32_t(address), true);
    for (int64_t i = 0; i < count; ++i) {
      uint32_t at = uint32_t(address + i);
      int want = initial ? flash_initial(at) : erased ? 0xFF : flash_pattern(uint32_t(seed), uint32_t(i));
      ops.push_back(flash_write(0x00, i + 1 < count));
      ops.push_back(flash_read(want));
    }
  } else if (command == "send") {
    std::vector<std::string> bytes;
    refused = false;
    for (size_t i = 4; i < words.size(); ++i) {
      if (words[i] == "refused")
        refused = true;
      else
        bytes.push_back(words[i]);
    }
    if (bytes.empty()) return failed(line, "send needs at least one byte", error);
    for (size_t i = 0; i < bytes.size(); ++i) {
      int64_t value;
      if (!number_of(bytes[i], &value) || value < 0 || value > 255) return failed(line, "bad byte " + bytes[i], error);
      ops.push_back(flash_write(uint8_t(value), i + 1 < bytes.size()));
    }
    ops.push_back(flash_status(refused));
  } else {
    return failed(line, "unknown flash command " + command, error);
  }

  // requests of at most 32 operations, sent one after the other
  for (size_t first = 0; first < ops.size(); first += 32) {
    Action action;
    action.time = time;
    action.line = line;
    action.kind = ActionKind::Request;
    action.ops.assign(ops.begin() + long(first), ops.begin() + long(std::min(ops.size(), first + 32)));
    scenario.actions.push_back(action);
  }
  return true;
}

}  // namespace

uint8_t flash_initial(uint32_t address) {
  if (address >= FLASH_GOLDEN) return uint8_t((address * 13u + (address >> 8) + 0x5Au) & 0xFF);
  return uint8_t((address * 7u + 0x33u) & 0xFF);
}

uint8_t flash_pattern(uint32_t seed, uint32_t index) { return uint8_t((seed * 37u + index * 11u + (index >> 8)) & 0xFF); }

bool parse_case_command(Scenario& scenario, const std::vector<std::string>& words, int line, bool* ok,
                        std::string* error) {
  const std::string& command = words[0];
  if (command == "export")
    *ok = parse_export(scenario, words, line, error);
  else if (command == "overflow")
    *ok = parse_overflow(scenario, words, line, error);
  else if (command == "stream")
    *ok = parse_stream(scenario, words, line, error);
  else if (command == "folding")
    *ok = words.size() == 1 ? (scenario.folding = true) : failed(line, "folding takes no arguments", error);
  else
    return false;
  return true;
}

// at T arp round count N gaps G,G,... | LOW-HIGH [from T]
static bool parse_arp_round(Scenario& scenario, const std::vector<std::string>& words, int line, Time time,
                            std::string* error) {
  if (words.size() < 4 || words[3] != "round") return failed(line, "expected 'arp round'", error);
  Fields fields(words, 4, {});
  Action action;
  action.time = time;
  action.line = line;
  action.kind = ActionKind::ArpRound;
  action.lead = 15 * US;
  int64_t count;
  if (!fields.number("count", &count, true) || !fields.time("from", &action.lead, false) || !fields.rest.empty())
    return failed(line, fields.error.empty() ? "bad arp round" : fields.error, error);
  if (count < 1 || count > 64) return failed(line, "an ARP round sends 1 to 64 requests", error);
  if (!fields.has("gaps")) return failed(line, "missing 'gaps'", error);

  // a list gives every gap, a range draws them from the case's seed and the line
  const std::string& text = fields.pairs["gaps"];
  int64_t low, high;
  if (text.find(',') == std::string::npos && range_of(text, &low, &high)) {
    std::mt19937_64 random(scenario.seed * 131 + uint64_t(line));
    for (int64_t k = 0; k < count; ++k) action.gaps.push_back(int(low + int64_t(random() % uint64_t(high - low + 1))));
  } else {
    size_t from = 0;
    while (from <= text.size()) {
      size_t comma = text.find(',', from);
      std::string item = text.substr(from, comma == std::string::npos ? std::string::npos : comma - from);
      int64_t gap;
      if (!number_of(item, &gap)) return failed(line, "bad gap '" + item + "'", error);
      action.gaps.push_back(int(gap));
      if (comma == std::string::npos) break;
      from = comma + 1;
    }
    if (int64_t(action.gaps.size()) != count)
      return failed(line, "the gap list has " + std::to_string(action.gaps.size()) + " entries for " +
                              std::to_string(count) + " requests", error);
  }
  for (int gap : action.gaps)
    if (gap < GAP || gap > 255) return failed(line, "a gap must be 12 to 255 bytes", error);
  scenario.actions.push_back(action);
  return true;
}

bool parse_timed_command(Scenario& scenario, const std::vector<std::string>& words, int line, Time time, bool* ok,
                         std::string* error) {
  if (words.size() < 3) return false;
  if (words[2] == "flash")
    *ok = parse_flash(scenario, words, line, time, error);
  else if (words[2] == "flip")
    *ok = parse_flip(scenario, words, line, time, error);
  else if (words[2] == "holdover")
    *ok = parse_toggles(scenario, words, line, time, error);
  else if (words[2] == "arp")
    *ok = parse_arp_round(scenario, words, line, time, error);
  else
    return false;
  return true;
}

}  // namespace tb
