// Coherence reference model

#include "ct_refmodel.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>

namespace ct_ref {

namespace {

std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list args;
  va_start(args, pattern);
  vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

std::string describe_data(const LineData& data) {
  bool uniform = std::all_of(data.begin(), data.end(), [&](uint8_t b) { return b == data[0]; });
  if (uniform) return format("data %02x x128", data[0]);
  std::string text = "data";
  for (int b = 0; b < 8; ++b) text += format(" %02x", data[b]);
  return text + " ...";
}

enum class Phase { kWaiting, kWaitAnswer, kWaitLanding, kWaitMemory, kComplete };

const char* phase_name(Phase phase) {
  switch (phase) {
    case Phase::kWaiting: return "waiting for the line";
    case Phase::kWaitAnswer: return "waiting for a recall answer";
    case Phase::kWaitLanding: return "waiting for a castout to land";
    case Phase::kWaitMemory: return "held";
    case Phase::kComplete: return "complete";
  }
  return "?";
}

}  // namespace

// names

LineData filled(uint8_t value) {
  LineData data;
  data.fill(value);
  return data;
}

const char* side_name(int side) {
  switch (side) {
    case kHost: return "host";
    case kDevice: return "device";
  }
  return "?";
}

const char* state_name(int state) {
  static const char* names[] = {"I", "HS", "HE", "DO"};
  return state >= 0 && state < 4 ? names[state] : "?";
}

const char* opcode_name(int opcode) {
  switch (opcode) {
    case kRdShared: return "RD_SHARED";
    case kRdOwn: return "RD_OWN";
    case kRdNc: return "RD_NC";
    case kWrFull: return "WR_FULL";
    case kTouch: return "TOUCH";
    case kWrMask: return "WR_MASK";
    case kCoDirty: return "CO_DIRTY";
    case kCoClean: return "CO_CLEAN";
    case kRecallRsp: return "RECALL_RSP";
    case kRspData: return "RSP_DATA";
    case kRsp: return "RSP";
    case kRecall: return "RECALL";
  }
  return "unlisted";
}

const char* status_name(int status) {
  static const char* names[] = {"DONE", "ADDR_ERROR", "LINK_ERROR", "PROT_ERROR"};
  return status >= 0 && status < 4 ? names[status] : "?";
}

const char* answer_name(int answer) {
  static const char* names[] = {"DATA", "CLEAN", "GONE"};
  return answer >= 0 && answer < 3 ? names[answer] : "?";
}

const char* kind_name(int kind) {
  static const char* names[] = {"live", "queued", "merged", "wake"};
  return kind >= 0 && kind < 4 ? names[kind] : "?";
}

static int parse_from(const std::string& text, const char* const* names, int count) {
  for (int i = 0; i < count; ++i)
    if (text == names[i]) return i;
  return -1;
}

int parse_side(const std::string& text) {
  static const char* names[] = {"host", "device"};
  return parse_from(text, names, 2);
}

int parse_state(const std::string& text) {
  static const char* names[] = {"I", "HS", "HE", "DO"};
  return parse_from(text, names, 4);
}

int parse_status(const std::string& text) {
  static const char* names[] = {"DONE", "ADDR_ERROR", "LINK_ERROR", "PROT_ERROR"};
  return parse_from(text, names, 4);
}

int parse_answer(const std::string& text) {
  static const char* names[] = {"DATA", "CLEAN", "GONE"};
  return parse_from(text, names, 3);
}

int parse_opcode(const std::string& text) {
  for (int code = 0; code < 32; ++code)
    if (text == opcode_name(code)) return code;
  if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
    char* end = nullptr;
    long value = strtol(text.c_str() + 2, &end, 16);
    if (*end == '\0' && value >= 0 && value < 32) return static_cast<int>(value);
  }
  return -1;
}

std::string Command::describe() const {
  return format("%s %s tag %d line 0x%05x", side_name(side), opcode_name(opcode), tag, line);
}

std::string Message::describe() const {
  std::string text = format("%s %s %s tag %d address 0x%010llx", side_name(side),
                            opcode_name(opcode), status_name(status), tag,
                            static_cast<unsigned long long>(address));
  if (has_data) text += " " + describe_data(data);
  return text;
}

// address hash

int slice_of(uint32_t line) {
  line &= kLineMask;
  int slice = 0;
  for (int field = 0; field < 9; ++field) slice ^= (line >> (2 * field)) & 3;
  slice ^= (line >> 18) & 1;
  return slice;
}

uint32_t index_of(uint32_t line) { return (line & kLineMask) >> 2; }

uint32_t line_of(int slice, uint32_t index) {
  uint32_t upper = (index & 0x1ffff) << 2;
  return upper | ((slice_of(upper) ^ slice) & 3);
}

// decision table

bool legal_opcode(int side, int opcode) {
  switch (opcode) {
    case kRdOwn: case kRdNc: case kWrFull: case kCoDirty: case kCoClean: return true;
    case kRdShared: case kTouch: return side == kHost;
    default: return false;
  }
}

bool carries_data(int opcode) { return opcode == kWrFull || opcode == kWrMask || opcode == kCoDirty; }

