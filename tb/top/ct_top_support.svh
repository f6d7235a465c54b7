// Bring-up, register access, traffic and final checks

localparam longint NS = 1_000;
localparam longint US = 1_000_000;
localparam longint CORE_PERIOD_PS = 20_000;

// The netlist holds power-on reset for 2^16 core cycles (1.31 ms) after the PLL locks, and the
// RTL for 2^POR_HOLD_LOG2
`ifdef CT_NETLIST
localparam longint CORE_RESET_LIMIT_US = 1_500;
`else
localparam longint CORE_RESET_LIMIT_US = 100 + (longint'(1) << POR_HOLD_LOG2) * CORE_PERIOD_PS / US;
`endif

int  host_window = 'h2A5;
bit  finishing = 1'b0;
bit  quiet_reached = 1'b0;

task automatic wait_cycles(input longint count);
  repeat (count) @(posedge core_clk);
endtask

// wait for a condition, polled every core cycle, with a limit in microseconds
`define CT_WAIT_FOR(condition, limit_us, what) \
  begin \
    longint ct_wait_end; \
    ct_wait_end = $time + (limit_us) * US; \
    while (!(condition) && $time < ct_wait_end) \
      @(posedge core_clk); \
    check((condition), what); \
  end

// ------------------------------------------------------------ registers over the bridge
// One bridge request, answered in full; status 8 stands for no answer in time
task automatic bridge_request(input int operation, input int address, input int count,
                              input logic [31:0] write_words [$], output int status,
                              output logic [31:0] read_words [$]);
  logic [31:0] words [$];
  logic [31:0] answer [$];
  words.push_back({8'hC7, 8'(operation), 16'(count)});
  words.push_back(32'(address));
  foreach (write_words[i])
    words.push_back(write_words[i]);
  bridge.send_words(words);
  read_words.delete();
  bridge.receive_words(1, answer, 200.0e6);
  if (answer.size() == 0) begin
    status = 8;
    return;
  end
  if (answer[0][31:24] != 8'h7C || answer[0][15:0] != 16'(count))
    check(0, $sformatf("bridge answers header 0x%08h to a request for %0d words", answer[0], count));
  status = int'(answer[0][23:16]);
  if (operation == 1)
    return;
  bridge.receive_words(count, read_words, 200.0e6 + 2.0e3 * count);
  if (read_words.size() < count)
    status = 8;
endtask

task automatic register_write(input int address, input logic [31:0] value, output int status);
  logic [31:0] words [$];
  logic [31:0] nothing [$];
  words.push_back(value);
  bridge_request(1, address, 1, words, status, nothing);
endtask

task automatic register_read(input int address, output logic [31:0] value, output int status);
  logic [31:0] words [$];
  logic [31:0] nothing [$];
  bridge_request(2, address, 1, nothing, status, words);
  value = words.size() != 0 ? words[0] : 32'h0;
endtask

// A register write followed at once by reads of one register, all sent in one stream so that
// the reads reach the register bus right behind the write, as a host can send them. A core reset
// commanded by the write lasts only 16 core cycles, less than the round trip of a single request,
// so only reads queued behind it can meet it. Status 8 stands for a read without an answer.
task automatic write_then_reads(input int address, input logic [31:0] value, input int read_address,
                                input int reads, output int write_status, output int statuses [$],
                                output logic [31:0] values [$]);
  logic [31:0] words [$];
  logic [31:0] answer [$];
  words.push_back({8'hC7, 8'd1, 16'd1});
  words.push_back(32'(address));
  words.push_back(value);
  for (int i = 0; i < reads; i++) begin
    words.push_back({8'hC7, 8'd2, 16'd1});
    words.push_back(32'(read_address));
  end
  bridge.send_words(words);
  statuses.delete();
  values.delete();
  bridge.receive_words(1, answer, 200.0e6);
  write_status = answer.size() == 0 ? 8 : int'(answer[0][23:16]);
  for (int i = 0; i < reads; i++) begin
    bridge.receive_words(2, answer, 200.0e6);
    if (answer.size() < 2) begin
      statuses.push_back(8);
      values.push_back(32'h0);
      continue;
    end
    if (answer[0][31:24] != 8'h7C || answer[0][15:0] != 16'd1)
      check(0, $sformatf("bridge answers header 0x%08h to a read of one word", answer[0]));
    statuses.push_back(int'(answer[0][23:16]));
    values.push_back(answer[1]);
  end
endtask

// A commanded core reset with core register reads queued behind it. At least one read must be
// refused, and every read after the last refused one must be served.
task automatic core_reset_with_reads(input string label, output int refused, output bit served);
  int write_status, last_refused, after;
  int statuses [$];
  logic [31:0] values [$];
  write_then_reads(REG_RESET, 32'h1, REG_SLICE_OCCUPANCY, 24, write_status, statuses, values);
  check(write_status == 0, $sformatf("%s: RESET write for the core (status %0d)", label, write_status));
  refused = 0;
  last_refused = -1;
  foreach (statuses[i])
    if (statuses[i] == 2) begin
      refused++;
      last_refused = i;
    end
  after = 0;
  served = last_refused >= 0 && last_refused < statuses.size() - 1;
  for (int i = last_refused + 1; i < statuses.size(); i++) begin
    served &= statuses[i] == 0;
    after++;
  end
  note($sformatf("%s: reads behind the RESET write answered with status %p", label, statuses));
  check(refused > 0, $sformatf("%s: %0d core register reads refused during the core reset", label, refused));
  check(served, $sformatf("%s: every one of the %0d reads after the last refused one is served", label, after));
endtask

// a read that must succeed
task automatic register_value(input int address, output logic [31:0] value);
  int status;
  register_read(address, value, status);
  if (status != 0) begin
    check(0, $sformatf("register 0x%04x reads with status %0d", address, status));
    value = 32'hFFFF_FFFF;
  end
endtask

// ------------------------------------------------------------ bring-up
task automatic bring_up();
  logic [31:0] value;
  int status;

  note("board power-up: button held for 2 us");
  #(2 * US);
  reset_button_n = 1'b1;

  `CT_WAIT_FOR(dut.pll_locked, 100, "PLL locks")
  `CT_WAIT_FOR(!dut.core_reset, CORE_RESET_LIMIT_US, "core reset is released")
  note("waiting for the SDRAM power-up (200 us of NOP, not shortened) and link training");
  `CT_WAIT_FOR(dut.sdram_ready, 400, "SDRAM controller reports ready")
  `CT_WAIT_FOR(dut.host_link_up && host.is_up(), 1500, "host link trains and comes up")
  `CT_WAIT_FOR(dut.part_link_up && device.is_up(), 1500, "partition link trains and comes up")
  if (checks_failed != 0) begin
    note("bring-up failed, so the test stops here");
    report_statistics();
    $display("%s: %0d passed, %0d failed", test_name, checks_passed, checks_failed);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

  register_read(REG_ID, value, status);
  check(status == 0 && value == 32'h4354_5052, $sformatf("ID register reads 0x%08h (status %0d)",
                                                        value, status));
  void'($value$plusargs("window=%h", host_window));
  register_write(REG_HOST_WINDOW_BASE, 32'(host_window), status);
  register_read(REG_HOST_WINDOW_BASE, value, status);
  check(status == 0 && value == 32'(host_window),
        $sformatf("HOST_WINDOW_BASE set to 0x%05x", host_window));
  host.window_base = host_window;
  ct_ref_set_window(host_window);
  wait_cycles(16);
  note($sformatf("card up: host window 0x%05x, host clock +%0.0f ppm with %0.0f ppm drift, device %0.0f ppm",
                 host_window, 250.0, 50.0, -180.0));
endtask


// ------------------------------------------------------------ agent driver
// Tests hand their sends to one process, so that the agents' send code exists once.
localparam int DO_SEND = 0;
localparam int DO_GIVE_BACK = 1;
localparam int DO_ISSUE = 2;
localparam int DO_MODIFY = 3;

typedef struct packed {
  logic [1:0]  action;
  logic        side;
  logic [4:0]  opcode;
  logic [18:0] line;
  logic [63:0] address;
  line_t       data;
} drive_t;

drive_t drive_queue [$];
int     drive_result [int];
int     drives_posted = 0;
int     drives_done = 0;

initial forever begin
  drive_t request;
  int result;
  bit sent;
  wait (drive_queue.size() != 0);
  request = drive_queue.pop_front();
  result = -1;
  case (int'(request.action))
    DO_SEND:
      if (request.side == 1'b0)
        host.send(int'(request.opcode), int'(request.line), request.data, result, longint'(request.address));
      else
        device.send(int'(request.opcode), int'(request.line), request.data, result, longint'(request.address));
    DO_GIVE_BACK:
      if (request.side == 1'b0)
        host.give_back(int'(request.line), result);
      else
        device.give_back(int'(request.line), result);
    DO_ISSUE: begin
      if (request.side == 1'b0)
        host.issue(int'(request.line), sent);
      else
        device.issue(int'(request.line), sent);
      result = int'(sent);
    end
    default:
      if (request.side == 1'b0)
        host.modify(int'(request.line));
      else
        device.modify(int'(request.line));
  endcase
  drive_result[drives_done] = result;
  drives_done++;
end

task automatic drive(input int action, input int side, input int opcode, input int line,
                     input line_t data, input longint address, output int result);
  drive_t request;
  int ticket;
  request.action = 2'(action);
  request.side = 1'(side);
  request.opcode = 5'(opcode);
  request.line = 19'(line);
  request.address = 64'(address);
  request.data = data;
  ticket = drives_posted;
  drives_posted++;
  drive_queue.push_back(request);
  wait (drives_done > ticket);
  result = drive_result[ticket];
  drive_result.delete(ticket);
endtask

task automatic give_back(input int side, input int line, output int tag);
  drive(DO_GIVE_BACK, side, 0, line, '0, -1, tag);
endtask

task automatic modify(input int side, input int line);
  int unused;
  drive(DO_MODIFY, side, 0, line, '0, -1, unused);
endtask

// ------------------------------------------------------------ traffic
int  hot_lines [$];
int  wide_lines [$];

// lines of one slice or of all, avoiding the lines that directed tests use
function automatic int pick_line(input int slice);
  int line;
  do
    line = $urandom_range(0, (1 << 19) - 1) & ~32'h7F000;
  while (slice >= 0 && slice_of(line) != slice);
  return line;
endfunction

task automatic make_line_sets(input int hot_count, input int wide_count);
  hot_lines.delete();
  wide_lines.delete();
  for (int i = 0; i < hot_count; i++)
    hot_lines.push_back(pick_line(i % 4));
  for (int i = 0; i < wide_count; i++)
    wide_lines.push_back(pick_line(-1));
endtask

// one agent's random traffic for a time; gaps in core cycles, bursts without gaps
task automatic agent_traffic(input int side, input longint duration_ps, input int hot_percent,
                             input int gap_max, input int burst_percent);
  longint stop;
  int line, gap;
  stop = $time + duration_ps;
  while ($time < stop) begin
    if ($urandom_range(0, 99) < hot_percent || wide_lines.size() == 0)
      line = hot_lines[$urandom_range(0, hot_lines.size() - 1)];
    else
      line = wide_lines[$urandom_range(0, wide_lines.size() - 1)];
    begin
      int result;
      drive(DO_ISSUE, side, 0, line, '0, -1, result);
    end
    if ($urandom_range(0, 99) < burst_percent)
      gap = 0;
    else
      gap = $urandom_range(0, gap_max);
    if (gap != 0)
      wait_cycles(gap);
    else
      #(2 * NS);
  end
endtask

// ------------------------------------------------------------ the end of a test
task automatic quiesce(input longint limit_us);
  longint stop;
  int calm;
  stop = $time + limit_us * US;
  calm = 0;
  while (calm < 400 && $time < stop) begin
    @(posedge core_clk);
    if (host.idle() && device.idle() && monitor_quiet())
      calm++;
    else
      calm = 0;
  end
  quiet_reached = calm >= 400;
  if (!quiet_reached) begin
    note($sformatf("still busy: host %0d outstanding, %0d queued; device %0d outstanding, %0d queued; occupancy %0d %0d %0d %0d; %0d reports in flight",
                   host.outstanding, host.link.queued_packets(), device.outstanding,
                   device.link.queued_packets(), mon_occupancy[0], mon_occupancy[1],
                   mon_occupancy[2], mon_occupancy[3], delayed.size()));
    foreach (touched[line])
      if (ct_ref_busy(line))
        note($sformatf("line 0x%05x is busy in the model", line));
  end
endtask

task automatic final_checks();
  int state_bad, memory_bad, lines;
  logic [31:0] host_lost, part_lost;
  line_t data;

  check(quiet_reached, "the card and both agents go quiet");
  check(host.failures == 0 && host.outstanding == 0,
        $sformatf("host: every command answered exactly once with its tag (%0d sent, %0d answered, %0d failures, %0d unanswered, %0d lost with the link)",
                  host.commands_sent, host.responses, host.failures, host.outstanding, host.forgotten));
  check(device.failures == 0 && device.outstanding == 0,
        $sformatf("device: every command answered exactly once with its tag (%0d sent, %0d answered, %0d failures, %0d unanswered, %0d lost with the link)",
                  device.commands_sent, device.responses, device.failures, device.outstanding,
                  device.forgotten));
  check(monitor_failures == 0, $sformatf("slice inputs and outputs carry well-formed messages (%0d failures)",
                                         monitor_failures));

  // drain the reports still delayed, then compare every touched line
  deliver_due(64'h7FFF_FFFF_FFFF_FFFF, EV_LINK_DOWN, EV_WINDOW);
  state_bad = 0;
  memory_bad = 0;
  lines = 0;
  foreach (touched[line]) begin
    int state;
    lines++;
    state = ownership_state(line);
    if (inject_now("ownership"))
      state = state ^ 1;
    if (state < 0) begin
      state_bad++;
      note($sformatf("line 0x%05x has an unknown ownership word", line));
    end else if (ct_ref_check_state(line, state) != 0)
      state_bad++;
    data = memory.read_line(19'(line));
    if (inject_now("memory"))
      data[1023:1016] = ~data[1023:1016];
    if (ct_ref_check_memory(line, data) != 0)
      memory_bad++;
  end
  check(lines > 0 && state_bad == 0, $sformatf("final ownership state of %0d touched lines (%0d differ)",
                                               lines, state_bad));
  check(lines > 0 && memory_bad == 0, $sformatf("final memory of %0d touched lines (%0d differ)",
                                                lines, memory_bad));

  register_value(REG_HOST_LOST_LINES, host_lost);
  register_value(REG_PART_LOST_LINES, part_lost);
  if (inject_now("lost_lines"))
    host_lost++;
  check(ct_ref_check_lost_lines(HOST, longint'(host_lost)) == 0,
        $sformatf("HOST_LOST_LINES %0d matches the model", host_lost));
  check(ct_ref_check_lost_lines(DEVICE, longint'(part_lost)) == 0,
        $sformatf("PART_LOST_LINES %0d matches the model", part_lost));

  check(ct_ref_finish() == 0, "reference model: every command decided, no line busy, no prediction left");
  check(ct_ref_errors() == 0, $sformatf("reference model: no mismatch in the run (%0d)", ct_ref_errors()));
  memory.check_now();
  check(memory.errors() == 0, $sformatf("SDRAM model: no timing or protocol violation (%0d)", memory.errors()));
  check(bridge.errors() == 0, $sformatf("bridge chip model: no bus error (%0d)", bridge.errors()));
  check(dut.pll.pll.errors() == 0, "PLL model: operating ranges");
`ifdef CT_NETLIST
  check(netlist_differences == 0, $sformatf("netlist outputs equal the RTL's throughout (%0d samples differ:%s)",
                                            netlist_differences, netlist_difference_counts()));
`endif
endtask

task automatic report_statistics();
  void'(ct_ref_report());
  memory.report();
  bridge.report();
  note($sformatf("slices: %0d host and %0d device commands, %0d host and %0d device recall answers, %0d decisions, %0d retirements",
                 stat_commands[HOST], stat_commands[DEVICE], stat_answers[HOST], stat_answers[DEVICE],
                 stat_decides, stat_retires));
  note($sformatf("slices: %0d responses to the host, %0d to the device, %0d data messages in, %0d out",
                 stat_responses[HOST], stat_responses[DEVICE], stat_data_in, stat_data_out));
  note($sformatf("links: host partner %0d CRC errors seen, %0d replays (%0d by timer), %0d trainings; device partner %0d, %0d (%0d), %0d",
                 host.link.crc_errors, host.link.replays, host.link.replay_timeouts, host.link.trainings,
                 device.link.crc_errors, device.link.replays, device.link.replay_timeouts,
                 device.link.trainings));
endtask

task automatic finish_test(input bit timed_out);
  if (finishing)
    return;
  finishing = 1'b1;
  if (timed_out) begin
    note("out of time: the checks run on the state as it is");
    quiet_reached = 1'b0;
  end else begin
    note("quiescing");
    quiesce(2000);
  end
  final_checks();
  report_statistics();
  $display("%s: %0d passed, %0d failed", test_name, checks_passed, checks_failed);
  $display("%0d passed, %0d failed", checks_passed, checks_failed);
  $finish;
endtask

// link bring-up trace, every 20 us
initial
  if ($test$plusargs("link_trace"))
    forever begin
      #(20 * US);
      note($sformatf("card host train %0d up %0d clock %0d; partner %s aligned %0d trained %0d init %0d | card part train %0d up %0d clock %0d; partner %s aligned %0d trained %0d init %0d",
                     dut.host_train_state_core, dut.host_link_up, dut.host_clock_present,
                     host.link.state.name(), host.link.aligned, host.link.rx_trained,
                     host.link.init_received,
                     dut.part_train_state_core, dut.part_link_up, dut.part_clock_present,
                     device.link.state.name(), device.link.aligned, device.link.rx_trained,
                     device.link.init_received));
    end

// headers at the links' core side
always @(posedge core_clk)
  if (trace_messages) begin
    if (dut.host_rx_req_valid && dut.host_rx_req_ready)
      note($sformatf("host link delivers REQ beat 0x%032h last %0d", dut.host_rx_req_data, dut.host_rx_req_last));
    if (dut.host_rx_wb_valid && dut.host_rx_wb_ready)
      note($sformatf("host link delivers WB beat 0x%032h last %0d", dut.host_rx_wb_data, dut.host_rx_wb_last));
    if (dut.part_rx_req_valid && dut.part_rx_req_ready)
      note($sformatf("partition link delivers REQ beat 0x%032h last %0d", dut.part_rx_req_data, dut.part_rx_req_last));
    if (dut.host_tx_valid && dut.host_tx_ready)
      note($sformatf("host link sends beat 0x%032h last %0d", dut.host_tx_data_beat, dut.host_tx_last));
  end
