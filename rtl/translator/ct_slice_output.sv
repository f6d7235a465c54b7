// Slice output stream to one side

module ct_slice_output
  import ct_pkg::*;
#(
  parameter logic SIDE = SIDE_HOST
) (
  input  logic         clk,
  input  logic [1:0]   slice_id,
  input  logic         reset,
  input  logic [18:0]  host_window_base,
  input  logic         down,
  input  logic         kill,

  // entry messages in issue order
  input  logic         issue,
  input  logic [5:0]   issue_entry,
  input  logic [1:0]   issue_kind,
  output logic         issue_full,

  // answers straight from an input
  input  logic         answer_valid,
  output logic         answer_ready,
  input  logic [1:0]   answer_status,
  input  logic [9:0]   answer_tag,
  input  logic [37:0]  answer_address,

  // command context read
  output logic         context_request,
  output logic [5:0]   context_entry,
  input  logic         context_grant,
  input  logic [18:0]  context_upper,
  input  logic [18:0]  context_line,
  input  logic [9:0]   context_tag,

  // entry record read, two cycles: castout tag, status and whether the response carries the line
  output logic         record_request,
  output logic [5:0]   record_entry,
  input  logic         record_grant,
  input  logic [9:0]   record_castout_tag,
  input  logic [1:0]   record_status,
  input  logic         record_data,

  // line buffer burst; the beat stays at the buffer's read output until it is taken
  output logic         burst_request,
  output logic [5:0]   burst_slot,
  input  logic         burst_grant,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_take,

  // response or castout answer sent or dropped, held until taken
  output logic         sent,
  input  logic         sent_ready,
  output logic [5:0]   sent_entry,
  output logic         sent_castout,
  output logic [2:0]   sent_error,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last
);

  localparam logic [1:0] KIND_RECALL  = 2'd0;
  localparam logic [1:0] KIND_RSP     = 2'd1;
  localparam logic [1:0] KIND_CASTOUT = 2'd2;

  typedef enum logic [2:0] {IDLE, CONTEXT, CONTEXT_DATA, RECORD, RECORD_WAIT, RECORD_DATA, HEADER, BURST} phase_t;

  phase_t     phase;
  logic       head_empty, head_killed;
  logic [5:0] head_entry;
  logic [1:0] head_kind;
  logic       head_data, with_data;
  logic       pop;

  ct_slice_queue #(.WIDTH(8), .DEPTH_LOG2(2)) messages (
    .clk         (clk),
    .reset       (reset),
    .kill        (kill),
    .flush       (1'b0),
    .push        (issue),
    .push_data   ({issue_entry, issue_kind}),
    .pop         (pop),
    .empty       (head_empty),
    .full        (issue_full),
    .head_data   ({head_entry, head_kind}),
    .head_killed (head_killed)
  );

  // drop messages to a side that is down or was lost after they were issued
  logic drop;
  assign drop = !head_empty && (down || head_killed);

  assign context_entry   = head_entry;
  assign context_request = phase == CONTEXT;
  assign record_entry    = head_entry;
  assign record_request  = phase == RECORD;
  assign with_data       = head_kind == KIND_RSP && head_data;
  assign burst_request   = (phase == HEADER && with_data) || phase == BURST;
  assign burst_slot      = head_entry;

  // Sequence one message at a time. A header with data is shown only once the line buffer's
  // read engine serves this output, because the merge holds its destination for the whole
  // message and the engine could otherwise be held by a memory write that waits on another slice.
  // The header register is loaded only while it is empty, so no ready reaches back into it.
  logic header_valid, header_load, header_go, cut, report;

  assign header_go    = phase == HEADER && !header_valid && (!with_data || burst_grant);
  assign answer_ready = phase == IDLE && answer_valid && !header_valid;
  assign header_load  = header_go || answer_ready;
  assign beat_take    = phase == BURST && !header_valid && beat_valid && (out_ready || cut);
  assign pop          = (phase == IDLE && !answer_valid && drop && !sent)
                     || (header_go && !with_data)
                     || (beat_take && beat_last);

  // A message that is in the output when its side is lost gives no sent report, because the
  // engine's loss work finishes its entry, and a late report could reach the entry's next
  // command. Such a message is also dropped here if its header has not left, so that no part of
  // it can wait in the output until the side returns. The merge drops the rest of a message
  // whose header has left.
  logic started, lost, header_leaves, message_ends;

  assign header_leaves = header_valid && (out_ready || cut);
  assign message_ends  = (header_leaves && phase != BURST) || (beat_take && beat_last);
  assign report        = pop && phase != IDLE && head_kind != KIND_RECALL && !lost && !kill;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      started <= 1'b0;
      lost    <= 1'b0;
      cut     <= 1'b0;
    end else if (message_ends) begin
      started <= 1'b0;
      lost    <= 1'b0;
      cut     <= 1'b0;
    end else begin
      if (header_valid && out_ready && !cut)
        started <= 1'b1;
      if (kill && (phase != IDLE || header_valid)) begin
        lost <= 1'b1;
        cut  <= !started && !(header_valid && out_ready);
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      phase <= IDLE;
    else
      case (phase)
        IDLE:
          if (!answer_valid && !head_empty && !drop && !sent && !header_valid)
            phase <= CONTEXT;
        CONTEXT:
          if (context_grant)
            phase <= CONTEXT_DATA;
        CONTEXT_DATA:
          phase <= head_kind == KIND_RECALL ? HEADER : RECORD;
        RECORD:
          if (record_grant)
            phase <= RECORD_WAIT;
        RECORD_WAIT:
          phase <= RECORD_DATA;
        RECORD_DATA:
          phase <= HEADER;
        HEADER:
          if (header_go)
            phase <= with_data ? BURST : IDLE;
        default:
          if (beat_take && beat_last)
            phase <= IDLE;
      endcase
  end

  // header fields, filled from the context and record reads or from an answer
  logic [1:0]  field_opcode, field_status;
  logic [9:0]  field_tag;
  logic [18:0] field_upper, field_line;
  logic        field_last;

  always_ff @(posedge clk) begin
    if (answer_ready) begin
      field_opcode <= OP_RSP[1:0];
      field_status <= answer_status;
      field_tag    <= answer_tag;
      field_upper  <= answer_address[37:19];
      field_line   <= answer_address[18:0];
      field_last   <= 1'b1;
    end
    if (phase == CONTEXT_DATA) begin
      field_opcode <= head_kind == KIND_RECALL ? OP_RECALL[1:0] : OP_RSP[1:0];
      field_status <= ST_DONE;
      field_tag    <= head_kind == KIND_RECALL ? {2'b00, slice_id, head_entry} : context_tag;
      // an answer carries its message's address, a recall the window base as it is now
      field_upper  <= SIDE != SIDE_HOST ? '0 : head_kind == KIND_RECALL ? host_window_base : context_upper;
      field_line   <= context_line;
      field_last   <= 1'b1;
      head_data    <= 1'b0;
    end
    if (phase == RECORD_DATA) begin
      head_data <= record_data;
      if (head_kind == KIND_CASTOUT) begin
        field_tag <= record_castout_tag;
      end else begin
        field_status <= record_status;
        field_opcode <= record_data ? OP_RSP_DATA[1:0] : OP_RSP[1:0];
        field_last   <= !record_data;
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      header_valid <= 1'b0;
    else if (header_load)
      header_valid <= 1'b1;
    else if (out_ready || cut)
      header_valid <= 1'b0;
  end

  // error answers as {PROT_ERROR, LINK_ERROR, ADDR_ERROR}
  function automatic logic [2:0] error_bits(input logic [1:0] status);
    return {status == ST_PROT_ERROR, status == ST_LINK_ERROR, status == ST_ADDR_ERROR};
  endfunction

  // Report each entry message once it is in the stream, and count an error answer when its
  // header leaves.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      sent         <= 1'b0;
      sent_entry   <= '0;
      sent_castout <= 1'b0;
      sent_error   <= '0;
    end else begin
      if (sent_ready)
        sent <= 1'b0;
      if (report) begin
        sent         <= 1'b1;
        sent_entry   <= head_entry;
        sent_castout <= head_kind == KIND_CASTOUT;
      end
      sent_error <= '0;
      if (header_valid && out_ready && !cut)
        sent_error <= error_bits(field_status);
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    // a report still waiting for the engine must not be overwritten
    if (!reset && report && sent && !sent_ready)
      $fatal(1, "ct_slice_output: the sent report of entry %0d is overwritten by entry %0d", sent_entry, head_entry);

    // a header with data holds the merge, so the read engine must already serve this output
    if (!reset && header_valid && !field_last && !burst_grant)
      $fatal(1, "ct_slice_output: header of entry %0d with data shown before the read engine serves it", head_entry);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // The line buffer's read output holds a beat until the next read, so it drives the stream
  // itself and only the header has a register.
  logic [127:0] header;

  assign header = make_header(CLASS_RSP, {3'b100, field_opcode}, field_status, field_tag,
                              {field_upper, field_line}, SIDE);

  assign out_valid = !cut && (header_valid || (phase == BURST && beat_valid));
  assign out_data  = header_valid ? header : beat_data;
  assign out_last  = header_valid ? field_last : beat_last;

endmodule