Plan plan(int side, int opcode, int state) {
  Plan p;
  p.next_state = state;
  auto protocol_error = [&] {
    p.protocol_error = true;
    return p;
  };
  auto act = [&](bool recall, Result result, int next) {
    p.recall = recall;
    p.result = result;
    p.next_state = next;
    return p;
  };

  // host commands
  if (side == kHost) {
    bool device_owns = state == kDO;
    switch (opcode) {
      case kRdShared:
        if (state == kHE) return protocol_error();
        return act(device_owns, Result::kData, kHS);
      case kRdOwn:
        if (state == kHE) return protocol_error();
        return act(device_owns, Result::kData, kHE);
      case kRdNc:
        if (state == kHE) return protocol_error();
        return act(device_owns, Result::kData, state == kHS ? kHS : kI);
      case kWrFull:
        if (state == kHE) return protocol_error();
        return act(device_owns, Result::kWrite, kI);
      case kTouch:
        if (state == kHE) return protocol_error();
        if (state == kHS) return act(false, Result::kDone, kHE);
        return act(device_owns, Result::kData, kHE);
      case kCoDirty:
        if (state != kHE) return protocol_error();
        return act(false, Result::kWrite, kI);
      case kCoClean:
        if (state != kHS && state != kHE) return protocol_error();
        return act(false, Result::kDone, kI);
    }
    return protocol_error();
  }

  // device commands
  bool host_holds = state == kHS || state == kHE;
  switch (opcode) {
    case kRdOwn:
      if (state == kDO) return protocol_error();
      return act(host_holds, Result::kData, kDO);
    case kRdNc:
      if (state == kDO) return protocol_error();
      return act(state == kHE, Result::kData, state == kHS ? kHS : kI);
    case kWrFull:
      if (state == kDO) return protocol_error();
      return act(host_holds, Result::kWrite, kI);
    case kCoDirty:
      if (state != kDO) return protocol_error();
      return act(false, Result::kWrite, kI);
    case kCoClean:
      if (state != kDO) return protocol_error();
      return act(false, Result::kDone, kI);
  }
  return protocol_error();
}

// model records

struct Model::Entry {
  Command command;
  int slice = 0;
  int number = -1;
  Phase phase = Phase::kWaiting;
  Plan plan;
  int state_in = kI;
  int recall_side = -1;
  int recall_tag = 0;
  uint64_t recall_address = 0;
  bool landed = false;
  bool link_error = false;
  bool silent = false;
  uint64_t queued_at = 0;
  uint64_t queued_cycle = 0;
  uint64_t completed_at = 0;

  std::string describe() const {
    std::string text = command.describe();
    if (number >= 0) text += format(" (entry %d)", number);
    return text;
  }
};

struct Model::LineRecord {
  uint32_t line = 0;
  std::unique_ptr<Entry> live;
  std::deque<std::unique_ptr<Entry>> waiters;
  std::vector<LineData> base;
  std::vector<LineData> written;
};

Model::Model(Mode mode) : mode_(mode), states_(kLineCount, kI) {
  reporter_ = [](const std::string& text) { printf("%s\n", text.c_str()); };
}

Model::~Model() = default;

void Model::reset(Mode mode) {
  mode_ = mode;
  errors_ = 0;
  stats_ = Statistics();
  window_base_ = 0;
  serial_ = 0;
  clock_ = 0;
  cycle_ = 0;
  cycle_known_ = false;
  down_[0] = down_[1] = false;
  lost_[0] = lost_[1] = 0;
  std::fill(states_.begin(), states_.end(), kI);
  memory_.clear();
  unsettled_.clear();
  lines_.clear();
  pending_.clear();
  for (int side = 0; side < 2; ++side) {
    outbox_[side].clear();
    optional_[side].clear();
    pin_lines_[side].clear();
  }
  rule4_merged_.clear();
  held_.clear();
  strays_expected_[0] = strays_expected_[1] = 0;
  std::fill(in_use_, in_use_ + kSlices, 0);
}

void Model::set_reporter(std::function<void(const std::string&)> reporter) {
  reporter_ = std::move(reporter);
}

int Model::fail(const std::string& text) {
  ++errors_;
  if (reporter_) reporter_("ct_ref mismatch: " + text);
  return 1;
}

Model::LineRecord& Model::record(uint32_t line) {
  auto& slot = lines_[line];
  if (!slot) {
    slot = std::make_unique<LineRecord>();
    slot->line = line;
    auto unsettled = unsettled_.find(line);
    if (unsettled != unsettled_.end())
      slot->base = unsettled->second;
    else
      slot->base.push_back(memory(line));
  }
  return *slot;
}

Model::LineRecord* Model::find_record(uint32_t line) {
  auto found = lines_.find(line);
  return found == lines_.end() ? nullptr : found->second.get();
}

const Model::LineRecord* Model::find_record(uint32_t line) const {
  auto found = lines_.find(line);
  return found == lines_.end() ? nullptr : found->second.get();
}

void Model::drop_if_idle(uint32_t line) {
  auto found = lines_.find(line);
  if (found != lines_.end() && !found->second->live && found->second->waiters.empty())
    lines_.erase(found);
}

bool Model::busy(uint32_t line) const { return find_record(line & kLineMask) != nullptr; }

bool Model::take_pin_line(int side, int tag, uint64_t& address, LineData& data) {
  if (side < 0 || side > 1) return false;
  auto found = pin_lines_[side].find(tag);
  if (found == pin_lines_[side].end()) return false;
  address = found->second.address;
  data = found->second.data;
  pin_lines_[side].erase(found);
  return true;
}

std::vector<uint32_t> Model::busy_lines() const {
  std::vector<uint32_t> lines;
  for (auto& item : lines_) lines.push_back(item.first);
  return lines;
}

// entry numbers

int Model::allocate_number(int slice) {
  for (int number = 0; number < kEntries; ++number)
    if (!(in_use_[slice] >> number & 1)) {
      in_use_[slice] |= 1ull << number;
      return number;
    }
  fail(format("slice %d has no free tracker entry", slice));
  return -1;
}

