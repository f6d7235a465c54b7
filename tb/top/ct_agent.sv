// Host or device agent behind a link partner

`timescale 1ps / 1ps

module ct_agent #(
  parameter bit    SIDE          = 1'b0,
  parameter string NAME          = "host",
  parameter real   PERIOD_PS     = 4166.667,
  parameter real   PPM           = 0.0,
  parameter real   DRIFT_PPM     = 0.0,
  parameter real   DRIFT_TIME_PS = 1.0e9
) (
  output logic       tx_clk,
  output logic [7:0] tx_data,
  input  logic       rx_clk,
  input  logic [7:0] rx_data
);

  import ct_tb_pkg::*;

  // the reference model's line for each data response, imported here as well as in tb_top
  import "DPI-C" function int ct_ref_pin_line(input int side, input int tag, output longint address,
                                              output bit [1023:0] data);

  ct_link_partner #(
    .NAME(NAME), .PERIOD_PS(PERIOD_PS), .PPM(PPM), .DRIFT_PPM(DRIFT_PPM),
    .DRIFT_TIME_PS(DRIFT_TIME_PS)
  ) link (
    .tx_clk(tx_clk), .tx_data(tx_data), .rx_clk(rx_clk), .rx_data(rx_data)
  );

  // cache states of this agent: invalid, shared, exclusive clean, modified
  localparam int C_I = 0, C_S = 1, C_E = 2, C_M = 3;

  int    cache_state [int];
  line_t cache_data [int];
  int    castouts_in_flight [int];
  int    outstanding_on_line [int];

  // outstanding commands by tag
  int     tag_line [int];
  int     tag_opcode [int];
  longint tag_sent_time [int];
  int     next_tag = 0;
  int     outstanding = 0;

  // what was sent, for the monitor at the slice inputs
  line_t  sent_data [int];
  line_t  answer_data [int];

  // the last response of each tag, for directed tests
  int     response_opcode [int];
  int     response_status [int];
  line_t  response_data [int];
  int     response_count [int];
  longint response_address [int];
  longint response_time [int];

  // recall answers waiting for their delay
  logic [127:0] held_answers [$];
  line_t        held_answer_data [$];
  longint       held_answer_due [$];

  // settings from the test
  int     max_outstanding = 24;
  longint window_base = 0;
  bit     keep_lines_on_retrain = 0;
  longint answer_delay_ps = 0;
  bit     hold_answers = 0;
  bit     inject_tag = 0;

  // messages from the card in arrival order, for order checks
  int     arrival_line [$];
  int     arrival_opcode [$];
  bit     log_arrivals = 0;

  // counters
  int     commands_sent = 0;
  int     responses = 0;
  int     recalls = 0;
  int     answers_sent [3] = '{0, 0, 0};
  int     status_seen [4] = '{0, 0, 0, 0};
  int     data_messages_in = 0;
  int     data_messages_out = 0;
  int     failures = 0;
  int     forgotten = 0;
  int     lines_checked = 0;
  int     lines_differ = 0;

  function automatic longint address_of(input int line);
    if (SIDE == 1'b0)
      return (window_base << 19) | longint'(line);
    return longint'(line);
  endfunction

  function automatic int state_of(input int line);
    return cache_state.exists(line) ? cache_state[line] : C_I;
  endfunction

  function automatic bit line_busy(input int line);
    return (castouts_in_flight.exists(line) && castouts_in_flight[line] != 0)
        || (outstanding_on_line.exists(line) && outstanding_on_line[line] != 0);
  endfunction

  function automatic bit idle();
    return outstanding == 0 && link.queued_packets() == 0 && link.received_count() == 0
        && held_answers.size() == 0;
  endfunction

  function automatic bit is_up();
    return link.is_up();
  endfunction

  task automatic fail(input string text);
    $display("%0t ps %s: FAIL %s", $time, NAME, text);
    failures++;
  endtask

  // ------------------------------------------------------------ sending
  // Send a command; the cache follows what the command gives up at once
  task automatic send(input int opcode, input int line, input line_t data, output int tag,
                      input longint address_override = -1);
    logic [127:0] header;
    logic [127:0] body [10];
    int cls;
    int body_flits;
    longint address;

    tag = next_tag;
    next_tag = (next_tag + 1) % 1024;
    cls = class_of(opcode);
    address = address_override >= 0 ? address_override : address_of(line);
    header = '0;
    header[124:123] = 2'(cls);
    header[122:118] = 5'(opcode);
    header[115:106] = 10'(tag);
    header[105:68] = 38'(address);
    body_flits = 0;
    if (opcode == OP_WR_MASK) begin
      body[0] = '1;
      for (int beat = 0; beat < 8; beat++)
        body[beat + 1] = data[128*beat +: 128];
      body_flits = 9;
    end else if (carries_data(opcode, 0)) begin
      for (int beat = 0; beat < 8; beat++)
        body[beat] = data[128*beat +: 128];
      body_flits = 8;
    end

    if (tag_line.exists(tag))
      fail($sformatf("tag %0d reused while outstanding", tag));
    tag_line[tag] = line;
    tag_opcode[tag] = opcode;
    tag_sent_time[tag] = $time;
    sent_data[tag] = data;
    response_count[tag] = 0;
    outstanding++;
    outstanding_on_line[line] = (outstanding_on_line.exists(line) ? outstanding_on_line[line] : 0) + 1;
    if (cls == CLASS_WB) begin
      castouts_in_flight[line] = (castouts_in_flight.exists(line) ? castouts_in_flight[line] : 0) + 1;
      cache_state[line] = C_I;
    end
    if (opcode == OP_WR_FULL || opcode == OP_WR_MASK)
      cache_state[line] = C_I;
    if (body_flits != 0)
      data_messages_out++;
    commands_sent++;
    link.send_packet(header, body, body_flits);
  endtask

  // ------------------------------------------------------------ local cache actions
  task automatic modify(input int line);
    if (state_of(line) == C_E || state_of(line) == C_M) begin
      cache_data[line] = random_line();
      cache_state[line] = C_M;
    end
  endtask

  // give an owned or shared line back: CO_DIRTY when modified, CO_CLEAN otherwise
  task automatic give_back(input int line, output int tag);
    tag = -1;
    if (state_of(line) == C_M)
      send(OP_CO_DIRTY, line, cache_data[line], tag);
    else if (state_of(line) != C_I)
      send(OP_CO_CLEAN, line, '0, tag);
  endtask

  // choose a legal command for the line, or none
  task automatic issue(input int line, output bit sent);
    int state, choice, tag;
    sent = 0;
    if (line_busy(line) || outstanding >= max_outstanding || !link.is_up())
      return;
    state = state_of(line);
    choice = $urandom_range(0, 99);

    // the owner changes the line, or gives it back
    if (state == C_M || state == C_E) begin
      if (choice < 30) begin
        modify(line);
        return;
      end
      give_back(line, tag);
      sent = 1;
      return;
    end

    if (SIDE == 1'b0) begin
      if (state == C_S && choice < 25)
        send(OP_TOUCH, line, '0, tag);
      else if (state == C_S && choice < 35)
        send(OP_CO_CLEAN, line, '0, tag);
      else if (choice < 55)
        send(OP_RD_SHARED, line, '0, tag);
      else if (choice < 75)
        send(OP_RD_OWN, line, '0, tag);
      else if (choice < 85)
        send(OP_RD_NC, line, '0, tag);
      else
        send(OP_WR_FULL, line, random_line(), tag);
    end else begin
      if (choice < 50)
        send(OP_RD_OWN, line, '0, tag);
      else if (choice < 75)
        send(OP_RD_NC, line, '0, tag);
      else
        send(OP_WR_FULL, line, random_line(), tag);
    end
    sent = 1;
  endtask

  // wait for the response of a tag, or time out
  task automatic wait_response(input int tag, input longint timeout_ps, output bit arrived);
    longint start;
    start = $time;
    arrived = 0;
    while ($time - start < timeout_ps) begin
      if (response_count.exists(tag) && response_count[tag] != 0) begin
        arrived = 1;
        return;
      end
      #10_000;
    end
  endtask

  // ------------------------------------------------------------ recall answers
  task automatic answer_recall(input logic [127:0] header);
    logic [127:0] reply;
    int line, state, answer;
    line_t data;

    line = int'(header[86:68]);
    if (SIDE == 1'b0 && longint'(header[105:87]) != window_base)
      fail($sformatf("touch for host address 0x%0h outside the window", header[105:68]));
    state = state_of(line);
    recalls++;
    data = '0;
    if (state == C_M) begin
      answer = ANS_DATA;
      data = cache_data[line];
    end else if (castouts_in_flight.exists(line) && castouts_in_flight[line] != 0) begin
      answer = ANS_GONE;
    end else begin
      answer = ANS_CLEAN;
    end
    cache_state[line] = C_I;

    reply = '0;
    reply[124:123] = 2'(CLASS_RSP);
    reply[122:118] = 5'(OP_RECALL_RSP);
    reply[117:116] = 2'(answer);
    reply[115:106] = header[115:106];
    reply[105:68] = header[105:68];
    held_answers.push_back(reply);
    held_answer_data.push_back(data);
    held_answer_due.push_back($time + answer_delay_ps);
  endtask

  // send answers whose delay has passed, in arrival order
  task automatic send_answers();
    logic [127:0] body [10];
    logic [127:0] reply;
    line_t data;
    int answer;
    while (held_answers.size() != 0 && !hold_answers && held_answer_due[0] <= $time) begin
      reply = held_answers.pop_front();
      data = held_answer_data.pop_front();
      void'(held_answer_due.pop_front());
      answer = int'(reply[117:116]);
      for (int beat = 0; beat < 8; beat++)
        body[beat] = data[128*beat +: 128];
      answer_data[int'(reply[115:106])] = data;
      answers_sent[answer]++;
      if (answer == ANS_DATA)
        data_messages_out++;
      link.send_packet(reply, body, answer == ANS_DATA ? 8 : 0);
    end
  endtask

  // ------------------------------------------------------------ responses
  // Compare a data response with the line that the reference model predicted for its tag. The
  // slices' outputs are checked against the model already, so a difference here was made after
  // a slice: in the merge, the links or the partner.
  task automatic check_line(input int tag, input int line, input line_t data);
    longint address;
    bit [1023:0] expected;
    int first, count;
    lines_checked++;
    if (ct_ref_pin_line(int'(SIDE), tag, address, expected) == 0) begin
      lines_differ++;
      fail($sformatf("RSP_DATA at the pins: tag %0d line 0x%05x, the reference model has no data response with this tag",
                     tag, line));
      return;
    end
    count = 0;
    first = -1;
    for (int word = 0; word < 32; word++)
      if (data[32 * word +: 32] !== expected[32 * word +: 32]) begin
        count++;
        if (first < 0)
          first = word;
      end
    if (count == 0)
      return;
    lines_differ++;
    fail($sformatf("RSP_DATA at the pins differs from the reference model: tag %0d line 0x%05x word %0d is 0x%08h, expected 0x%08h (%0d of 32 words differ)",
                   tag, line, first, data[32 * first +: 32], expected[32 * first +: 32], count));
  endtask

  task automatic take_response(input logic [127:0] header, input logic [127:0] body [10], input int flits);
    int tag, opcode, status, line, command;
    line_t data;

    tag = int'(header[115:106]);
    if (inject_tag) begin
      inject_tag = 0;
      tag = (tag + 512) % 1024;
      $display("%0t ps %s: injecting a wrong tag", $time, NAME);
    end
    opcode = int'(header[122:118]);
    status = int'(header[117:116]);
    for (int beat = 0; beat < 8; beat++)
      data[128*beat +: 128] = flits == 8 ? body[beat] : '0;
    if (flits == 8)
      data_messages_in++;
    if (!tag_line.exists(tag)) begin
      fail($sformatf("%s %s with tag %0d, which has no outstanding command", opcode_name(opcode),
                     status_name(status), tag));
      return;
    end
    line = tag_line[tag];
    command = tag_opcode[tag];
    if (longint'(header[105:68]) != address_of(line) && status != ST_ADDR_ERROR)
      fail($sformatf("response to tag %0d carries address 0x%0h, the command had line 0x%05x",
                     tag, header[105:68], line));
    if (opcode == OP_RSP_DATA)
      check_line(tag, line, data);
    tag_line.delete(tag);
    outstanding--;
    if (outstanding_on_line.exists(line) && outstanding_on_line[line] > 0)
      outstanding_on_line[line]--;
    responses++;
    status_seen[status]++;
    response_opcode[tag] = opcode;
    response_status[tag] = status;
    response_data[tag] = data;
    response_count[tag]++;
    response_address[tag] = longint'(header[105:68]);
    response_time[tag] = $time;

    if (command == OP_CO_DIRTY || command == OP_CO_CLEAN) begin
      if (castouts_in_flight.exists(line) && castouts_in_flight[line] > 0)
        castouts_in_flight[line]--;
      return;
    end
    if (status != ST_DONE)
      return;

    case (command)
      OP_RD_SHARED: begin
        cache_state[line] = C_S;
        cache_data[line] = data;
      end
      OP_RD_OWN: begin
        cache_state[line] = C_E;
        cache_data[line] = data;
      end
      OP_TOUCH: begin
        if (opcode == OP_RSP_DATA)
          cache_data[line] = data;
        cache_state[line] = C_E;
      end
      default: ;
    endcase
  endtask

  // receive loop
  initial begin
    logic [127:0] header;
    logic [127:0] body [10];
    int flits;
    forever begin
      #2000;
      while (link.received_count() > 0) begin
        link.receive_packet(header, body, flits);
        if (log_arrivals) begin
          arrival_line.push_back(int'(header[86:68]));
          arrival_opcode.push_back(int'(header[122:118]));
        end
        if (int'(header[122:118]) == OP_RECALL)
          answer_recall(header);
        else
          take_response(header, body, flits);
      end
      send_answers();
    end
  end

  final
    $display("%s: %0d data responses compared with the reference model at the pins, %0d differ",
             NAME, lines_checked, lines_differ);

  // A link initialization means that the agent owns nothing, and commands in flight are lost.
  always @(link.trainings) begin
    if (!keep_lines_on_retrain) begin
      cache_state.delete();
      cache_data.delete();
    end
    forgotten += outstanding;
    castouts_in_flight.delete();
    outstanding_on_line.delete();
    tag_line.delete();
    held_answers.delete();
    held_answer_data.delete();
    held_answer_due.delete();
    outstanding = 0;
  end

endmodule
