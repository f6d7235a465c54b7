// Coherence reference model
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

namespace ct_ref {

constexpr int kLineCount = 1 << 19;
constexpr uint32_t kLineMask = kLineCount - 1;
constexpr int kLineBytes = 128;
constexpr int kSlices = 4;
constexpr int kEntries = 64;
constexpr int kWbReserve = 8;
constexpr int kHandoverWindow = 6;

enum Side : int { kHost = 0, kDevice = 1 };
enum State : int { kI = 0, kHS = 1, kHE = 2, kDO = 3 };
enum Opcode : int {
  kRdShared = 0x01, kRdOwn = 0x02, kRdNc = 0x03, kWrFull = 0x04, kTouch = 0x05, kWrMask = 0x06,
  kCoDirty = 0x08, kCoClean = 0x09, kRecallRsp = 0x10, kRspData = 0x11, kRsp = 0x12, kRecall = 0x13
};
enum Status : int { kDone = 0, kAddrError = 1, kLinkError = 2, kProtError = 3 };
enum Answer : int { kData = 0, kClean = 1, kGone = 2 };
enum Kind : int { kLive = 0, kQueued = 1, kMerged = 2, kWake = 3 };

// kAuto decides every command on arrival (case files); kFollow takes the order from decide events
enum class Mode { kAuto, kFollow };

using LineData = std::array<uint8_t, kLineBytes>;

LineData filled(uint8_t value);

// names and parsing, -1 when unknown
const char* side_name(int side);
const char* state_name(int state);
const char* opcode_name(int opcode);
const char* status_name(int status);
const char* answer_name(int answer);
const char* kind_name(int kind);
int parse_side(const std::string& text);
int parse_state(const std::string& text);
int parse_opcode(const std::string& text);
int parse_status(const std::string& text);
int parse_answer(const std::string& text);

// address hash
int slice_of(uint32_t line);
uint32_t index_of(uint32_t line);
uint32_t line_of(int slice, uint32_t index);

// decision table
enum class Result { kData, kDone, kWrite };
struct Plan {
  bool protocol_error = false;
  bool recall = false;
  Result result = Result::kDone;
  int next_state = kI;
};
bool legal_opcode(int side, int opcode);
bool carries_data(int opcode);
Plan plan(int side, int opcode, int state);

struct Message {
  int side = 0;
  int opcode = 0;
  int status = 0;
  int tag = 0;
  uint64_t address = 0;
  uint32_t line = 0;
  bool has_data = false;
  LineData data{};
  std::vector<LineData> alternatives;  // acceptable data after a core reset left the line unsettled
  bool ordered = true;                 // false for answers given ahead of the pipeline
  std::string describe() const;
};

struct Command {
  uint64_t serial = 0;
  int side = 0;
  int opcode = 0;
  int tag = 0;
  uint64_t address = 0;
  uint32_t line = 0;
  bool has_data = false;
  LineData data{};
  bool lost = false;  // from a side whose link went down after the command arrived
  bool writeback() const { return opcode == kCoDirty || opcode == kCoClean; }
  std::string describe() const;
};

struct Statistics {
  uint64_t commands = 0;
  uint64_t decisions = 0;
  uint64_t recalls = 0;
  uint64_t answers = 0;
  uint64_t merges = 0;
  uint64_t responses_checked = 0;
  uint64_t retires = 0;
  uint64_t state_checks = 0;
  uint64_t memory_checks = 0;
  uint64_t dropped = 0;
  uint64_t strays = 0;
};

class Model {
 public:
  explicit Model(Mode mode = Mode::kFollow);
  ~Model();

  void reset(Mode mode);
  Mode mode() const { return mode_; }
  void set_reporter(std::function<void(const std::string&)> reporter);

  // setup
  void set_window(uint32_t base);
  uint64_t host_address(uint32_t line) const;
  int load_memory(uint32_t line, const LineData& data);
  int load_state(uint32_t line, int state);

  // Accept the next count recall answers of a side that meet no waiting recall as dropped, as the
  // card drops an answer whose tag names no entry that waits for it
  void expect_stray_answers(int side, int count);

  // core cycle of the events that follow
  void set_cycle(uint64_t cycle);

  // events, each returns 0 when it matches the model and 1 on a mismatch
  int command(int side, int opcode, int tag, uint64_t address, const LineData* data);
  int decide(int slice, int kind, int entry, int side, int opcode, int tag, uint32_t line, int state);
  int retire(uint32_t line, int state);
  int recall_answer(int side, int answer, int tag, uint64_t address, const LineData* data);
  int response(int side, int opcode, int status, int tag, uint64_t address, const LineData* data);
  int link_down(int side);
  int link_up(int side);
  void core_reset();

  // hold a line's entries as if memory were slow, in kAuto mode only
  int hold(uint32_t line);
  int release(uint32_t line);