int Model::claim_number(int slice, int number, bool request) {
  int bad = 0;
  int used = __builtin_popcountll(in_use_[slice]);
  if (in_use_[slice] >> number & 1)
    bad |= fail(format("slice %d allocates entry %d while it is in use", slice, number));
  if (request && kEntries - used <= kWbReserve)
    bad |= fail(format("slice %d accepts a REQ command with %d entries free", slice, kEntries - used));
  in_use_[slice] |= 1ull << number;
  return bad;
}

void Model::free_number(int slice, int number) {
  if (number >= 0) in_use_[slice] &= ~(1ull << number);
}

// memory

LineData Model::memory(uint32_t line) const {
  line &= kLineMask;
  auto unsettled = unsettled_.find(line);
  if (unsettled != unsettled_.end()) return unsettled->second.front();
  auto found = memory_.find(line);
  return found == memory_.end() ? LineData{} : found->second;
}

void Model::write_memory(uint32_t line, const LineData& data) {
  memory_[line] = data;
  unsettled_.erase(line);
  if (LineRecord* rec = find_record(line)) rec->written.push_back(data);
}

void Model::read_memory(uint32_t line, Message& message) const {
  auto unsettled = unsettled_.find(line);
  if (unsettled != unsettled_.end()) message.alternatives = unsettled->second;
  message.data = memory(line);
}

// A write cut off by a core reset leaves each word of its line old or new, so an unsettled
// line may hold any word-by-word mix of its images.
static bool mixes_images(const std::vector<LineData>& images, const LineData& data) {
  for (int word = 0; word < kLineBytes; word += 4) {
    bool found = false;
    for (const LineData& image : images)
      if (std::equal(image.begin() + word, image.begin() + word + 4, data.begin() + word)) {
        found = true;
        break;
      }
    if (!found) return false;
  }
  return true;
}

bool Model::data_matches(const Message& expected, const LineData& data) const {
  if (expected.alternatives.empty()) return expected.data == data;
  return mixes_images(expected.alternatives, data);
}

// predictions

void Model::predict(Message message) {
  // a side whose link is down is never sent anything
  if (down_[message.side]) return;
  outbox_[message.side].push_back(std::move(message));
}

void Model::predict_response(const Command& command, int opcode, int status, bool with_data) {
  if (command.lost) return;
  Message message;
  message.side = command.side;
  message.opcode = opcode;
  message.status = status;
  message.tag = command.tag;
  message.address = command.address;
  message.line = command.line;
  message.has_data = with_data;
  if (with_data) read_memory(command.line, message);
  predict(std::move(message));
}

int Model::store_filter(int state) const {
  if (down_[kHost] && (state == kHS || state == kHE)) return kI;
  if (down_[kDevice] && state == kDO) return kI;
  return state;
}

// setup

void Model::set_cycle(uint64_t cycle) {
  cycle_ = cycle;
  cycle_known_ = true;
}

void Model::set_window(uint32_t base) { window_base_ = base & kLineMask; }

void Model::expect_stray_answers(int side, int count) {
  strays_expected_[side & 1] = count > 0 ? count : 0;
}

uint64_t Model::host_address(uint32_t line) const {
  return (static_cast<uint64_t>(window_base_) << 19) | (line & kLineMask);
}

int Model::load_memory(uint32_t line, const LineData& data) {
  line &= kLineMask;
  if (busy(line)) return fail(format("memory of line 0x%05x loaded while the line is busy", line));
  memory_[line] = data;
  unsettled_.erase(line);
  return 0;
}

int Model::load_state(uint32_t line, int state) {
  line &= kLineMask;
  if (state < 0 || state > 3) return fail(format("cannot load state %d", state));
  if (busy(line)) return fail(format("state of line 0x%05x loaded while the line is busy", line));
  if (store_filter(state) != state)
    return fail(format("state %s loaded while its side's link is down", state_name(state)));
  states_[line] = static_cast<uint8_t>(state);
  return 0;
}

// decisions

void Model::start(LineRecord& rec, int state) {
  Entry& entry = *rec.live;
  const Command& command = entry.command;
  ++stats_.decisions;
  entry.state_in = state;

  // a command of a lost side retires without a response when it gets the line
  if (command.lost || down_[command.side]) {
    entry.silent = true;
    entry.phase = Phase::kComplete;
    entry.completed_at = ++clock_;
    return;
  }

  entry.plan = plan(command.side, command.opcode, state);
  if (!entry.plan.recall || entry.plan.protocol_error) {
    complete(rec);
    return;
  }

  // send the recall
  entry.recall_side = 1 - command.side;
  entry.recall_tag = (entry.slice << 6) | (entry.number & 63);
  entry.recall_address = entry.recall_side == kHost ? host_address(rec.line) : rec.line;
  entry.phase = Phase::kWaitAnswer;
  Message recall;
  recall.side = entry.recall_side;
  recall.opcode = kRecall;
  recall.status = kDone;
  recall.tag = entry.recall_tag;
  recall.address = entry.recall_address;
  recall.line = rec.line;
  predict(recall);
  ++stats_.recalls;

  // merge castouts of the recalled side that wait behind (same-line rule 4)
  for (size_t i = 0; i < rec.waiters.size();) {
    Entry& waiter = *rec.waiters[i];
    if (waiter.command.writeback() && waiter.command.side == entry.recall_side) {
      Command castout = waiter.command;
      free_number(waiter.slice, waiter.number);
      rec.waiters.erase(rec.waiters.begin() + i);
      if (mode_ == Mode::kFollow) rule4_merged_.push_back(castout);
      merge(rec, castout);
    } else {
      ++i;
    }
  }
}

