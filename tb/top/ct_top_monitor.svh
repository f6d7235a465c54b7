// Slice monitor feeding the reference model

// Every event is reported three core cycles after the cycle in which the testbench samples it,
// except decisions and retirements, which the slices already report two cycles after stage D.
// A command or recall answer sampled at cycle t acts on the slice in cycle t, the same cycle as
// a decision of stage D sampled at t + 3, so all events meet the model in the order in which
// they acted on the slice. Within a cycle the order is: link changes, window changes,
// retirements, decisions, recall answers, commands, responses.
localparam int REPORT_DELAY = 3;

localparam int EV_LINK_DOWN = 0;
localparam int EV_LINK_UP   = 1;
localparam int EV_ANSWER    = 2;
localparam int EV_COMMAND   = 3;
localparam int EV_RESPONSE  = 4;
localparam int EV_WINDOW    = 5;

typedef struct packed {
  longint      due;
  logic [2:0]  kind;
  logic [1:0]  slice;
  logic        side;
  logic [4:0]  opcode;
  logic [1:0]  status;
  logic [9:0]  tag;
  logic [37:0] address;
  line_t       data;
} report_t;

report_t delayed [$];

bit      monitor_on = 1'b0;
bit      trace_messages = 1'b0;

// Faults that a check must catch, to show that each check can fail (+inject=NAME)
string   inject = "";
bit      injected = 1'b0;

initial begin
  trace_messages = $test$plusargs("trace_messages");
  void'($value$plusargs("inject=%s", inject));
end

function automatic bit inject_now(input string name);
  if (inject != name || injected)
    return 1'b0;
  injected = 1'b1;
  $display("%0t ps: injecting the fault %s", $time, name);
  return 1'b1;
endfunction
bit      model_link_up [2] = '{1'b0, 1'b0};
bit      seen_link_up [2] = '{1'b0, 1'b0};
bit      core_reset_before = 1'b1;
int      core_resets = 0;
bit      window_pending = 1'b0;
logic [18:0] window_next = '0;
longint  window_changed_at = -1;
int      touched [int];

// cycles of events by command (side * 1024 + tag) and by line, for the offset sweeps
longint  link_at [int];
longint  accept_at [int];
longint  decide_at [int];
int      decide_kind_at [int];
longint  wake_at [int];
longint  retire_at [int];
longint  retire_earlier [int];
longint  answer_at [int];

// statistics
longint  stat_commands [2] = '{0, 0};
longint  stat_answers [2] = '{0, 0};
longint  stat_responses [2] = '{0, 0};
longint  stat_decides = 0;
longint  stat_retires = 0;
longint  stat_data_in = 0;
longint  stat_data_out = 0;
longint  stat_link_events = 0;

// input streams: req, wb and rsp of each slice
bit           in_open [4][3];
logic [127:0] in_header [4][3];
int           in_beats [4][3];
line_t        in_gathered [4][3];
line_t        in_expected [4][3];
bit           in_check [4][3];
bit           in_mask [4][3];

// output streams: host and device of each slice
bit           out_open [4][2];
logic [127:0] out_header [4][2];
int           out_beats [4][2];
line_t        out_gathered [4][2];

task automatic monitor_start();
  ct_ref_reset();
  void'(ct_ref_link_down(HOST));
  void'(ct_ref_link_down(DEVICE));
  monitor_on = 1'b1;
endtask

function automatic void schedule(input report_t report);
  delayed.push_back(report);
endfunction

function automatic int line_of_address(input int side, input logic [37:0] address);
  return int'(address[18:0]);
endfunction