  // checks
  int check_state(uint32_t line, int state);
  int check_memory(uint32_t line, const LineData& data);
  int check_lost_lines(int side, uint64_t count);
  int finish();

  // queries
  int state(uint32_t line) const { return states_[line & kLineMask]; }
  LineData memory(uint32_t line) const;
  bool busy(uint32_t line) const;

  // The line of the last data response that a slice sent to a side with a tag, as the model
  // predicted it, for the check where the response reaches the agent. Each line is given once.
  bool take_pin_line(int side, int tag, uint64_t& address, LineData& data);
  bool link_is_down(int side) const { return down_[side & 1]; }
  uint64_t lost_lines(int side) const { return lost_[side & 1]; }
  std::deque<Message>& outbox(int side) { return outbox_[side & 1]; }
  std::vector<uint32_t> busy_lines() const;
  std::string describe_line(uint32_t line) const;
  int errors() const { return errors_; }
  const Statistics& statistics() const { return stats_; }
  std::string summary() const;

  struct Entry;
  struct LineRecord;

 private:
  int fail(const std::string& text);
  LineRecord& record(uint32_t line);
  LineRecord* find_record(uint32_t line);
  const LineRecord* find_record(uint32_t line) const;
  void drop_if_idle(uint32_t line);
  int allocate_number(int slice);
  int claim_number(int slice, int number, bool request);
  void free_number(int slice, int number);
  void start(LineRecord& rec, int state);
  void complete(LineRecord& rec);
  void settle(LineRecord& rec);
  bool can_merge(const LineRecord& rec, int side) const;
  void merge(LineRecord& rec, const Command& castout);
  void enqueue(LineRecord& rec, std::unique_ptr<Entry> entry);
  void predict(Message message);
  void predict_response(const Command& command, int opcode, int status, bool with_data);
  int store_filter(int state) const;
  void write_memory(uint32_t line, const LineData& data);
  void read_memory(uint32_t line, Message& message) const;
  bool data_matches(const Message& expected, const LineData& data) const;
  void decide_auto(const Command& command);
  int compare(const Message& expected, const Message& got);

  Mode mode_;
  std::function<void(const std::string&)> reporter_;
  int errors_ = 0;
  Statistics stats_;
  uint32_t window_base_ = 0;
  uint64_t serial_ = 0;
  uint64_t clock_ = 0;
  uint64_t cycle_ = 0;
  bool cycle_known_ = false;
  bool down_[2] = {false, false};
  uint64_t lost_[2] = {0, 0};
  std::vector<uint8_t> states_;
  std::unordered_map<uint32_t, LineData> memory_;
  std::unordered_map<uint32_t, std::vector<LineData>> unsettled_;
  std::map<uint32_t, std::unique_ptr<LineRecord>> lines_;
  std::deque<Command> pending_;
  std::deque<Message> outbox_[2];
  std::deque<Message> optional_[2];
  std::map<int, Message> pin_lines_[2];
  std::vector<Command> rule4_merged_;
  std::vector<uint32_t> held_;
  int strays_expected_[2] = {0, 0};
  uint64_t in_use_[kSlices] = {0, 0, 0, 0};
};

// histograms of the trace, see the specification's Histograms section
struct TraceEvent {
  int event = 0;
  int slice = 0;
  int entry = 0;
  uint32_t line = 0;
  int opcode = 0;
  int status = 0;
  int side = 0;
  bool wrapped = false;
  uint32_t time = 0;
};

constexpr int kOccupancyBins = 65;
constexpr int kLatencyClasses = 7;
constexpr int kLatencyBins = 256;
constexpr int kHistogramWords = kSlices * kOccupancyBins + kLatencyClasses * kLatencyBins;

int latency_class(int side, int opcode);

class Histograms {
 public:
  Histograms();
  void set_reporter(std::function<void(const std::string&)> reporter);
  void arm(const int occupancy[kSlices]);
  int event(const TraceEvent& event);
  int freeze(uint32_t time);
  bool frozen() const { return frozen_; }
  uint32_t word(int index) const;
  const std::vector<uint32_t>& words() const { return words_; }
  int check_word(int index, uint32_t value);
  int errors() const { return errors_; }
  uint64_t unmatched_responses() const { return unmatched_responses_; }
  uint64_t unanswered_commands() const;

 private:
  int fail(const std::string& text);
  void compute(uint32_t end);

  std::function<void(const std::string&)> reporter_;
  bool armed_ = false;
  bool frozen_ = false;
  int errors_ = 0;
  int initial_[kSlices] = {0, 0, 0, 0};
  std::vector<TraceEvent> events_;
  std::vector<uint32_t> words_;
  uint64_t unmatched_responses_ = 0;
  uint64_t unanswered_ = 0;
};

}  // namespace ct_ref