void Model::complete(LineRecord& rec) {
  Entry& entry = *rec.live;
  const Command& command = entry.command;
  if (std::find(held_.begin(), held_.end(), rec.line) != held_.end()) {
    entry.phase = Phase::kWaitMemory;
    return;
  }
  entry.phase = Phase::kComplete;
  entry.completed_at = ++clock_;
  if (entry.silent) return;

  if (entry.link_error) {
    predict_response(command, kRsp, kLinkError, false);
    states_[rec.line] = kI;
    return;
  }
  if (entry.plan.protocol_error) {
    predict_response(command, kRsp, kProtError, false);
    return;
  }
  switch (entry.plan.result) {
    case Result::kData:
      predict_response(command, kRspData, kDone, true);
      break;
    case Result::kWrite:
      write_memory(rec.line, command.data);
      predict_response(command, kRsp, kDone, false);
      break;
    case Result::kDone:
      predict_response(command, kRsp, kDone, false);
      break;
  }
  // a lost entry never stores its own side's states, also after the retrain
  int next = entry.plan.next_state;
  bool own = command.side == kHost ? next == kHS || next == kHE : next == kDO;
  if (command.lost && own) next = kI;
  states_[rec.line] = static_cast<uint8_t>(store_filter(next));
}

void Model::settle(LineRecord& rec) {
  if (mode_ != Mode::kAuto) return;
  while (rec.live && rec.live->phase == Phase::kComplete) {
    free_number(rec.live->slice, rec.live->number);
    if (rec.waiters.empty()) {
      rec.live.reset();
      break;
    }
    rec.live = std::move(rec.waiters.front());
    rec.waiters.pop_front();
    start(rec, states_[rec.line]);
  }
}

bool Model::can_merge(const LineRecord& rec, int side) const {
  if (!rec.live || rec.live->recall_side != side) return false;
  return rec.live->phase == Phase::kWaitAnswer || rec.live->phase == Phase::kWaitLanding;
}

void Model::merge(LineRecord& rec, const Command& castout) {
  Entry& entry = *rec.live;
  ++stats_.merges;

  // judge the castout by the state the recalled side held
  bool legal = castout.side == kDevice ? entry.state_in == kDO
               : castout.opcode == kCoDirty ? entry.state_in == kHE
                                            : entry.state_in == kHS || entry.state_in == kHE;
  if (!legal) {
    predict_response(castout, kRsp, kProtError, false);
  } else {
    // a full-line write replaces the line, so castout data only lands
    if (castout.opcode == kCoDirty && entry.plan.result != Result::kWrite)
      write_memory(rec.line, castout.data);
    predict_response(castout, kRsp, kDone, false);
  }
  entry.landed = true;
  if (entry.phase == Phase::kWaitLanding) complete(rec);
}

void Model::enqueue(LineRecord& rec, std::unique_ptr<Entry> entry) {
  entry->phase = Phase::kWaiting;
  entry->queued_at = ++clock_;
  entry->queued_cycle = cycle_;

  // castouts wait ahead of every REQ command (same-line rule 3)
  auto position = rec.waiters.end();
  if (entry->command.writeback())
    position = std::find_if(rec.waiters.begin(), rec.waiters.end(),
                            [](const std::unique_ptr<Entry>& w) { return !w->command.writeback(); });
  rec.waiters.insert(position, std::move(entry));
}

// events

int Model::command(int side, int opcode, int tag, uint64_t address, const LineData* data) {
  if (side < 0 || side > 1 || opcode < 0 || opcode > 31 || tag < 0 || tag > 1023 ||
      address >> 38)
    return fail(format("cannot parse command side %d opcode %d tag %d address 0x%llx", side,
                       opcode, tag, static_cast<unsigned long long>(address)));
  ++stats_.commands;

  Command command;
  command.serial = ++serial_;
  command.side = side;
  command.opcode = opcode;
  command.tag = tag;
  command.address = address;
  command.line = static_cast<uint32_t>(address) & kLineMask;
  command.has_data = carries_data(opcode);
  int bad = 0;
  if (command.has_data) {
    if (data)
      command.data = *data;
    else
      bad |= fail(command.describe() + " carries no data");
  }
  // messages of a side whose link is down are dropped
  if (down_[side]) {
    ++stats_.dropped;
    return bad;
  }

  // illegal opcodes and addresses are answered ahead of the pipeline
  int early_status = -1;
  uint64_t upper = address >> 19;
  if (!legal_opcode(side, opcode))
    early_status = kProtError;
  else if (upper != (side == kHost ? window_base_ : 0))
    early_status = kAddrError;
  if (early_status >= 0) {
    Message message;
    message.side = side;
    message.opcode = kRsp;
    message.status = early_status;
    message.tag = tag;
    message.address = address;
    message.line = command.line;
    message.ordered = false;
    predict(message);
    return bad;
  }

  if (mode_ == Mode::kAuto)
    decide_auto(command);
  else
    pending_.push_back(command);
  return bad;
}