// note a line for the final checks when it can reach the pipeline
function automatic void touch(input int side, input logic [37:0] address);
  if (side == HOST ? longint'(address[37:19]) == host.window_base : address[37:19] == '0)
    touched[int'(address[18:0])] = 1;
endfunction

// pass one delayed event to the model
function automatic void deliver(input report_t report);
  int side;
  side = int'(report.side);
  case (int'(report.kind))
    EV_LINK_DOWN: begin
      void'(ct_ref_link_down(side));
      model_link_up[side] = 1'b0;
    end
    EV_LINK_UP: begin
      void'(ct_ref_link_up(side));
      model_link_up[side] = 1'b1;
    end
    EV_WINDOW:
      ct_ref_set_window(int'(report.address[18:0]));
    EV_ANSWER:
      void'(ct_ref_recall_answer(side, int'(report.status), int'(report.tag),
                                 longint'(report.address), report.data));
    EV_COMMAND:
      void'(ct_ref_command(side, int'(report.opcode), int'(report.tag), longint'(report.address),
                           report.data));
    default: begin
      if (int'(report.opcode) == OP_RSP_DATA && inject_now("response_data"))
        report.data[7:0] = ~report.data[7:0];
      if (inject_now("drop_response"))
        return;
      void'(ct_ref_response(side, int'(report.opcode), int'(report.status), int'(report.tag),
                            longint'(report.address), report.data));
    end
  endcase
endfunction

// deliver every due event of the given kinds, oldest first
function automatic void deliver_due(input longint now, input int first_kind, input int last_kind);
  for (int index = 0; index < delayed.size(); ) begin
    if (delayed[index].due <= now && int'(delayed[index].kind) >= first_kind
        && int'(delayed[index].kind) <= last_kind) begin
      deliver(delayed[index]);
      delayed.delete(index);
    end else begin
      index++;
    end
  end
endfunction

// data that an agent sent with a command or recall answer
function automatic line_t sent_line(input int side, input int tag, input bit answer);
  if (side == HOST)
    return answer ? (host.answer_data.exists(tag) ? host.answer_data[tag] : '0)
                  : (host.sent_data.exists(tag) ? host.sent_data[tag] : '0);
  return answer ? (device.answer_data.exists(tag) ? device.answer_data[tag] : '0)
                : (device.sent_data.exists(tag) ? device.sent_data[tag] : '0);
endfunction

// one beat into a slice input
function automatic void input_beat(input int slice, input int stream, input logic [127:0] beat,
                                   input bit last);
  report_t report;
  int side, opcode, status;
  if (!in_open[slice][stream]) begin
    side = int'(beat[32]);
    opcode = int'(beat[122:118]);
    status = int'(beat[117:116]);
    if (trace_messages)
      note($sformatf("slice %0d takes %s %s tag %0d address 0x%0h from the %s (header 0x%032h)",
                     slice, opcode_name(opcode), stream == 2 ? "answer" : "command",
                     int'(beat[115:106]), beat[105:68], side_name(side), beat));
    in_header[slice][stream] = beat;
    in_beats[slice][stream] = 0;
    in_gathered[slice][stream] = '0;
    in_check[slice][stream] = !last;
    in_mask[slice][stream] = opcode == OP_WR_MASK;
    report = '0;
    report.due = cycle + REPORT_DELAY;
    report.slice = 2'(slice);
    report.side = 1'(side);
    report.opcode = 5'(opcode);
    report.status = 2'(status);
    report.tag = beat[115:106];
    report.address = beat[105:68];
    report.kind = 3'(stream == 2 ? EV_ANSWER : EV_COMMAND);
    if (!last)
      report.data = sent_line(side, int'(beat[115:106]), stream == 2);
    in_expected[slice][stream] = report.data;
    if (stream == 2 && opcode != OP_RECALL_RSP)
      monitor_fail($sformatf("slice %0d takes %s on its recall answer input", slice,
                             opcode_name(opcode)));
    if (stream == 2) begin
      stat_answers[side]++;
      answer_at[int'(beat[86:68])] = cycle;
    end else begin
      stat_commands[side]++;
      accept_at[side * 1024 + int'(beat[115:106])] = cycle;
      decide_at.delete(side * 1024 + int'(beat[115:106]));
      wake_at.delete(side * 1024 + int'(beat[115:106]));
    end
    if (!last)
      stat_data_in++;
    touch(side, beat[105:68]);
    schedule(report);
    in_open[slice][stream] = !last;
    return;
  end

  // data beats; the mask flit of WR_MASK is not part of the line
  if (in_mask[slice][stream]) begin
    in_mask[slice][stream] = 1'b0;
  end else begin
    if (in_beats[slice][stream] < 8)
      in_gathered[slice][stream][128 * in_beats[slice][stream] +: 128] = beat;
    in_beats[slice][stream]++;
  end
  if (last) begin
    in_open[slice][stream] = 1'b0;
    if (in_beats[slice][stream] != 8)
      monitor_fail($sformatf("slice %0d input %0d: %s carried %0d data beats", slice, stream,
                             opcode_name(int'(in_header[slice][stream][122:118])),
                             in_beats[slice][stream]));
    else if (in_check[slice][stream] && inject_now("slice_data"))
      monitor_fail($sformatf("slice %0d input %0d: injected data difference", slice, stream));
    else if (in_check[slice][stream] && in_gathered[slice][stream] !== in_expected[slice][stream])
      monitor_fail($sformatf("slice %0d input %0d: data of %s tag %0d differs from what the %s sent",
                             slice, stream, opcode_name(int'(in_header[slice][stream][122:118])),
                             int'(in_header[slice][stream][115:106]),
                             side_name(int'(in_header[slice][stream][32]))));
  end
endfunction

// one beat out of a slice
function automatic void output_beat(input int slice, input int side, input logic [127:0] beat,
                                    input bit last);
  report_t report;
  if (!out_open[slice][side]) begin
    if (trace_messages)
      note($sformatf("slice %0d sends %s %s tag %0d address 0x%0h to the %s", slice,
                     opcode_name(int'(beat[122:118])), status_name(int'(beat[117:116])),
                     int'(beat[115:106]), beat[105:68], side_name(side)));
    out_header[slice][side] = beat;
    out_beats[slice][side] = 0;
    out_gathered[slice][side] = '0;
    out_open[slice][side] = 1'b1;
    if (int'(beat[32]) != side)
      monitor_fail($sformatf("slice %0d sends a message for the %s on its %s output", slice,
                             side_name(int'(beat[32])), side_name(side)));
  end else begin
    if (out_beats[slice][side] < 8)
      out_gathered[slice][side][128 * out_beats[slice][side] +: 128] = beat;
    out_beats[slice][side]++;
  end
  if (!last)
    return;

  out_open[slice][side] = 1'b0;
  report = '0;
  report.due = cycle + REPORT_DELAY;
  report.kind = 3'(EV_RESPONSE);
  report.slice = 2'(slice);
  report.side = 1'(side);
  report.opcode = out_header[slice][side][122:118];
  report.status = out_header[slice][side][117:116];
  report.tag = out_header[slice][side][115:106];
  report.address = out_header[slice][side][105:68];
  report.data = out_gathered[slice][side];
  if (carries_data(int'(report.opcode), int'(report.status)) != (out_beats[slice][side] == 8)
      || (out_beats[slice][side] != 0 && out_beats[slice][side] != 8))
    monitor_fail($sformatf("slice %0d sends %s %s with %0d data beats", slice,
                           opcode_name(int'(report.opcode)), status_name(int'(report.status)),
                           out_beats[slice][side]));
  if (out_beats[slice][side] == 8)
    stat_data_out++;
  stat_responses[side]++;
  schedule(report);
endfunction

// commands leaving the links' core side, where the two sides' traffic first meets
bit link_open [2][2];

function automatic void link_beat(input int side, input int stream, input logic [127:0] beat,
                                  input bit last);
  if (!link_open[side][stream])
    link_at[side * 1024 + int'(beat[115:106])] = cycle;
  link_open[side][stream] = !last;
endfunction

// one core cycle
task automatic monitor_cycle();
  report_t report;
  cycle++;
  ct_ref_cycle(cycle);

  // A core reset drops everything in flight: flush the events that came before it first.
  if (mon_core_reset && !core_reset_before && monitor_on) begin
    deliver_due(64'h7FFF_FFFF_FFFF_FFFF, EV_LINK_DOWN, EV_WINDOW);
    ct_ref_core_reset();
    core_resets++;
    for (int side = 0; side < 2; side++)
      for (int stream = 0; stream < 2; stream++)
        link_open[side][stream] = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int stream = 0; stream < 3; stream++)
        in_open[slice][stream] = 1'b0;
      for (int side = 0; side < 2; side++)
        out_open[slice][side] = 1'b0;
    end
    note($sformatf("core reset at cycle %0d", cycle));
  end
  core_reset_before = mon_core_reset;
  if (!monitor_on)
    return;

  // link changes, window changes and the events due now
  deliver_due(cycle, EV_LINK_DOWN, EV_LINK_UP);
  deliver_due(cycle, EV_WINDOW, EV_WINDOW);
  for (int slice = 0; slice < 4; slice++) begin
    if (mon_retire_valid[slice]) begin
      void'(ct_ref_retire(int'(mon_retire_line[slice]), int'(mon_retire_state[slice])));
      if (retire_at.exists(int'(mon_retire_line[slice])))
        retire_earlier[int'(mon_retire_line[slice])] = retire_at[int'(mon_retire_line[slice])];
      retire_at[int'(mon_retire_line[slice])] = cycle;
      stat_retires++;
    end
    if (mon_decide_valid[slice]) begin
      int key, state;
      state = int'(mon_decide_state[slice]);
      if (inject_now("decide_state"))
        state = state ^ 1;
      key = int'(mon_decide_side[slice]) * 1024 + int'(mon_decide_tag[slice]);
      if (mon_decide_kind[slice] == 2'(KIND_WAKE)) begin
        wake_at[key] = cycle;
      end else if (!decide_at.exists(key)) begin
        decide_at[key] = cycle;
        decide_kind_at[key] = int'(mon_decide_kind[slice]);
      end
      void'(ct_ref_decide(slice, int'(mon_decide_kind[slice]), int'(mon_decide_entry[slice]),
                          int'(mon_decide_side[slice]), int'(mon_decide_op[slice]),
                          int'(mon_decide_tag[slice]), int'(mon_decide_line[slice]), state));
      stat_decides++;
    end
  end
  deliver_due(cycle, EV_ANSWER, EV_ANSWER);
  deliver_due(cycle, EV_COMMAND, EV_COMMAND);
  deliver_due(cycle, EV_RESPONSE, EV_RESPONSE);

  // sample this cycle
  for (int side = 0; side < 2; side++)
    if (mon_link_up[side] != seen_link_up[side]) begin
      seen_link_up[side] = mon_link_up[side];
      report = '0;
      report.due = cycle + REPORT_DELAY;
      report.kind = 3'(mon_link_up[side] ? EV_LINK_UP : EV_LINK_DOWN);
      report.side = 1'(side);
      schedule(report);
      stat_link_events++;
      if (mon_link_up[side])
        note($sformatf("%s link up at cycle %0d", side_name(side), cycle));
      else
        note($sformatf("%s link down at cycle %0d, cause %0d (0 clock lost, 1 replay failed, 2 training seen, 3 reset)",
                       side_name(side), cycle, side == HOST ? dut.host_link.down_cause : dut.part_link.down_cause));
    end
  // A slice checks a host command against the base of the cycle that takes its header, so a
  // base that a test writes in mid-traffic reaches the model with the delay of the commands.
  // The model gets only the value that the test wrote, once the slices' inputs show it.
  if (window_pending && mon_window_base == window_next) begin
    window_pending = 1'b0;
    window_changed_at = $time;
    report = '0;
    report.due = cycle + REPORT_DELAY;
    report.kind = 3'(EV_WINDOW);
    report.address = 38'(window_next);
    schedule(report);
  end
  if (dut.host_rx_req_valid && dut.host_rx_req_ready)
    link_beat(HOST, 0, dut.host_rx_req_data, dut.host_rx_req_last);
  if (dut.host_rx_wb_valid && dut.host_rx_wb_ready)
    link_beat(HOST, 1, dut.host_rx_wb_data, dut.host_rx_wb_last);
  if (dut.part_rx_req_valid && dut.part_rx_req_ready)
    link_beat(DEVICE, 0, dut.part_rx_req_data, dut.part_rx_req_last);
  if (dut.part_rx_wb_valid && dut.part_rx_wb_ready)
    link_beat(DEVICE, 1, dut.part_rx_wb_data, dut.part_rx_wb_last);
  for (int slice = 0; slice < 4; slice++) begin
    if (mon_rsp_valid[slice] && mon_rsp_ready[slice])
      input_beat(slice, 2, mon_rsp_data[slice], mon_rsp_last[slice]);
    if (mon_req_valid[slice] && mon_req_ready[slice])
      input_beat(slice, 0, mon_req_data[slice], mon_req_last[slice]);
    if (mon_wb_valid[slice] && mon_wb_ready[slice])
      input_beat(slice, 1, mon_wb_data[slice], mon_wb_last[slice]);
    if (mon_host_valid[slice] && mon_host_ready[slice])
      output_beat(slice, HOST, mon_host_data[slice], mon_host_last[slice]);
    if (mon_dev_valid[slice] && mon_dev_ready[slice])
      output_beat(slice, DEVICE, mon_dev_data[slice], mon_dev_last[slice]);
  end
endtask

always @(posedge core_clk)
  monitor_cycle();

// the slices, the monitor and the model have nothing in flight
function automatic bit monitor_quiet();
  if (delayed.size() != 0)
    return 1'b0;
  for (int slice = 0; slice < 4; slice++) begin
    if (mon_occupancy[slice] != 0)
      return 1'b0;
    for (int stream = 0; stream < 3; stream++)
      if (in_open[slice][stream])
        return 1'b0;
    for (int side = 0; side < 2; side++)
      if (out_open[slice][side])
        return 1'b0;
  end
  return 1'b1;
endfunction
