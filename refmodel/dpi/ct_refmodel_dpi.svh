// Reference model imports

// Include this file inside the testbench module or package that calls the model. Sides are 0 host
// and 1 device. Opcodes, statuses and states use the codes of the specification. A recall answer's
// status is 0 DATA, 1 CLEAN, 2 GONE. A decide kind is 0 live, 1 queued, 2 merged, 3 wake.
//
// An address argument is the 38-bit address field of the message header: the host line address
// for a message to or from the host, the device line address in bits 18:0 for the device. A line
// argument is the 19-bit device line address. Line data is the whole line with byte b in bits
// 8b+7:8b, so beat k of the message is data[128k+127:128k]. Pass '0 where a message has no data.
//
// Every function that checks returns 0 when the event matches the model and 1 when it does not.
// The model prints each mismatch with a "ct_ref mismatch:" prefix and counts it.
//
// Report events in the order the slices produce them. Within one core cycle, report a retire
// before a decide, and a command or recall answer in the cycle the slice accepts it.

`ifndef CT_REFMODEL_DPI_SVH
`define CT_REFMODEL_DPI_SVH

// Clear the whole model: states I, memory zero, no commands, counts zero
import "DPI-C" function void ct_ref_reset();

// Give the core cycle number before the events of each cycle. A wake that passes over a waiting
// castout is accepted only when the castout was decided at most 6 cycles earlier, because such a
// castout can have missed the hand-over.
import "DPI-C" function void ct_ref_cycle(input longint cycle);

// Set HOST_WINDOW_BASE (host byte address bits 44:26)
import "DPI-C" function void ct_ref_set_window(input int base);

// Preset a line before it sees traffic, for example to match the SDRAM model's contents
import "DPI-C" function int ct_ref_load_memory(input int line, input bit [1023:0] data);
import "DPI-C" function int ct_ref_load_state(input int line, input int state);

// A command of an agent is accepted by a slice's req or wb input
import "DPI-C" function int ct_ref_command(input int side, input int opcode, input int tag,
                                           input longint address, input bit [1023:0] data);

// A slice reports decide_valid; entry is decide_entry, state is decide_state
import "DPI-C" function int ct_ref_decide(input int slice, input int kind, input int entry,
                                          input int side, input int opcode, input int tag,
                                          input int line, input int state);

// A slice reports retire_valid
import "DPI-C" function int ct_ref_retire(input int line, input int state);

// The next count recall answers of side that meet no recall waiting on their line are dropped,
// as the card drops an answer whose tag names no waiting entry, and further ones are mismatches.
// A test that sends such answers on purpose sets the count first, and 0 ends it.
import "DPI-C" function void ct_ref_expect_stray_answers(input int side, input int count);

// A recall answer (RECALL_RSP) is accepted by a slice's rsp input; tag is the recall tag
import "DPI-C" function int ct_ref_recall_answer(input int side, input int status, input int tag,
                                                 input longint address, input bit [1023:0] data);

// A response or recall leaves a slice for side; opcode is RSP, RSP_DATA or RECALL
import "DPI-C" function int ct_ref_response(input int side, input int opcode, input int status,
                                            input int tag, input longint address,
                                            input bit [1023:0] data);

// The core declares a link down, or the link accepts commands again
import "DPI-C" function int ct_ref_link_down(input int side);
import "DPI-C" function int ct_ref_link_up(input int side);

// A core reset: every entry and message in flight is dropped, every state becomes I and the
// lost-line counts return to zero. A line that was busy may then hold any image written to it
// since it became busy.
import "DPI-C" function void ct_ref_core_reset();

// Final checks of a line, of the lost-line count, and of the whole run
import "DPI-C" function int ct_ref_check_state(input int line, input int state);
import "DPI-C" function int ct_ref_check_memory(input int line, input bit [1023:0] data);
import "DPI-C" function int ct_ref_check_lost_lines(input int side, input longint count);
import "DPI-C" function int ct_ref_finish();

// Model contents, for agents and stimulus
import "DPI-C" function int ct_ref_read_state(input int line);
import "DPI-C" function void ct_ref_read_memory(input int line, output bit [1023:0] data);
import "DPI-C" function int ct_ref_busy(input int line);

// The line that the model predicted for the data response with this tag that a slice sent to
// side, with its address field, for the agent to compare when the response reaches it. Returns
// 1 and forgets the line, or 0 when the model holds no line for the tag. The agents import this
// function themselves.
import "DPI-C" function int ct_ref_pin_line(input int side, input int tag, output longint address,
                                            output bit [1023:0] data);

// Mismatch count, and a printed summary that returns the same count
import "DPI-C" function int ct_ref_errors();
import "DPI-C" function int ct_ref_report();

// Histograms: arm with SLICE_OCCUPANCY as read at the arm, pass trace entries in order, then
// compare each word read over the register bus. An entry with event 11 (trigger) freezes them.
import "DPI-C" function void ct_ref_trace_arm(input int occupancy);
import "DPI-C" function int ct_ref_trace_event(input int event_code, input int slice, input int entry,
                                               input int line, input int opcode, input int status,
                                               input int side, input int wrapped, input int cycle);
import "DPI-C" function int ct_ref_trace_freeze(input int cycle);
import "DPI-C" function int ct_ref_histogram(input int word);
import "DPI-C" function int ct_ref_check_histogram(input int word, input int value);

`endif