void Model::decide_auto(const Command& command) {
  LineRecord& rec = record(command.line);
  int slice = slice_of(command.line);
  if (!rec.live) {
    auto entry = std::make_unique<Entry>();
    entry->command = command;
    entry->slice = slice;
    entry->number = allocate_number(slice);
    rec.live = std::move(entry);
    start(rec, states_[command.line]);
  } else if (command.writeback() && can_merge(rec, command.side)) {
    merge(rec, command);
  } else {
    auto entry = std::make_unique<Entry>();
    entry->command = command;
    entry->slice = slice;
    entry->number = allocate_number(slice);
    enqueue(rec, std::move(entry));
  }
  settle(rec);
  drop_if_idle(command.line);
}

int Model::decide(int slice, int kind, int number, int side, int opcode, int tag, uint32_t line,
                  int state) {
  if (mode_ != Mode::kFollow) return fail("decide event while the model orders commands itself");
  if (slice < 0 || slice >= kSlices || kind < 0 || kind > 3 || number < 0 || number >= kEntries ||
      side < 0 || side > 1 || opcode < 0 || opcode > 31 || tag < 0 || tag > 1023 ||
      line > kLineMask || state < 0 || state > 3)
    return fail(format("cannot parse decide slice %d kind %d entry %d side %d opcode %d tag %d "
                       "line 0x%x state %d",
                       slice, kind, number, side, opcode, tag, line, state));

  std::string where = format("slice %d %s decide of %s %s tag %d line 0x%05x (entry %d)", slice,
                             kind_name(kind), side_name(side), opcode_name(opcode), tag, line,
                             number);
  int bad = 0;
  if (slice_of(line) != slice)
    bad |= fail(format("%s: the line belongs to slice %d", where.c_str(), slice_of(line)));

  LineRecord& rec = record(line);
  int model_state = states_[line];

  // hand the line to a waiting entry
  if (kind == kWake) {
    auto found = std::find_if(rec.waiters.begin(), rec.waiters.end(),
                              [&](const std::unique_ptr<Entry>& w) { return w->number == number; });
    if (found == rec.waiters.end()) {
      bad |= fail(where + ": no such entry waits on the line");
      drop_if_idle(line);
      return bad;
    }
    Entry& waiter = **found;
    if (waiter.command.side != side || waiter.command.opcode != opcode || waiter.command.tag != tag)
      bad |= fail(where + ": the entry holds " + waiter.command.describe());
    if (rec.live->phase != Phase::kComplete)
      bad |= fail(where + ": the line is handed over while " + rec.live->describe() + " is " +
                  phase_name(rec.live->phase));
    if (found != rec.waiters.begin()) {
      // a castout decided just before the wake may have missed the hand-over
      bool excused = !waiter.command.writeback() && cycle_known_;
      for (auto earlier = rec.waiters.begin(); earlier != found; ++earlier)
        if (!(*earlier)->command.writeback() ||
            (*earlier)->queued_at < rec.live->completed_at ||
            (*earlier)->queued_cycle + kHandoverWindow < cycle_)
          excused = false;
      if (!excused)
        bad |= fail(where + ": same-line rule 5 hands the line to " +
                    rec.waiters.front()->describe() + " first" +
                    (cycle_known_ ? "" : " (no cycle numbers were given)"));
    }
    if (state != model_state)
      bad |= fail(format("%s: handed state %s, model has %s", where.c_str(), state_name(state),
                         state_name(model_state)));
    if (rec.live->phase == Phase::kComplete) {
      free_number(rec.live->slice, rec.live->number);
      rec.live = std::move(*found);
      rec.waiters.erase(found);
      start(rec, model_state);
    }
    drop_if_idle(line);
    return bad;
  }

  // find the command among those that reached the slice
  auto match = [&](const Command& c) {
    return c.side == side && c.opcode == opcode && c.tag == tag && c.line == line;
  };
  auto found = std::find_if(pending_.begin(), pending_.end(), match);
  if (found == pending_.end()) {
    if (kind == kMerged) {
      auto merged = std::find_if(rule4_merged_.begin(), rule4_merged_.end(), match);
      if (merged != rule4_merged_.end()) {
        rule4_merged_.erase(merged);
        if (!rec.live || rec.live->number != number)
          bad |= fail(where + ": the castout merged into the live entry");
        drop_if_idle(line);
        return bad;
      }
    }
    bad |= fail(where + ": no such command reached the slice");
    drop_if_idle(line);
    return bad;
  }
  Command command = *found;
  for (auto older = pending_.begin(); older != found; ++older)
    if (older->side == side && older->line == line && !older->lost)
      bad |= fail(where + ": overtakes the older " + older->describe() + " of the same source");
  pending_.erase(found);

  auto make_entry = [&](int entry_number) {
    auto entry = std::make_unique<Entry>();
    entry->command = command;
    entry->slice = slice;
    entry->number = entry_number;
    return entry;
  };
  auto go_live = [&](int entry_number) {
    rec.live = make_entry(entry_number);
    start(rec, model_state);
  };
  bool request = !command.writeback();

  switch (kind) {
    case kLive:
      if (rec.live) {
        bad |= fail(where + ": " + rec.live->describe() + " is active on the line");
        if (command.writeback() && can_merge(rec, side)) {
          merge(rec, command);
        } else {
          bad |= claim_number(slice, number, request);
          enqueue(rec, make_entry(number));
        }
        break;
      }
      if (state != model_state)
        bad |= fail(format("%s: uses state %s, model has %s", where.c_str(), state_name(state),
                           state_name(model_state)));
      bad |= claim_number(slice, number, request);
      go_live(number);
      break;

    case kQueued:
      if (!rec.live) {
        bad |= fail(where + ": no live entry to wait behind");
        bad |= claim_number(slice, number, request);
        go_live(number);
        break;
      }
      if (command.writeback() && can_merge(rec, side)) {
        bad |= fail(where + ": same-line rule 2 merges it into " + rec.live->describe());
        merge(rec, command);
        break;
      }
      bad |= claim_number(slice, number, request);
      enqueue(rec, make_entry(number));
      break;

    case kMerged:
      if (!command.writeback() || !can_merge(rec, side)) {
        if (!command.writeback())
          bad |= fail(where + ": only castouts, writebacks and releases merge");
        else if (!rec.live)
          bad |= fail(where + ": no live entry to merge into");
        else
          bad |= fail(where + ": " + rec.live->describe() + " does not wait for the " +
                      side_name(side));
        if (rec.live)
          enqueue(rec, make_entry(-1));
        else
          go_live(-1);
        break;
      }
      if (number != rec.live->number)
        bad |= fail(format("%s: the live entry is %d", where.c_str(), rec.live->number));
      merge(rec, command);
      break;
  }
  drop_if_idle(line);
  return bad;
}

