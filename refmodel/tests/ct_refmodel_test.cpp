// Reference model tests

#include <dirent.h>

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <sstream>
#include <string>
#include <vector>

#include "ct_case.h"
#include "ct_refmodel.h"
#include "ct_refmodel_dpi.h"

using namespace ct_ref;

namespace {

int passed = 0;
int failed = 0;
std::vector<std::string> messages;

void capture() {
  messages.clear();
  dpi_model().set_reporter([](const std::string& text) { messages.push_back(text); });
  dpi_histograms().set_reporter([](const std::string& text) { messages.push_back(text); });
}

void record(const std::string& name, bool ok, const std::string& detail = "") {
  if (ok) {
    ++passed;
    printf("PASS %s\n", name.c_str());
    return;
  }
  ++failed;
  printf("FAIL %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
  for (auto& text : messages) printf("    %s\n", text.c_str());
}

std::string first_message() { return messages.empty() ? "" : messages.front(); }

// line data as DPI words
struct Bits {
  svBitVecVal words[32];
  explicit Bits(uint8_t fill = 0) {
    for (auto& word : words) word = fill * 0x01010101u;
  }
};

// DPI calls as the testbench makes them
uint64_t address_of(int side, uint32_t line) {
  return side == kHost ? dpi_model().host_address(line) : line;
}
int cmd(int side, int opcode, int tag, uint32_t line, uint8_t fill = 0) {
  return ct_ref_command(side, opcode, tag, address_of(side, line), Bits(fill).words);
}
int dec(int kind, int entry, int side, int opcode, int tag, uint32_t line, int state) {
  return ct_ref_decide(slice_of(line), kind, entry, side, opcode, tag, line, state);
}
int rsp(int side, int opcode, int status, int tag, uint32_t line, uint8_t fill = 0) {
  return ct_ref_response(side, opcode, status, tag, address_of(side, line), Bits(fill).words);
}
int recall(int side, int entry, uint32_t line) {
  return rsp(side, kRecall, kDone, slice_of(line) << 6 | entry, line);
}
int ans(int side, int answer, int entry, uint32_t line, uint8_t fill = 0) {
  return ct_ref_recall_answer(side, answer, slice_of(line) << 6 | entry, address_of(side, line),
                              Bits(fill).words);
}
int preset(uint32_t line, int state, uint8_t fill) {
  return ct_ref_load_state(line, state) | ct_ref_load_memory(line, Bits(fill).words);
}
int memory_is(uint32_t line, uint8_t fill) { return ct_ref_check_memory(line, Bits(fill).words); }

// the line kept for the agent's check at the pins: 0 when it is there once and holds the fill
int pin_is(int side, int tag, uint32_t line, uint8_t fill) {
  long long address = -1;
  Bits data(0xee);
  if (!ct_ref_pin_line(side, tag, &address, data.words)) {
    messages.push_back("no line kept for the pins");
    return 1;
  }
  Bits expected(fill);
  bool same = std::equal(data.words, data.words + 32, expected.words);
  bool here = static_cast<uint64_t>(address) == address_of(side, line);
  if (!same) messages.push_back("the line kept for the pins differs");
  if (!here) messages.push_back("the line kept for the pins has another address");
  if (ct_ref_pin_line(side, tag, &address, data.words)) {
    messages.push_back("the line kept for the pins is given twice");
    return 1;
  }
  return same && here ? 0 : 1;
}

void begin() {
  ct_ref_reset();
  capture();
  ct_ref_cycle(0);
}

// a scenario that a correct slice produces: every call must match
void good(const std::string& name, const std::function<int()>& body) {
  begin();
  int returned = body();
  returned |= ct_ref_finish();
  record(name, returned == 0 && ct_ref_errors() == 0);
}

// a scenario with an RTL fault: the model must flag it, first at the marked call
void bad(const std::string& name, const char* expect, const std::function<int()>& body) {
  begin();
  int returned = body();
  bool flagged = returned != 0 && ct_ref_errors() > 0;
  bool right = flagged && first_message().find(expect) != std::string::npos;
  if (right) messages.clear();
  record(name + " is flagged", right,
         flagged ? "first mismatch does not mention '" + std::string(expect) + "'"
                 : "no mismatch reported");
  if (right) printf("    %s\n", "(flagged as expected)");
}

// decision table, written from the specification apart from the model
struct Cell {
  int side;
  int opcode;
  const char* outcome[4];
};

const Cell kTable[] = {
    {kHost, kRdShared, {"data HS", "data HS", "prot", "recall data HS"}},
    {kHost, kRdOwn, {"data HE", "data HE", "prot", "recall data HE"}},
    {kHost, kRdNc, {"data I", "data HS", "prot", "recall data I"}},
    {kHost, kWrFull, {"write I", "write I", "prot", "recall write I"}},
    {kHost, kTouch, {"data HE", "done HE", "prot", "recall data HE"}},
    {kHost, kCoDirty, {"prot", "prot", "write I", "prot"}},
    {kHost, kCoClean, {"prot", "done I", "done I", "prot"}},
    {kDevice, kRdOwn, {"data DO", "recall data DO", "recall data DO", "prot"}},
    {kDevice, kRdNc, {"data I", "data HS", "recall data I", "prot"}},
    {kDevice, kWrFull, {"write I", "recall write I", "recall write I", "prot"}},
    {kDevice, kCoDirty, {"prot", "prot", "prot", "write I"}},
    {kDevice, kCoClean, {"prot", "prot", "prot", "done I"}},
};

void table_cell(const Cell& cell, int state, const char* variant) {
  std::string outcome = cell.outcome[state];
  bool recall_expected = outcome.rfind("recall ", 0) == 0;
  if (recall_expected) outcome = outcome.substr(7);
  bool protocol_error = outcome == "prot";
  std::string result = outcome.substr(0, outcome.find(' '));
  int next = protocol_error ? state : parse_state(outcome.substr(outcome.find(' ') + 1));
  int other = 1 - cell.side;
  char name[128];
  snprintf(name, sizeof name, "table %s %s in %s%s%s", side_name(cell.side),
           opcode_name(cell.opcode), state_name(state), *variant ? ", answer " : "", variant);

  Model model(Mode::kAuto);
  std::vector<std::string> log;
  model.set_reporter([&](const std::string& text) { log.push_back(text); });
  const uint32_t line = 0x1234;
  model.load_state(line, state);
  model.load_memory(line, filled(0x11));
  LineData write = filled(0x22);
  model.command(cell.side, cell.opcode, 7, cell.side == kHost ? model.host_address(line) : line,
                carries_data(cell.opcode) ? &write : nullptr);

  std::string problem;
  uint8_t memory = 0x11;
  auto next_message = [&](int side, Message& message) {
    if (model.outbox(side).empty()) return false;
    message = model.outbox(side).front();
    model.outbox(side).pop_front();
    return true;
  };

  // recall and answer
  Message message;
  if (recall_expected) {
    if (!next_message(other, message) || message.opcode != kRecall ||
        message.tag != (slice_of(line) << 6))
      problem = "no recall";
    std::string answer = variant;
    uint64_t recalled = other == kHost ? model.host_address(line) : line;
    if (answer == "CLEAN") {
      model.recall_answer(other, kClean, -1, recalled, nullptr);
    } else if (answer == "DATA") {
      LineData data = filled(0x33);
      model.recall_answer(other, kData, -1, recalled, &data);
      if (result != "write") memory = 0x33;
    } else {
      model.recall_answer(other, kGone, -1, recalled, nullptr);
      if (!model.outbox(cell.side).empty()) problem = "answered before the castout landed";
      LineData data = filled(0x44);
      bool dirty = answer == "GONE, dirty castout";
      model.command(other, dirty ? kCoDirty : kCoClean, 9, recalled, dirty ? &data : nullptr);
      if (!next_message(other, message) || message.opcode != kRsp || message.status != kDone ||
          message.tag != 9)
        problem = "castout not answered DONE";
      if (dirty && result != "write") memory = 0x44;
    }
  }
  if (!protocol_error && result == "write") memory = 0x22;

  // response
  if (!next_message(cell.side, message)) {
    problem = "no response";
  } else if (protocol_error) {
    if (message.opcode != kRsp || message.status != kProtError) problem = "not PROT_ERROR";
  } else if (result == "data") {
    if (message.opcode != kRspData || message.status != kDone || message.data != filled(memory))
      problem = "not RSP_DATA with the line";
  } else if (message.opcode != kRsp || message.status != kDone) {
    problem = "not RSP DONE";
  }
  if (message.tag != 7 && problem.empty()) problem = "wrong tag";
  if (model.state(line) != next) problem = std::string("state ") + state_name(model.state(line));
  if (model.memory(line) != filled(memory)) problem = "memory";
  if (!model.outbox(kHost).empty() || !model.outbox(kDevice).empty())
    problem = "extra message " + (model.outbox(kHost).empty() ? model.outbox(kDevice)
                                                              : model.outbox(kHost)).front().describe();
  if (model.busy(line)) problem = "line still busy";
  if (model.errors()) problem = log.front();
  record(name, problem.empty(), problem);
}

void decision_table() {
  for (auto& cell : kTable)
    for (int state = 0; state < 4; ++state) {
      std::string outcome = cell.outcome[state];
      if (outcome.rfind("recall ", 0) != 0) {
        table_cell(cell, state, "");
        continue;
      }
      table_cell(cell, state, "CLEAN");
      bool owner = cell.side == kHost ? state == kDO : state == kHE;
      if (owner) table_cell(cell, state, "DATA");
      table_cell(cell, state, owner ? "GONE, dirty castout" : "GONE, clean castout");
    }

  // opcodes a side may not send are answered at once
  const int illegal[][2] = {{kDevice, kRdShared}, {kDevice, kTouch}, {kHost, kWrMask},
                            {kDevice, kWrMask},   {kHost, 0x07},     {kDevice, kRecallRsp},
                            {kHost, kRspData},    {kHost, kRecall},  {kDevice, 0x1f}};
  for (auto& pair : illegal)
    for (int state = 0; state < 4; ++state) {
      Model model(Mode::kAuto);
      model.set_reporter([](const std::string&) {});
      model.load_state(0x77, state);
      LineData data = filled(0x22);
      model.command(pair[0], pair[1], 5, pair[0] == kHost ? model.host_address(0x77) : 0x77, &data);
      auto& box = model.outbox(pair[0]);
      bool ok = box.size() == 1 && box.front().opcode == kRsp && box.front().status == kProtError &&
                model.state(0x77) == state && !model.busy(0x77) && model.errors() == 0;
      char name[96];
      snprintf(name, sizeof name, "table %s opcode 0x%02x in %s is PROT_ERROR", side_name(pair[0]),
               pair[1], state_name(state));
      record(name, ok);
    }
}

// address hash
void hash() {
  std::vector<bool> seen(kLineCount, false);
  int bad = 0;
  for (uint32_t line = 0; line < kLineCount; ++line) {
    int slice = slice_of(line);
    uint32_t index = index_of(line);
    uint32_t key = static_cast<uint32_t>(slice) << 17 | index;
    if (slice < 0 || slice > 3 || index >= (1u << 17) || seen[key] || line_of(slice, index) != line)
      ++bad;
    seen[key] = true;
  }
  record("hash is a bijection over all 524,288 lines", bad == 0 &&
         std::all_of(seen.begin(), seen.end(), [](bool b) { return b; }));
  bool values = slice_of(0) == 0 && slice_of(1) == 1 && slice_of(3) == 3 &&
                slice_of(0x40000) == 1 && slice_of(0x40001) == 0 && slice_of(0x7ffff) == 2 &&
                slice_of(0x30000) == 3 && slice_of(0x0c) == 3 && index_of(0x7ffff) == 0x1ffff;
  record("hash of hand-computed lines", values);
}

// histograms on a hand-made trace
void histograms() {
  begin();
  ct_ref_trace_arm(0x00000001);
  struct Event {
    int code, slice, line, opcode, side, time;
    int status = 0;
  };
  const Event trace[] = {
      {1, 1, 0x100, kWrFull, kDevice, 0}, {6, 1, 0x100, 0, 0, 1},
      {1, 2, 0x200, kRdOwn, kHost, 2},    {6, 2, 0x200, 0, 0, 3},
      {6, 3, 0x300, 0, 0, 5, kQueued},    {2, 1, 0x100, kRsp, kDevice, 10},
      {7, 1, 0x100, 0, 0, 12},            {6, 3, 0x300, 0, 0, 15, kWake},
      {2, 2, 0x200, kRspData, kHost, 20}, {7, 2, 0x200, 0, 0, 21},
      {2, 3, 0x300, kRsp, kHost, 25},     {1, 0, 0x400, kCoDirty, kHost, 26},
      {11, 0, 0, 0, 0, 30},
  };
  int returned = 0;
  for (auto& e : trace)
    returned |= ct_ref_trace_event(e.code, e.slice, 0, e.line, e.opcode, e.status, e.side, 0, e.time);

  // expected words, counted by hand
  std::vector<uint32_t> expected(kHistogramWords, 0);
  expected[0 * 65 + 1] = 30;
  expected[1 * 65 + 0] = 19;
  expected[1 * 65 + 1] = 11;
  expected[2 * 65 + 0] = 12;
  expected[2 * 65 + 1] = 18;
  // slice 3: a queued entry from cycle 6, freed by the wake traced in cycle 15
  expected[3 * 65 + 0] = 20;
  expected[3 * 65 + 1] = 10;
  expected[260 + 5 * 256 + 1] = 1;
  expected[260 + 0 * 256 + 2] = 1;
  for (int word = 0; word < kHistogramWords; ++word)
    returned |= ct_ref_check_histogram(word, static_cast<int>(expected[word]));
  record("histograms of a hand-made trace", returned == 0 && ct_ref_errors() == 0 &&
         dpi_histograms().unmatched_responses() == 1 && dpi_histograms().unanswered_commands() == 1);

  // long latency lands in the last bin
  begin();
  ct_ref_trace_arm(0);
  returned = ct_ref_trace_event(1, 0, 0, 0x5, kTouch, 0, kHost, 0, 100);
  returned |= ct_ref_trace_event(2, 0, 0, 0x5, kRsp, 0, kHost, 0, 100 + 5000);
  returned |= ct_ref_trace_freeze(6000);
  returned |= ct_ref_check_histogram(260 + 2 * 256 + 255, 1);
  returned |= ct_ref_check_histogram(0, 6000);
  record("histogram latency above 2,040 cycles goes to the last bin", returned == 0);

  // faults in the trace
  begin();
  ct_ref_trace_arm(0);
  ct_ref_trace_event(1, 0, 0, 0x5, kTouch, 0, kHost, 0, 100);
  returned = ct_ref_trace_event(2, 0, 0, 0x5, kRsp, 0, kHost, 0, 50);
  record("histogram trace going back in time is flagged", returned != 0);
  begin();
  ct_ref_trace_arm(0);
  returned = ct_ref_trace_event(1, 0, 0, 0x5, kTouch, 0, kHost, 1, 100);
  record("histogram trace that wrapped is flagged", returned != 0);
  begin();
  ct_ref_trace_arm(0);
  ct_ref_trace_event(11, 0, 0, 0, 0, 0, 0, 0, 10);
  returned = ct_ref_check_histogram(0, 9);
  record("histogram word that differs is flagged", returned != 0);
  messages.clear();
}

// directed sequences through the DPI layer
const uint32_t L = 0x0a5c3;

void review_findings() {
  // R1
  good("R1 recall follows the grant it revokes", [] {
    int r = preset(L, kI, 0x11);
    r |= cmd(kHost, kRdOwn, 1, L);
    r |= dec(kLive, 0, kHost, kRdOwn, 1, L, kI);
    r |= cmd(kDevice, kRdOwn, 2, L);
    r |= dec(kQueued, 1, kDevice, kRdOwn, 2, L, kI);
    r |= rsp(kHost, kRspData, kDone, 1, L, 0x11);
    r |= dec(kWake, 1, kDevice, kRdOwn, 2, L, kHE);
    r |= recall(kHost, 1, L);
    r |= ans(kHost, kData, 1, L, 0x22);
    r |= rsp(kDevice, kRspData, kDone, 2, L, 0x22);
    r |= ct_ref_retire(L, kDO);
    return r | ct_ref_check_state(L, kDO) | memory_is(L, 0x22);
  });
  bad("R1 recall overtaking its grant", "opcode RECALL, expected RSP_DATA", [] {
    int r = preset(L, kI, 0x11);
    cmd(kHost, kRdOwn, 1, L);
    dec(kLive, 0, kHost, kRdOwn, 1, L, kI);
    cmd(kDevice, kRdOwn, 2, L);
    dec(kQueued, 1, kDevice, kRdOwn, 2, L, kI);
    dec(kWake, 1, kDevice, kRdOwn, 2, L, kHE);
    r |= recall(kHost, 1, L);
    return r;
  });

  // R2
  good("R2 second write decided after the first retires", [] {
    int r = cmd(kDevice, kWrFull, 1, L, 0xaa);
    r |= dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    r |= cmd(kDevice, kWrFull, 2, L, 0xbb);
    r |= rsp(kDevice, kRsp, kDone, 1, L);
    r |= ct_ref_retire(L, kI);
    r |= dec(kLive, 0, kDevice, kWrFull, 2, L, kI);
    r |= rsp(kDevice, kRsp, kDone, 2, L);
    r |= ct_ref_retire(L, kI);
    return r | memory_is(L, 0xbb);
  });
  bad("R2 write merged into a retire-held entry", "only castouts", [] {
    cmd(kDevice, kWrFull, 1, L, 0xaa);
    dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    cmd(kDevice, kWrFull, 2, L, 0xbb);
    return dec(kMerged, 0, kDevice, kWrFull, 2, L, kI);
  });
  bad("R2 command queued behind a retired entry", "no live entry to wait behind", [] {
    cmd(kDevice, kWrFull, 1, L, 0xaa);
    dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    cmd(kHost, kRdShared, 2, L);
    rsp(kDevice, kRsp, kDone, 1, L);
    ct_ref_retire(L, kI);
    return dec(kQueued, 1, kHost, kRdShared, 2, L, kI);
  });
  bad("R2 entry retiring with a waiter", "commands wait on the line", [] {
    cmd(kDevice, kWrFull, 1, L, 0xaa);
    dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    cmd(kHost, kRdShared, 2, L);
    dec(kQueued, 1, kHost, kRdShared, 2, L, kI);
    rsp(kDevice, kRsp, kDone, 1, L);
    return ct_ref_retire(L, kI);
  });
  bad("R2 second live entry on a line", "is active on the line", [] {
    cmd(kDevice, kWrFull, 1, L, 0xaa);
    dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    cmd(kDevice, kWrFull, 2, L, 0xbb);
    return dec(kLive, 1, kDevice, kWrFull, 2, L, kI);
  });

  // R3
  auto touch_race = [](bool correct) {
    int r = preset(L, kHS, 0x11);
    r |= cmd(kDevice, kRdOwn, 1, L);
    r |= dec(kLive, 0, kDevice, kRdOwn, 1, L, kHS);
    r |= cmd(kHost, kTouch, 2, L);
    r |= dec(kQueued, 1, kHost, kTouch, 2, L, kHS);
    r |= recall(kHost, 0, L);
    r |= ans(kHost, kClean, 0, L);
    r |= rsp(kDevice, kRspData, kDone, 1, L, 0x11);
    if (!correct) return r | dec(kWake, 1, kHost, kTouch, 2, L, kHS);
    r |= dec(kWake, 1, kHost, kTouch, 2, L, kDO);
    r |= recall(kDevice, 1, L);
    r |= ans(kDevice, kData, 1, L, 0x44);
    r |= rsp(kHost, kRspData, kDone, 2, L, 0x44);
    r |= ct_ref_retire(L, kHE);
    return r | memory_is(L, 0x44);
  };
  good("R3 touch that lost its race is served as an exclusive read", [=] { return touch_race(true); });
  bad("R3 touch woken with a stale HS", "handed state HS, model has DO", [=] { return touch_race(false); });
  bad("R3 touch answered DONE without data", "unexpected response", [] {
    preset(L, kHS, 0x11);
    cmd(kDevice, kRdOwn, 1, L);
    dec(kLive, 0, kDevice, kRdOwn, 1, L, kHS);
    cmd(kHost, kTouch, 2, L);
    dec(kQueued, 1, kHost, kTouch, 2, L, kHS);
    recall(kHost, 0, L);
    ans(kHost, kClean, 0, L);
    rsp(kDevice, kRspData, kDone, 1, L, 0x11);
    dec(kWake, 1, kHost, kTouch, 2, L, kDO);
    return rsp(kHost, kRsp, kDone, 2, L);
  });

  // R4 at each point of the race
  for (int order = 0; order < 3; ++order) {
    static const char* names[] = {"castout decided first", "castout merges before GONE",
                                  "GONE before the castout merges"};
    good(std::string("R4 clean castout against device owning read, ") + names[order], [=] {
      int r = preset(L, kHE, 0x11);
      if (order == 0) {
        r |= cmd(kHost, kCoClean, 2, L);
        r |= cmd(kDevice, kRdOwn, 1, L);
        r |= dec(kLive, 0, kHost, kCoClean, 2, L, kHE);
        r |= dec(kQueued, 1, kDevice, kRdOwn, 1, L, kHE);
        r |= rsp(kHost, kRsp, kDone, 2, L);
        r |= dec(kWake, 1, kDevice, kRdOwn, 1, L, kI);
        r |= rsp(kDevice, kRspData, kDone, 1, L, 0x11);
        return r | ct_ref_retire(L, kDO);
      }
      r |= cmd(kDevice, kRdOwn, 1, L);
      r |= dec(kLive, 0, kDevice, kRdOwn, 1, L, kHE);
      r |= recall(kHost, 0, L);
      r |= cmd(kHost, kCoClean, 2, L);
      if (order == 2) r |= ans(kHost, kGone, 0, L);
      r |= dec(kMerged, 0, kHost, kCoClean, 2, L, kHE);
      if (order == 1) r |= ans(kHost, kGone, 0, L);
      r |= rsp(kHost, kRsp, kDone, 2, L);
      r |= rsp(kDevice, kRspData, kDone, 1, L, 0x11);
      return r | ct_ref_retire(L, kDO);
    });
  }
  bad("R4 castout queued where it must merge", "same-line rule 2 merges it", [] {
    preset(L, kHE, 0x11);
    cmd(kDevice, kRdOwn, 1, L);
    dec(kLive, 0, kDevice, kRdOwn, 1, L, kHE);
    cmd(kHost, kCoClean, 2, L);
    return dec(kQueued, 1, kHost, kCoClean, 2, L, kHE);
  });
  bad("R4 entry granting before the castout lands", "waiting for a castout to land", [] {
    preset(L, kHE, 0x11);
    cmd(kDevice, kRdOwn, 1, L);
    dec(kLive, 0, kDevice, kRdOwn, 1, L, kHE);
    recall(kHost, 0, L);
    ans(kHost, kGone, 0, L);
    return ct_ref_retire(L, kDO);
  });

  // R6
  good("R6 device write waits behind a host read", [] {
    int r = preset(L, kI, 0x11);
    r |= cmd(kHost, kRdShared, 1, L);
    r |= dec(kLive, 0, kHost, kRdShared, 1, L, kI);
    r |= cmd(kDevice, kWrFull, 2, L, 0x77);
    r |= dec(kQueued, 1, kDevice, kWrFull, 2, L, kI);
    r |= rsp(kHost, kRspData, kDone, 1, L, 0x11);
    r |= dec(kWake, 1, kDevice, kWrFull, 2, L, kHS);
    r |= recall(kHost, 1, L);
    r |= ans(kHost, kClean, 1, L);
    r |= rsp(kDevice, kRsp, kDone, 2, L);
    r |= ct_ref_retire(L, kI);
    return r | memory_is(L, 0x77);
  });
  bad("R6 device write merged into a host read", "only castouts", [] {
    preset(L, kI, 0x11);
    cmd(kHost, kRdShared, 1, L);
    dec(kLive, 0, kHost, kRdShared, 1, L, kI);
    cmd(kDevice, kWrFull, 2, L, 0x77);
    return dec(kMerged, 0, kDevice, kWrFull, 2, L, kI);
  });

  // R7: 56 entries wait on touches, castouts merge, the reserve holds WB commands
  auto flood = [](bool extra_request) {
    int r = 0;
    for (int i = 0; i < 56; ++i) {
      uint32_t line = line_of(0, 0x100 + i);
      r |= preset(line, kHE, 0x11);
      r |= cmd(kDevice, kRdOwn, i, line);
      r |= dec(kLive, i, kDevice, kRdOwn, i, line, kHE);
      r |= recall(kHost, i, line);
    }
    if (extra_request) {
      uint32_t line = line_of(0, 0x200);
      r |= cmd(kDevice, kRdNc, 99, line);
      return r | dec(kLive, 56, kDevice, kRdNc, 99, line, kI);
    }
    for (int i = 0; i < 8; ++i) {
      uint32_t line = line_of(0, 0x300 + i);
      r |= cmd(kHost, kCoClean, 200 + i, line);
      r |= dec(kLive, 56 + i, kHost, kCoClean, 200 + i, line, kI);
    }
    for (int i = 0; i < 56; ++i) {
      uint32_t line = line_of(0, 0x100 + i);
      r |= cmd(kHost, kCoDirty, 100 + i, line, 0x40 + i);
      r |= dec(kMerged, i, kHost, kCoDirty, 100 + i, line, kHE);
      r |= ans(kHost, kGone, i, line);
      r |= rsp(kHost, kRsp, kDone, 100 + i, line);
      r |= rsp(kDevice, kRspData, kDone, i, line, 0x40 + i);
      r |= ct_ref_retire(line, kDO);
    }
    for (int i = 0; i < 8; ++i) {
      uint32_t line = line_of(0, 0x300 + i);
      r |= rsp(kHost, kRsp, kProtError, 200 + i, line);
      r |= ct_ref_retire(line, kI);
    }
    return r;
  };
  good("R7 castout flood while 56 entries wait on recalls", [=] { return flood(false); });
  bad("R7 REQ accepted into the WB reserve", "accepts a REQ command with 8 entries free",
      [=] { return flood(true); });

  // R8
  good("R8 host link lost while the device waits on it", [] {
    uint32_t other = L + 1;
    int r = preset(L, kHE, 0x11) | preset(other, kHE, 0x11) | preset(L + 2, kDO, 0x11);
    r |= cmd(kDevice, kRdOwn, 1, L);
    r |= dec(kLive, 0, kDevice, kRdOwn, 1, L, kHE);
    r |= recall(kHost, 0, L);
    r |= ct_ref_link_down(kHost);
    r |= rsp(kDevice, kRsp, kLinkError, 1, L);
    r |= ct_ref_retire(L, kI);
    r |= cmd(kDevice, kRdOwn, 2, L + 2 + 4);
    r |= dec(kLive, 0, kDevice, kRdOwn, 2, L + 6, kI);
    r |= rsp(kDevice, kRspData, kDone, 2, L + 6);
    r |= ct_ref_retire(L + 6, kDO);
    r |= ct_ref_check_lost_lines(kHost, 2) | ct_ref_check_lost_lines(kDevice, 0);
    r |= ct_ref_check_state(L, kI) | ct_ref_check_state(other, kI);
    r |= ct_ref_check_state(L + 2, kDO) | ct_ref_check_state(L + 6, kDO);
    return r | memory_is(L, 0x11);
  });
  bad("R8 retire storing the lost host's HE", "writes state HE, model has I", [] {
    preset(L, kHE, 0x11);
    cmd(kDevice, kRdOwn, 1, L);
    dec(kLive, 0, kDevice, kRdOwn, 1, L, kHE);
    ct_ref_link_down(kHost);
    rsp(kDevice, kRsp, kLinkError, 1, L);
    return ct_ref_retire(L, kHE);
  });
  bad("R8 sweep overwriting a surviving DO", "is I, expected DO", [] {
    cmd(kDevice, kRdOwn, 1, L);
    dec(kLive, 0, kDevice, kRdOwn, 1, L, kI);
    rsp(kDevice, kRspData, kDone, 1, L);
    ct_ref_retire(L, kDO);
    ct_ref_link_down(kHost);
    return ct_ref_check_state(L, kI);
  });
  bad("R8 lost line count", "lost lines 1, expected 2", [] {
    preset(L, kHE, 0x11);
    preset(L + 1, kHE, 0x11);
    ct_ref_link_down(kHost);
    return ct_ref_check_lost_lines(kHost, 1);
  });
}

void second_review() {
  good("castout merged into a held full-line write lands but is not stored", [] {
    int r = preset(L, kHE, 0x11);
    r |= cmd(kDevice, kWrFull, 1, L, 0xaa);
    r |= dec(kLive, 0, kDevice, kWrFull, 1, L, kHE);
    r |= recall(kHost, 0, L);
    r |= cmd(kHost, kCoDirty, 2, L, 0x55);
    r |= dec(kMerged, 0, kHost, kCoDirty, 2, L, kHE);
    r |= ans(kHost, kGone, 0, L);
    r |= rsp(kHost, kRsp, kDone, 2, L);
    r |= rsp(kDevice, kRsp, kDone, 1, L);
    r |= ct_ref_retire(L, kI);
    return r | memory_is(L, 0xaa);
  });
  bad("castout data stored over a full-line write", "memory of line", [] {
    preset(L, kHE, 0x11);
    cmd(kDevice, kWrFull, 1, L, 0xaa);
    dec(kLive, 0, kDevice, kWrFull, 1, L, kHE);
    recall(kHost, 0, L);
    cmd(kHost, kCoDirty, 2, L, 0x55);
    dec(kMerged, 0, kHost, kCoDirty, 2, L, kHE);
    ans(kHost, kGone, 0, L);
    rsp(kHost, kRsp, kDone, 2, L);
    rsp(kDevice, kRsp, kDone, 1, L);
    ct_ref_retire(L, kI);
    return memory_is(L, 0x55);
  });
  good("every castout is answered and an owner's REQ is a protocol error", [] {
    int r = preset(L, kHE, 0x11);
    r |= cmd(kHost, kRdOwn, 1, L);
    r |= dec(kLive, 0, kHost, kRdOwn, 1, L, kHE);
    r |= rsp(kHost, kRsp, kProtError, 1, L);
    r |= ct_ref_retire(L, kHE);
    r |= cmd(kHost, kCoDirty, 2, L + 1, 0x99);
    r |= dec(kLive, 0, kHost, kCoDirty, 2, L + 1, kI);
    r |= rsp(kHost, kRsp, kProtError, 2, L + 1);
    r |= ct_ref_retire(L + 1, kI);
    return r | memory_is(L + 1, 0x00);
  });
  bad("castout left unanswered", "never appeared", [] {
    cmd(kHost, kCoClean, 2, L);
    dec(kLive, 0, kHost, kCoClean, 2, L, kI);
    ct_ref_retire(L, kI);
    return ct_ref_finish();
  });

  // castout behind a device read and an owning read
  good("clean castout behind reads is handed the line first", [] {
    int r = preset(L, kHS, 0x11);
    r |= cmd(kDevice, kRdNc, 1, L);
    r |= dec(kLive, 0, kDevice, kRdNc, 1, L, kHS);
    r |= cmd(kDevice, kRdOwn, 2, L);
    r |= dec(kQueued, 1, kDevice, kRdOwn, 2, L, kHS);
    r |= cmd(kHost, kCoClean, 3, L);
    r |= dec(kQueued, 2, kHost, kCoClean, 3, L, kHS);
    r |= rsp(kDevice, kRspData, kDone, 1, L, 0x11);
    ct_ref_cycle(20);
    r |= dec(kWake, 2, kHost, kCoClean, 3, L, kHS);
    r |= rsp(kHost, kRsp, kDone, 3, L);
    r |= dec(kWake, 1, kDevice, kRdOwn, 2, L, kI);
    r |= rsp(kDevice, kRspData, kDone, 2, L, 0x11);
    return r | ct_ref_retire(L, kDO);
  });
  good("castout that missed the hand-over merges on the recall", [] {
    int r = preset(L, kHS, 0x11);
    r |= cmd(kDevice, kRdNc, 1, L);
    r |= dec(kLive, 0, kDevice, kRdNc, 1, L, kHS);
    r |= cmd(kDevice, kRdOwn, 2, L);
    r |= dec(kQueued, 1, kDevice, kRdOwn, 2, L, kHS);
    r |= rsp(kDevice, kRspData, kDone, 1, L, 0x11);
    ct_ref_cycle(20);
    r |= cmd(kHost, kCoClean, 3, L);
    r |= dec(kQueued, 2, kHost, kCoClean, 3, L, kHS);
    ct_ref_cycle(23);
    r |= dec(kWake, 1, kDevice, kRdOwn, 2, L, kHS);
    r |= recall(kHost, 1, L);
    r |= rsp(kHost, kRsp, kDone, 3, L);
    r |= dec(kMerged, 1, kHost, kCoClean, 3, L, kHS);
    r |= ans(kHost, kGone, 1, L);
    r |= rsp(kDevice, kRspData, kDone, 2, L, 0x11);
    return r | ct_ref_retire(L, kDO);
  });
  bad("owning read handed the line ahead of a waiting castout", "same-line rule 5", [] {
    preset(L, kHS, 0x11);
    cmd(kDevice, kRdNc, 1, L);
    dec(kLive, 0, kDevice, kRdNc, 1, L, kHS);
    cmd(kDevice, kRdOwn, 2, L);
    dec(kQueued, 1, kDevice, kRdOwn, 2, L, kHS);
    cmd(kHost, kCoClean, 3, L);
    dec(kQueued, 2, kHost, kCoClean, 3, L, kHS);
    rsp(kDevice, kRspData, kDone, 1, L, 0x11);
    ct_ref_cycle(40);
    return dec(kWake, 1, kDevice, kRdOwn, 2, L, kHS);
  });

  good("old castout after a link loss is a protocol error", [] {
    int r = preset(L, kHE, 0x11);
    r |= ct_ref_link_down(kHost);
    r |= ct_ref_link_up(kHost);
    r |= cmd(kHost, kCoDirty, 1, L, 0x99);
    r |= dec(kLive, 0, kHost, kCoDirty, 1, L, kI);
    r |= rsp(kHost, kRsp, kProtError, 1, L);
    r |= ct_ref_retire(L, kI);
    return r | memory_is(L, 0x11) | ct_ref_check_lost_lines(kHost, 1);
  });
  bad("old castout after a link loss written to memory", "memory of line", [] {
    preset(L, kHE, 0x11);
    ct_ref_link_down(kHost);
    ct_ref_link_up(kHost);
    cmd(kHost, kCoDirty, 1, L, 0x99);
    dec(kLive, 0, kHost, kCoDirty, 1, L, kI);
    rsp(kHost, kRsp, kProtError, 1, L);
    ct_ref_retire(L, kI);
    return memory_is(L, 0x99);
  });

  good("lost side's snoop with dirty data finishes without a response", [] {
    int r = preset(L, kDO, 0x11);
    r |= cmd(kHost, kRdOwn, 1, L);
    r |= dec(kLive, 0, kHost, kRdOwn, 1, L, kDO);
    r |= recall(kDevice, 0, L);
    r |= ct_ref_link_down(kHost);
    r |= ans(kDevice, kData, 0, L, 0x66);
    r |= ct_ref_retire(L, kI);
    return r | memory_is(L, 0x66) | ct_ref_check_state(L, kI);
  });
  good("landed castout stands for the GONE answer lost with the link", [] {
    int r = preset(L, kHE, 0x00);
    r |= cmd(kDevice, kWrFull, 2, L, 0x11);
    r |= dec(kLive, 0, kDevice, kWrFull, 2, L, kHE);
    r |= recall(kHost, 0, L);
    r |= cmd(kHost, kCoDirty, 3, L, 0x22);
    r |= dec(kMerged, 0, kHost, kCoDirty, 3, L, kHE);
    r |= rsp(kHost, kRsp, kDone, 3, L);
    r |= ct_ref_link_down(kHost);
    r |= rsp(kDevice, kRsp, kDone, 2, L);
    r |= ct_ref_retire(L, kI);
    return r | memory_is(L, 0x11);
  });
  bad("landed castout answered LINK_ERROR", "status LINK_ERROR, expected DONE", [] {
    preset(L, kHE, 0x00);
    cmd(kDevice, kWrFull, 2, L, 0x11);
    dec(kLive, 0, kDevice, kWrFull, 2, L, kHE);
    recall(kHost, 0, L);
    cmd(kHost, kCoDirty, 3, L, 0x22);
    dec(kMerged, 0, kHost, kCoDirty, 3, L, kHE);
    ct_ref_link_down(kHost);
    return rsp(kDevice, kRsp, kLinkError, 2, L);
  });
  auto orphan = [](bool answers) {
    int r = preset(L, kHS, 0x00);
    r |= cmd(kDevice, kRdOwn, 2, L);
    r |= dec(kLive, 0, kDevice, kRdOwn, 2, L, kHS);
    r |= recall(kHost, 0, L);
    r |= ct_ref_link_down(kDevice);
    r |= ct_ref_link_up(kDevice);
    r |= cmd(kDevice, kRdOwn, 3, L);
    r |= dec(kQueued, 1, kDevice, kRdOwn, 3, L, kHS);
    r |= ans(kHost, kClean, 0, L);
    if (answers) return r | rsp(kDevice, kRspData, kDone, 2, L);
    r |= dec(kWake, 1, kDevice, kRdOwn, 3, L, kI);
    r |= rsp(kDevice, kRspData, kDone, 3, L);
    return r | ct_ref_retire(L, kDO);
  };
  good("lost read finishing after the retrain stores I and stays silent", [=] { return orphan(false); });
  bad("lost read answered after the retrain", "unexpected response device RSP_DATA DONE tag 2", [=] { return orphan(true); });
  bad("lost side answered after its link went down", "unexpected response", [] {
    preset(L, kDO, 0x11);
    cmd(kHost, kRdOwn, 1, L);
    dec(kLive, 0, kHost, kRdOwn, 1, L, kDO);
    recall(kDevice, 0, L);
    ct_ref_link_down(kHost);
    ans(kDevice, kData, 0, L, 0x66);
    return rsp(kHost, kRspData, kDone, 1, L, 0x66);
  });
}

void other_checks() {
  good("core reset leaves a busy line with either image", [] {
    int r = preset(L, kI, 0x11);
    r |= cmd(kDevice, kWrFull, 1, L, 0xaa);
    r |= dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    ct_ref_core_reset();
    return r | memory_is(L, 0xaa) | ct_ref_check_state(L, kI);
  });
  good("core reset leaves a busy line with a word mix of its images", [] {
    int r = preset(L, kI, 0x11);
    r |= cmd(kDevice, kWrFull, 1, L, 0xaa);
    r |= dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    ct_ref_core_reset();
    Bits mixed(0x11);
    for (int word = 0; word < 8; ++word) mixed.words[word] = 0xaaaaaaaau;
    return r | ct_ref_check_memory(L, mixed.words) | ct_ref_check_state(L, kI);
  });
  good("core reset clears the lost-line counts, as it clears their registers", [] {
    int r = preset(L, kHE, 0x11);
    r |= ct_ref_link_down(kHost);
    r |= ct_ref_check_lost_lines(kHost, 1);
    ct_ref_core_reset();
    return r | ct_ref_check_lost_lines(kHost, 0) | ct_ref_check_lost_lines(kDevice, 0);
  });
  good("stray recall answers after a core reset are dropped when the test expects them", [] {
    int r = preset(L, kDO, 0x11);
    r |= cmd(kHost, kRdOwn, 1, L);
    r |= dec(kLive, 5, kHost, kRdOwn, 1, L, kDO);
    r |= recall(kDevice, 5, L);
    ct_ref_core_reset();
    ct_ref_expect_stray_answers(kDevice, 2);
    r |= ans(kDevice, kData, 5, L, 0x22);
    r |= ans(kDevice, kClean, 5, L);
    ct_ref_expect_stray_answers(kDevice, 0);
    return r | memory_is(L, 0x11) | ct_ref_check_state(L, kI);
  });
  bad("stray recall answer beyond the expected count", "no recall to the device", [] {
    ct_ref_expect_stray_answers(kDevice, 1);
    ans(kDevice, kClean, 5, L);
    return ans(kDevice, kClean, 6, L);
  });
  bad("core reset with a third image", "is no mix of its 2 images", [] {
    preset(L, kI, 0x11);
    cmd(kDevice, kWrFull, 1, L, 0xaa);
    dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    ct_ref_core_reset();
    return memory_is(L, 0x55);
  });
  bad("response with the wrong data", "data differs in 128 bytes", [] {
    preset(L, kI, 0x11);
    cmd(kHost, kRdShared, 1, L);
    dec(kLive, 0, kHost, kRdShared, 1, L, kI);
    return rsp(kHost, kRspData, kDone, 1, L, 0x12);
  });
  bad("command decided ahead of an older one of its source", "overtakes the older", [] {
    cmd(kDevice, kWrFull, 1, L, 0xaa);
    cmd(kDevice, kWrFull, 2, L, 0xbb);
    return dec(kLive, 0, kDevice, kWrFull, 2, L, kI);
  });
  bad("decide of a command that never arrived", "no such command", [] {
    return dec(kLive, 0, kDevice, kWrFull, 2, L, kI);
  });
  bad("decide in the wrong slice", "belongs to slice", [] {
    cmd(kDevice, kRdNc, 1, L);
    return ct_ref_decide((slice_of(L) + 1) & 3, kLive, 0, kDevice, kRdNc, 1, L, kI);
  });
  bad("decide that cannot be parsed", "cannot parse", [] {
    return ct_ref_decide(0, 5, 0, kDevice, kRdNc, 1, L, kI);
  });
  bad("recall answer with no recall outstanding", "no recall", [] {
    return ans(kHost, kClean, 0, L);
  });
  bad("recall answer with the wrong tag", "the recall carried", [] {
    preset(L, kHE, 0x11);
    cmd(kDevice, kRdOwn, 1, L);
    dec(kLive, 3, kDevice, kRdOwn, 1, L, kHE);
    return ans(kHost, kClean, 4, L);
  });
  good("data response keeps its predicted line for the pins, once", [] {
    ct_ref_set_window(0x2a5);
    int r = preset(L, kI, 0x11);
    r |= cmd(kHost, kRdShared, 7, L);
    r |= dec(kLive, 0, kHost, kRdShared, 7, L, kI);
    r |= rsp(kHost, kRspData, kDone, 7, L, 0x11);
    r |= ct_ref_retire(L, kHS);
    return r | pin_is(kHost, 7, L, 0x11);
  });
  good("recalled data reaches the pins as the answer gave it", [] {
    int r = preset(L, kHE, 0x11);
    r |= cmd(kDevice, kRdOwn, 2, L);
    r |= dec(kLive, 1, kDevice, kRdOwn, 2, L, kHE);
    r |= recall(kHost, 1, L);
    r |= ans(kHost, kData, 1, L, 0x22);
    r |= rsp(kDevice, kRspData, kDone, 2, L, 0x22);
    r |= ct_ref_retire(L, kDO);
    return r | pin_is(kDevice, 2, L, 0x22);
  });
  good("a response without data keeps no line for the pins", [] {
    int r = preset(L, kI, 0x11);
    r |= cmd(kDevice, kWrFull, 3, L, 0x33);
    r |= dec(kLive, 0, kDevice, kWrFull, 3, L, kI);
    r |= rsp(kDevice, kRsp, kDone, 3, L);
    r |= ct_ref_retire(L, kI);
    long long address = 0;
    Bits data;
    return r | ct_ref_pin_line(kDevice, 3, &address, data.words);
  });
  good("after a core reset the pins expect the image that the slice sent", [] {
    int r = preset(L, kI, 0x11);
    r |= cmd(kDevice, kWrFull, 1, L, 0xaa);
    r |= dec(kLive, 0, kDevice, kWrFull, 1, L, kI);
    ct_ref_core_reset();
    r |= cmd(kDevice, kRdNc, 4, L);
    r |= dec(kLive, 0, kDevice, kRdNc, 4, L, kI);
    r |= rsp(kDevice, kRspData, kDone, 4, L, 0xaa);
    r |= ct_ref_retire(L, kI);
    return r | pin_is(kDevice, 4, L, 0xaa);
  });
  bad("a slice that sends the wrong data leaves the predicted line for the pins",
      "data differs in 128 bytes", [] {
    preset(L, kI, 0x11);
    cmd(kHost, kRdShared, 1, L);
    dec(kLive, 0, kHost, kRdShared, 1, L, kI);
    int r = rsp(kHost, kRspData, kDone, 1, L, 0x12);
    return r != 0 && pin_is(kHost, 1, L, 0x11) == 0 ? 1 : 0;
  });
  good("address error answered without a decision", [] {
    ct_ref_set_window(0x1234);
    int r = ct_ref_command(kHost, kRdShared, 5, 0x1233ull << 19 | L, Bits().words);
    r |= ct_ref_command(kDevice, kRdNc, 6, 1ull << 19 | L, Bits().words);
    r |= ct_ref_response(kDevice, kRsp, kAddrError, 6, 1ull << 19 | L, Bits().words);
    r |= ct_ref_response(kHost, kRsp, kAddrError, 5, 0x1233ull << 19 | L, Bits().words);
    return r;
  });
}

// case files
void case_files(const std::string& folder) {
  DIR* dir = opendir(folder.c_str());
  if (!dir) {
    record("case folder " + folder, false, "cannot open");
    return;
  }
  std::vector<std::string> names;
  while (dirent* item = readdir(dir)) {
    std::string name = item->d_name;
    if (name.size() > 5 && name.compare(name.size() - 5, 5, ".case") == 0) names.push_back(name);
  }
  closedir(dir);
  std::sort(names.begin(), names.end());
  if (names.empty()) record("case folder " + folder, false, "no case files");
  for (auto& name : names) {
    std::ostringstream log;
    CaseReport report = run_case_file(folder + "/" + name, log);
    record("case " + name, report.passed(), std::to_string(report.failures) + " failures");
    if (!report.passed()) printf("%s", log.str().c_str());
  }

  // a wrong expectation must fail its case
  std::ostringstream log;
  CaseReport report = run_case_text("wrong-expectation",
                                    "cmd host RD_OWN tag=1 line=5\n"
                                    "expect rsp host RSP_DATA DONE tag=1 data=01\n",
                                    log);
  record("case runner fails a wrong expectation", !report.passed());
  report = run_case_text("unparsed", "cmd host RD_OWN tag=1 line=5\nexpect rsp host RSP_DATA DONE\n"
                                     "frobnicate\n", log);
  record("case runner fails an unparsed line", report.failures >= 2);
  report = run_case_text("unlisted-response", "cmd host RD_OWN tag=1 line=5\nexpect state line=5 HE\n",
                         log);
  record("case runner fails a response the case does not list", !report.passed());
}

}  // namespace

int main(int argc, char** argv) {
  std::string folder = argc > 1 ? argv[1] : "tests/cases";
  printf("decision table\n");
  decision_table();
  printf("address hash\n");
  hash();
  printf("histograms\n");
  histograms();
  printf("review findings\n");
  review_findings();
  printf("second review\n");
  second_review();
  printf("other checks\n");
  other_checks();
  printf("case files in %s\n", folder.c_str());
  case_files(folder);
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
