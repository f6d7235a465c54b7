// Reference model DPI layer

#include <cstdio>

#include "ct_refmodel_dpi.h"

namespace ct_ref {

Model& dpi_model() {
  static Model instance(Mode::kFollow);
  return instance;
}

Histograms& dpi_histograms() {
  static Histograms instance;
  return instance;
}

}  // namespace ct_ref

namespace {

ct_ref::Model& model() { return ct_ref::dpi_model(); }
ct_ref::Histograms& histograms() { return ct_ref::dpi_histograms(); }

ct_ref::LineData unpack(const svBitVecVal* words) {
  ct_ref::LineData data{};
  if (!words) return data;
  for (int b = 0; b < ct_ref::kLineBytes; ++b) data[b] = (words[b / 4] >> (8 * (b % 4))) & 0xff;
  return data;
}

void pack(const ct_ref::LineData& data, svBitVecVal* words) {
  for (int w = 0; w < ct_ref::kLineBytes / 4; ++w)
    words[w] = data[4 * w] | data[4 * w + 1] << 8 | data[4 * w + 2] << 16 |
               static_cast<uint32_t>(data[4 * w + 3]) << 24;
}

uint32_t line_argument(int line) { return static_cast<uint32_t>(line); }

}  // namespace

extern "C" {

void ct_ref_reset() {
  model().reset(ct_ref::Mode::kFollow);
  histograms() = ct_ref::Histograms();
}

void ct_ref_cycle(long long cycle) { model().set_cycle(static_cast<uint64_t>(cycle)); }

void ct_ref_set_window(int base) { model().set_window(static_cast<uint32_t>(base)); }

void ct_ref_expect_stray_answers(int side, int count) { model().expect_stray_answers(side, count); }

int ct_ref_load_memory(int line, const svBitVecVal* data) {
  return model().load_memory(line_argument(line), unpack(data));
}

int ct_ref_load_state(int line, int state) { return model().load_state(line_argument(line), state); }

int ct_ref_command(int side, int opcode, int tag, long long address, const svBitVecVal* data) {
  ct_ref::LineData line = unpack(data);
  return model().command(side, opcode, tag, static_cast<uint64_t>(address), &line);
}

int ct_ref_decide(int slice, int kind, int entry, int side, int opcode, int tag, int line,
                  int state) {
  return model().decide(slice, kind, entry, side, opcode, tag, line_argument(line), state);
}

int ct_ref_retire(int line, int state) { return model().retire(line_argument(line), state); }

int ct_ref_recall_answer(int side, int status, int tag, long long address,
                         const svBitVecVal* data) {
  ct_ref::LineData line = unpack(data);
  return model().recall_answer(side, status, tag, static_cast<uint64_t>(address), &line);
}

int ct_ref_response(int side, int opcode, int status, int tag, long long address,
                    const svBitVecVal* data) {
  ct_ref::LineData line = unpack(data);
  return model().response(side, opcode, status, tag, static_cast<uint64_t>(address), &line);
}

int ct_ref_link_down(int side) { return model().link_down(side); }

int ct_ref_link_up(int side) { return model().link_up(side); }

void ct_ref_core_reset() { model().core_reset(); }

int ct_ref_check_state(int line, int state) {
  return model().check_state(line_argument(line), state);
}

int ct_ref_check_memory(int line, const svBitVecVal* data) {
  return model().check_memory(line_argument(line), unpack(data));
}

int ct_ref_check_lost_lines(int side, long long count) {
  return model().check_lost_lines(side, static_cast<uint64_t>(count));
}

int ct_ref_finish() { return model().finish(); }

int ct_ref_read_state(int line) { return model().state(line_argument(line)); }

void ct_ref_read_memory(int line, svBitVecVal* data) {
  pack(model().memory(line_argument(line)), data);
}

int ct_ref_busy(int line) { return model().busy(line_argument(line)) ? 1 : 0; }

int ct_ref_pin_line(int side, int tag, long long* address, svBitVecVal* data) {
  uint64_t found_address = 0;
  ct_ref::LineData line{};
  bool found = model().take_pin_line(side, tag, found_address, line);
  *address = static_cast<long long>(found_address);
  pack(line, data);
  return found ? 1 : 0;
}

int ct_ref_errors() { return model().errors() + histograms().errors(); }

int ct_ref_report() {
  printf("ct_ref: %s\n", model().summary().c_str());
  if (histograms().frozen())
    printf("ct_ref: histograms: %llu responses without a traced command, %llu commands "
           "unanswered at the freeze, mismatches %d\n",
           static_cast<unsigned long long>(histograms().unmatched_responses()),
           static_cast<unsigned long long>(histograms().unanswered_commands()),
           histograms().errors());
  return ct_ref_errors();
}

void ct_ref_trace_arm(int occupancy) {
  int slices[ct_ref::kSlices];
  for (int s = 0; s < ct_ref::kSlices; ++s) slices[s] = (static_cast<uint32_t>(occupancy) >> (8 * s)) & 0xff;
  histograms().arm(slices);
}

int ct_ref_trace_event(int event_code, int slice, int entry, int line, int opcode, int status,
                       int side, int wrapped, int cycle) {
  ct_ref::TraceEvent event;
  event.event = event_code;
  event.slice = slice;
  event.entry = entry;
  event.line = line_argument(line);
  event.opcode = opcode;
  event.status = status;
  event.side = side;
  event.wrapped = wrapped != 0;
  event.time = static_cast<uint32_t>(cycle);
  return histograms().event(event);
}

int ct_ref_trace_freeze(int cycle) { return histograms().freeze(static_cast<uint32_t>(cycle)); }

int ct_ref_histogram(int word) { return static_cast<int>(histograms().word(word)); }

int ct_ref_check_histogram(int word, int value) {
  return histograms().check_word(word, static_cast<uint32_t>(value));
}

}  // extern "C"