int Model::retire(uint32_t line, int state) {
  if (mode_ != Mode::kFollow) return fail("retire event while the model orders commands itself");
  if (line > kLineMask || state < 0 || state > 3)
    return fail(format("cannot parse retire line 0x%x state %d", line, state));
  ++stats_.retires;
  LineRecord* rec = find_record(line);
  if (!rec || !rec->live)
    return fail(format("retire of line 0x%05x, which has no active entry", line));

  int bad = 0;
  std::string where = format("retire of line 0x%05x", line);
  if (rec->live->phase != Phase::kComplete)
    bad |= fail(where + ": " + rec->live->describe() + " is " + phase_name(rec->live->phase));
  if (!rec->waiters.empty())
    bad |= fail(format("%s: %zu commands wait on the line (same-line rule 5)", where.c_str(),
                       rec->waiters.size()));
  if (state != states_[line])
    bad |= fail(format("%s: writes state %s, model has %s", where.c_str(), state_name(state),
                       state_name(states_[line])));
  if (rec->live->phase == Phase::kComplete && rec->waiters.empty()) {
    free_number(rec->live->slice, rec->live->number);
    rec->live.reset();
    drop_if_idle(line);
  }
  return bad;
}

int Model::recall_answer(int side, int answer, int tag, uint64_t address, const LineData* data) {
  if (side < 0 || side > 1 || answer < 0 || answer > 2 || tag < -1 || tag > 1023 || address >> 38)
    return fail(format("cannot parse recall answer side %d status %d tag %d address 0x%llx", side,
                       answer, tag, static_cast<unsigned long long>(address)));
  ++stats_.answers;
  uint32_t line = static_cast<uint32_t>(address) & kLineMask;
  std::string where = format("%s %s answer line 0x%05x", side_name(side), answer_name(answer), line);
  if (down_[side]) {
    ++stats_.dropped;
    return 0;
  }
  LineRecord* rec = find_record(line);
  if (!rec || !rec->live || rec->live->phase != Phase::kWaitAnswer ||
      rec->live->recall_side != side) {
    if (strays_expected_[side] > 0) {
      --strays_expected_[side];
      ++stats_.strays;
      return 0;
    }
    return fail(where + ": no recall to the " + side_name(side) + " is outstanding on the line");
  }

  Entry& entry = *rec->live;
  int bad = 0;
  if (tag >= 0 && tag != entry.recall_tag)
    bad |= fail(format("%s: tag %d, the recall carried %d", where.c_str(), tag, entry.recall_tag));
  if (address != entry.recall_address)
    bad |= fail(format("%s: address 0x%llx, the recall carried 0x%llx", where.c_str(),
                       static_cast<unsigned long long>(address),
                       static_cast<unsigned long long>(entry.recall_address)));

  switch (answer) {
    case kData: {
      bool owner = side == kHost ? entry.state_in == kHE : entry.state_in == kDO;
      if (!owner)
        bad |= fail(format("%s: the %s held the line %s, so it cannot have modified it",
                           where.c_str(), side_name(side), state_name(entry.state_in)));
      if (!data) {
        bad |= fail(where + ": no data");
      } else if (entry.plan.result != Result::kWrite) {
        write_memory(line, *data);
      }
      complete(*rec);
      break;
    }
    case kClean:
      complete(*rec);
      break;
    case kGone:
      if (entry.landed)
        complete(*rec);
      else
        entry.phase = Phase::kWaitLanding;
      break;
  }
  settle(*rec);
  drop_if_idle(line);
  return bad;
}

int Model::compare(const Message& expected, const Message& got) {
  std::string differences;
  if (expected.opcode != got.opcode)
    differences += format(" opcode %s, expected %s;", opcode_name(got.opcode),
                          opcode_name(expected.opcode));
  if (expected.status != got.status)
    differences += format(" status %s, expected %s;", status_name(got.status),
                          status_name(expected.status));
  if (expected.tag != got.tag) differences += format(" tag %d, expected %d;", got.tag, expected.tag);
  if (expected.address != got.address)
    differences += format(" address 0x%llx, expected 0x%llx;",
                          static_cast<unsigned long long>(got.address),
                          static_cast<unsigned long long>(expected.address));
  if (expected.has_data && got.has_data && !data_matches(expected, got.data)) {
    int count = 0, first = -1;
    for (int b = 0; b < kLineBytes; ++b)
      if (expected.data[b] != got.data[b]) {
        ++count;
        if (first < 0) first = b;
      }
    if (first < 0) first = 0;
    differences += format(" data differs in %d bytes, byte %d is %02x, expected %02x%s;", count,
                          first, got.data[first], expected.data[first],
                          expected.alternatives.empty() ? "" : " or another image of the line");
  }
  // keep the predicted line for the agent; an unsettled line is known once a slice sent it
  if (expected.has_data) {
    Message& pin = pin_lines_[got.side][got.tag];
    pin = expected;
    if (differences.empty() && !expected.alternatives.empty()) pin.data = got.data;
    pin.alternatives.clear();
  }
  if (differences.empty()) {
    if (!expected.alternatives.empty() && unsettled_.count(expected.line)) {
      memory_[expected.line] = got.data;
      unsettled_.erase(expected.line);
    }
    return 0;
  }
  differences.pop_back();
  return fail(format("%s response on line 0x%05x:%s", side_name(got.side), got.line,
                     differences.c_str()));
}

