// Reference model DPI functions
#pragma once

#include "ct_refmodel.h"
#include "svdpi.h"

namespace ct_ref {
Model& dpi_model();
Histograms& dpi_histograms();
}  // namespace ct_ref

extern "C" {
void ct_ref_reset();
void ct_ref_cycle(long long cycle);
void ct_ref_set_window(int base);
void ct_ref_expect_stray_answers(int side, int count);
int ct_ref_load_memory(int line, const svBitVecVal* data);
int ct_ref_load_state(int line, int state);
int ct_ref_command(int side, int opcode, int tag, long long address, const svBitVecVal* data);
int ct_ref_decide(int slice, int kind, int entry, int side, int opcode, int tag, int line,
                  int state);
int ct_ref_retire(int line, int state);
int ct_ref_recall_answer(int side, int status, int tag, long long address,
                         const svBitVecVal* data);
int ct_ref_response(int side, int opcode, int status, int tag, long long address,
                    const svBitVecVal* data);
int ct_ref_link_down(int side);
int ct_ref_link_up(int side);
void ct_ref_core_reset();
int ct_ref_check_state(int line, int state);
int ct_ref_check_memory(int line, const svBitVecVal* data);
int ct_ref_check_lost_lines(int side, long long count);
int ct_ref_finish();
int ct_ref_read_state(int line);
void ct_ref_read_memory(int line, svBitVecVal* data);
int ct_ref_busy(int line);
int ct_ref_pin_line(int side, int tag, long long* address, svBitVecVal* data);
int ct_ref_errors();
int ct_ref_report();
void ct_ref_trace_arm(int occupancy);
int ct_ref_trace_event(int event_code, int slice, int entry, int line, int opcode, int status,
                       int side, int wrapped, int cycle);
int ct_ref_trace_freeze(int cycle);
int ct_ref_histogram(int word);
int ct_ref_check_histogram(int word, int value);
}