int Model::response(int side, int opcode, int status, int tag, uint64_t address,
                    const LineData* data) {
  if (mode_ != Mode::kFollow) return fail("response event while the model orders commands itself");
  if (side < 0 || side > 1 || opcode < 0 || opcode > 31 || status < 0 || status > 3 || tag < 0 ||
      tag > 1023 || address >> 38)
    return fail(format("cannot parse response side %d opcode %d status %d tag %d address 0x%llx",
                       side, opcode, status, tag, static_cast<unsigned long long>(address)));
  ++stats_.responses_checked;

  Message got;
  got.side = side;
  got.opcode = opcode;
  got.status = status;
  got.tag = tag;
  got.address = address;
  got.line = static_cast<uint32_t>(address) & kLineMask;
  got.has_data = opcode == kRspData;
  if (got.has_data) {
    if (!data) return fail(got.describe() + ": no data");
    got.data = *data;
  }
  auto& box = outbox_[side];

  // answers given ahead of the pipeline keep no order
  for (auto it = box.begin(); it != box.end(); ++it)
    if (!it->ordered && it->opcode == opcode && it->status == status && it->tag == tag &&
        it->address == address) {
      box.erase(it);
      return 0;
    }

  // messages of one line reach one side in the model's order
  for (auto it = box.begin(); it != box.end(); ++it)
    if (it->ordered && it->line == got.line) {
      Message expected = *it;
      box.erase(it);
      return compare(expected, got);
    }

  // messages in flight when the side's link went down may still appear
  auto& optional = optional_[side];
  for (auto it = optional.begin(); it != optional.end(); ++it)
    if (it->line == got.line) {
      Message expected = *it;
      optional.erase(it);
      return compare(expected, got);
    }

  return fail("unexpected response " + got.describe());
}

int Model::link_down(int side) {
  if (side < 0 || side > 1) return fail(format("cannot parse link down of side %d", side));
  if (down_[side]) return fail(format("%s link goes down while it is down", side_name(side)));
  down_[side] = true;

  // A line is lost when the side owned it as its live entry decided, or in the SRAM for an
  // idle line, and had not given it back by an answer or a merged castout.
  auto owned = [side](int state) {
    return (side == kHost && state == kHE) || (side == kDevice && state == kDO);
  };
  for (auto& item : lines_) {
    LineRecord& rec = *item.second;
    if (!rec.live || rec.live->phase == Phase::kWaiting) continue;
    const Entry& entry = *rec.live;
    bool waiting = entry.phase == Phase::kWaitAnswer || entry.phase == Phase::kWaitLanding;
    bool given_back = (entry.command.side == side && entry.command.writeback()) || entry.landed ||
                      (entry.recall_side == side && !waiting);
    if (owned(entry.state_in) && !given_back) ++lost_[side];

    // The side's own command that has already granted it the line. A merged castout of the
    // recalled side stands for that side's answer, and a LINK_ERROR answer grants nothing.
    if (entry.command.side == side && (entry.phase == Phase::kComplete || entry.landed) &&
        owned(entry.plan.next_state) && !entry.plan.protocol_error && !entry.link_error)
      ++lost_[side];
  }

  // convert the lost side's states
  for (int line = 0; line < kLineCount; ++line) {
    uint8_t& s = states_[line];
    auto record = lines_.find(static_cast<uint32_t>(line));
    bool decided = record != lines_.end() && record->second->live &&
                   record->second->live->phase != Phase::kWaiting;
    if (owned(s) && !decided) ++lost_[side];
    if ((side == kHost && (s == kHS || s == kHE)) || (side == kDevice && s == kDO)) s = kI;
  }

  // mark the lost side's commands, and answer commands that wait on it
  for (auto& command : pending_)
    if (command.side == side) command.lost = true;
  for (auto& item : lines_) {
    LineRecord& rec = *item.second;
    for (auto& waiter : rec.waiters)
      if (waiter->command.side == side) waiter->command.lost = true;
    if (!rec.live) continue;
    Entry& entry = *rec.live;
    if (entry.command.side == side) entry.command.lost = true;
    bool waits = entry.phase == Phase::kWaitAnswer || entry.phase == Phase::kWaitLanding;
    if (!waits || entry.recall_side != side) continue;

    // a landed castout stands for the GONE answer that will never come
    if (entry.landed) {
      complete(rec);
      continue;
    }
    entry.link_error = true;
    complete(rec);
  }

  // messages already on their way may or may not arrive
  for (auto& message : outbox_[side]) optional_[side].push_back(message);
  outbox_[side].clear();

  if (mode_ == Mode::kAuto) {
    for (auto& item : lines_) settle(*item.second);
    for (auto line : busy_lines()) drop_if_idle(line);
  }
  return 0;
}

int Model::link_up(int side) {
  if (side < 0 || side > 1) return fail(format("cannot parse link up of side %d", side));
  if (!down_[side]) return fail(format("%s link comes up while it is up", side_name(side)));
  down_[side] = false;
  optional_[side].clear();

  // commands of the lost side that were never decided were dropped with the link
  size_t before = pending_.size();
  pending_.erase(std::remove_if(pending_.begin(), pending_.end(),
                                [&](const Command& c) { return c.side == side && c.lost; }),
                 pending_.end());
  stats_.dropped += before - pending_.size();
  return 0;
}

void Model::core_reset() {
  // a line that was busy may hold any image written since it became busy
  for (auto& item : lines_) {
    LineRecord& rec = *item.second;
    std::vector<LineData> images = rec.base;
    for (auto& image : rec.written)
      if (std::find(images.begin(), images.end(), image) == images.end()) images.push_back(image);
    if (images.size() > 1)
      unsettled_[rec.line] = images;
    else
      memory_[rec.line] = images.front();
  }
  lines_.clear();
  pending_.clear();
  rule4_merged_.clear();
  for (int side = 0; side < 2; ++side) {
    outbox_[side].clear();
    optional_[side].clear();
  }
  std::fill(in_use_, in_use_ + kSlices, 0);
  std::fill(states_.begin(), states_.end(), kI);

  // the lost-line registers clear with the core
  lost_[0] = lost_[1] = 0;
}

int Model::hold(uint32_t line) {
  line &= kLineMask;
  if (mode_ != Mode::kAuto) return fail("hold while the model follows decide events");
  if (std::find(held_.begin(), held_.end(), line) != held_.end())
    return fail(format("line 0x%05x is held twice", line));
  held_.push_back(line);
  return 0;
}

int Model::release(uint32_t line) {
  line &= kLineMask;
  auto found = std::find(held_.begin(), held_.end(), line);
  if (found == held_.end()) return fail(format("release of line 0x%05x, which is not held", line));
  held_.erase(found);
  LineRecord* rec = find_record(line);
  if (!rec) return 0;
  if (rec->live && rec->live->phase == Phase::kWaitMemory) complete(*rec);
  settle(*rec);
  drop_if_idle(line);
  return 0;
}

// checks

int Model::check_state(uint32_t line, int state) {
  if (line > kLineMask || state < 0 || state > 3)
    return fail(format("cannot parse state check line 0x%x state %d", line, state));
  ++stats_.state_checks;
  int bad = 0;
  if (busy(line)) bad |= fail(describe_line(line) + " is still busy at the state check");
  if (states_[line] != state)
    bad |= fail(format("line 0x%05x is %s, expected %s", line, state_name(state),
                       state_name(states_[line])));
  return bad;
}

int Model::check_memory(uint32_t line, const LineData& data) {
  if (line > kLineMask) return fail(format("cannot parse memory check line 0x%x", line));
  ++stats_.memory_checks;
  auto unsettled = unsettled_.find(line);
  if (unsettled != unsettled_.end()) {
    auto& images = unsettled->second;
    if (!mixes_images(images, data))
      return fail(format("memory of line 0x%05x is no mix of its %zu images", line,
                         images.size()));
    memory_[line] = data;
    unsettled_.erase(unsettled);
    return 0;
  }
  LineData expected = memory(line);
  if (expected == data) return 0;
  int first = 0;
  while (expected[first] == data[first]) ++first;
  return fail(format("memory of line 0x%05x: byte %d is %02x, expected %02x", line, first,
                     data[first], expected[first]));
}

int Model::check_lost_lines(int side, uint64_t count) {
  if (side < 0 || side > 1) return fail(format("cannot parse lost line check of side %d", side));
  if (lost_[side] == count) return 0;
  return fail(format("%s lost lines %llu, expected %llu", side_name(side),
                     static_cast<unsigned long long>(count),
                     static_cast<unsigned long long>(lost_[side])));
}

std::string Model::describe_line(uint32_t line) const {
  std::string text = format("line 0x%05x (%s)", line, state_name(states_[line & kLineMask]));
  const LineRecord* rec = find_record(line & kLineMask);
  if (!rec) return text;
  if (rec->live) text += ", " + rec->live->describe() + " is " + phase_name(rec->live->phase);
  if (!rec->waiters.empty()) text += format(", %zu waiting", rec->waiters.size());
  return text;
}

int Model::finish() {
  int bad = 0;
  for (auto& command : pending_)
    if (!command.lost) bad |= fail(command.describe() + " was never decided");
  for (auto& item : lines_) bad |= fail(describe_line(item.first) + " at the end of the run");
  for (int side = 0; side < 2; ++side)
    for (auto& message : outbox_[side])
      bad |= fail("predicted " + message.describe() + " never appeared");
  return bad;
}

std::string Model::summary() const {
  return format("commands %llu, decisions %llu, recalls %llu, answers %llu, merges %llu, "
                "responses checked %llu, retires %llu, state checks %llu, memory checks %llu, "
                "dropped with a link %llu, stray answers dropped %llu, mismatches %d",
                (unsigned long long)stats_.commands, (unsigned long long)stats_.decisions,
                (unsigned long long)stats_.recalls, (unsigned long long)stats_.answers,
                (unsigned long long)stats_.merges, (unsigned long long)stats_.responses_checked,
                (unsigned long long)stats_.retires, (unsigned long long)stats_.state_checks,
                (unsigned long long)stats_.memory_checks, (unsigned long long)stats_.dropped,
                (unsigned long long)stats_.strays, errors_);
}

}  // namespace ct_ref
