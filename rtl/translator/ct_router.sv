// Slice router

module ct_router
  import ct_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // host link, per class
  input  logic                host_req_valid,
  output logic                host_req_ready,
  input  logic [127:0]        host_req_data,
  input  logic                host_req_last,
  input  logic                host_wb_valid,
  output logic                host_wb_ready,
  input  logic [127:0]        host_wb_data,
  input  logic                host_wb_last,
  input  logic                host_rsp_valid,
  output logic                host_rsp_ready,
  input  logic [127:0]        host_rsp_data,
  input  logic                host_rsp_last,

  // device adapter, per class
  input  logic                dev_req_valid,
  output logic                dev_req_ready,
  input  logic [127:0]        dev_req_data,
  input  logic                dev_req_last,
  input  logic                dev_wb_valid,
  output logic                dev_wb_ready,
  input  logic [127:0]        dev_wb_data,
  input  logic                dev_wb_last,
  input  logic                dev_rsp_valid,
  output logic                dev_rsp_ready,
  input  logic [127:0]        dev_rsp_data,
  input  logic                dev_rsp_last,

  // slice inputs
  output logic [3:0]          req_valid,
  input  logic [3:0]          req_ready,
  output logic [3:0][127:0]   req_data,
  output logic [3:0]          req_last,
  output logic [3:0]          wb_valid,
  input  logic [3:0]          wb_ready,
  output logic [3:0][127:0]   wb_data,
  output logic [3:0]          wb_last,
  output logic [3:0]          rsp_valid,
  input  logic [3:0]          rsp_ready,
  output logic [3:0][127:0]   rsp_data,
  output logic [3:0]          rsp_last,

  // header fields in the cycle taken, index 0 host and 1 device, side bit set
  output logic [1:0]          command_valid,
  output logic [1:0][127:0]   command_header,
  output logic [1:0]          answer_valid,
  output logic [1:0][127:0]   answer_header
);

  localparam int REQ = 0, WB = 1, RSP = 2;

  // gather inputs by side and class
  logic [1:0][2:0]        in_valid, in_ready, in_last;
  logic [1:0][2:0][127:0] in_data;

  assign in_valid[0] = {host_rsp_valid, host_wb_valid, host_req_valid};
  assign in_last[0]  = {host_rsp_last, host_wb_last, host_req_last};
  assign in_data[0]  = {host_rsp_data, host_wb_data, host_req_data};
  assign in_valid[1] = {dev_rsp_valid, dev_wb_valid, dev_req_valid};
  assign in_last[1]  = {dev_rsp_last, dev_wb_last, dev_req_last};
  assign in_data[1]  = {dev_rsp_data, dev_wb_data, dev_req_data};

  assign {host_rsp_ready, host_wb_ready, host_req_ready} = in_ready[0];
  assign {dev_rsp_ready, dev_wb_ready, dev_req_ready}    = in_ready[1];

  // class register state
  logic [2:0]        select, locked, prefer;
  logic [2:0]        offer, take, header_take;
  logic [2:0]        selected_valid, selected_last, other_valid;
  logic [2:0][127:0] beat;
  logic [2:0][3:0]   target, held;

  logic [2:0]        register_ready, register_valid, register_last;
  logic [2:0][3:0]   register_slice;
  logic [2:0][127:0] register_data;
  logic [2:0][3:0]   port_ready;

  // REQ inputs, one register a side, so that both sides can hand over a REQ header in the same
  // cycle. WB and RSP go straight to their class registers.
  logic [1:0][2:0]        class_valid, class_ready, class_last;
  logic [1:0][2:0][127:0] class_data;
  logic [1:0]             req_in_message, req_link_ready, req_header, wb_header, clash;
  logic [1:0]             prefer_wb;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic pipe_ready;

    ct_translator_pipe #(.WIDTH(129)) req_input (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (in_valid[side][REQ] & req_link_ready[side]),
      .in_ready  (pipe_ready),
      .in_data   ({in_last[side][REQ], in_data[side][REQ]}),
      .out_valid (class_valid[side][REQ]),
      .out_ready (class_ready[side][REQ]),
      .out_data  ({class_last[side][REQ], class_data[side][REQ]})
    );

    assign class_valid[side][2:1] = in_valid[side][2:1];
    assign class_last[side][2:1]  = in_last[side][2:1];
    assign class_data[side][2:1]  = in_data[side][2:1];
    assign in_ready[side][2:1]    = class_ready[side][2:1];

    // Take at most one REQ or WB header a side per cycle, alternating when both arrive, so the
    // trace sees one command per side per cycle.
    assign req_header[side] = in_valid[side][REQ] & ~req_in_message[side] & pipe_ready;
    assign wb_header[side]  = offer[WB] & ~locked[WB] & (select[WB] == 1'(side));
    assign clash[side]      = req_header[side] & wb_header[side];

    assign req_link_ready[side] = pipe_ready & ~(clash[side] & prefer_wb[side]);
    assign in_ready[side][REQ]  = req_link_ready[side];

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        req_in_message[side] <= 1'b0;
        prefer_wb[side]      <= 1'b0;
      end else begin
        if (in_valid[side][REQ] && req_link_ready[side])
          req_in_message[side] <= ~in_last[side][REQ];
        if (clash[side])
          prefer_wb[side] <= ~prefer_wb[side];
      end
    end
  end

  // One register per class carries the beats of both sides to all four slices. Its data goes
  // to every slice of the class, and only the addressed slice sees it valid.
  for (genvar cls = 0; cls < 3; cls++) begin : g_class
    logic [1:0] slice_now;

    // the selected side's beat, with the side written into the header
    assign selected_valid[cls] = select[cls] ? class_valid[1][cls] : class_valid[0][cls];
    assign selected_last[cls]  = select[cls] ? class_last[1][cls] : class_last[0][cls];
    assign other_valid[cls]    = select[cls] ? class_valid[0][cls] : class_valid[1][cls];

    always_comb begin
      beat[cls] = select[cls] ? class_data[1][cls] : class_data[0][cls];
      if (!locked[cls])
        beat[cls][HDR_SIDE] = select[cls];
    end

    // pick the slice from the header, keep it for the rest of the message
    if (cls == RSP) begin : g_tag
      assign slice_now = beat[cls][HDR_TAG_LO+7:HDR_TAG_LO+6];
    end else begin : g_hash
      assign slice_now = slice_of(hdr_line(beat[cls]));
    end

    assign target[cls] = locked[cls] ? held[cls] : 4'(1) << slice_now;

    // A header waits while the other side has one and goes first by turn. The select is a flop,
    // so turning to the other side costs one idle cycle.
    assign offer[cls] = register_ready[cls] & selected_valid[cls]
                      & (locked[cls] | ~other_valid[cls] | (select[cls] == prefer[cls]));
    assign header_take[cls] = take[cls] & ~locked[cls];

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        select[cls] <= 1'b0;
        locked[cls] <= 1'b0;
        prefer[cls] <= 1'b0;
        held[cls]   <= 4'd0;
      end else if (take[cls]) begin
        locked[cls] <= ~selected_last[cls];
        held[cls]   <= target[cls];
        if (selected_last[cls]) begin
          prefer[cls] <= ~select[cls];
          if (other_valid[cls])
            select[cls] <= ~select[cls];
        end
      end else if (!locked[cls] && other_valid[cls]
                   && (!selected_valid[cls] || select[cls] != prefer[cls])) begin
        select[cls] <= ~select[cls];
      end
    end

    ct_translator_skid #(.WIDTH(133)) class_register (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (take[cls]),
      .in_ready  (register_ready[cls]),
      .in_data   ({target[cls], selected_last[cls], beat[cls]}),
      .out_valid (register_valid[cls]),
      .out_ready (|(register_slice[cls] & port_ready[cls])),
      .out_data  ({register_slice[cls], register_last[cls], register_data[cls]})
    );

    assign class_ready[0][cls] = take[cls] & ~select[cls];
    assign class_ready[1][cls] = take[cls] & select[cls];
  end

  assign take[REQ] = offer[REQ];
  assign take[WB]  = offer[WB] & ~(clash[select[WB]] & ~prefer_wb[select[WB]]);
  assign take[RSP] = offer[RSP];

  // slice ports
  for (genvar slice = 0; slice < 4; slice++) begin : g_port
    assign req_valid[slice] = register_valid[REQ] & register_slice[REQ][slice];
    assign wb_valid[slice]  = register_valid[WB] & register_slice[WB][slice];
    assign rsp_valid[slice] = register_valid[RSP] & register_slice[RSP][slice];
  end

  assign req_data = {4{register_data[REQ]}};
  assign wb_data  = {4{register_data[WB]}};
  assign rsp_data = {4{register_data[RSP]}};
  assign req_last = {4{register_last[REQ]}};
  assign wb_last  = {4{register_last[WB]}};
  assign rsp_last = {4{register_last[RSP]}};

  assign port_ready[REQ] = req_ready;
  assign port_ready[WB]  = wb_ready;
  assign port_ready[RSP] = rsp_ready;

  // Report each header in the cycle it leaves the link. The report carries only the fields that
  // the trace reads (opcode, status, tag, line and side) and leaves the others zero.
  function automatic logic [35:0] fields(input logic [127:0] header);
    return {hdr_opcode(header), hdr_status(header), hdr_tag(header), hdr_line(header)};
  endfunction

  function automatic logic [127:0] report(input logic [35:0] kept, input logic side);
    logic [127:0] header;
    header = '0;
    {header[HDR_OP_HI:HDR_TAG_LO], header[HDR_LINE_HI:HDR_LINE_LO]} = kept;
    header[HDR_SIDE] = side;
    return header;
  endfunction

  for (genvar side = 0; side < 2; side++) begin : g_report
    logic took_req, took_wb;

    assign took_req = req_header[side] & req_link_ready[side];
    assign took_wb  = wb_header[side] & take[WB];

    assign command_valid[side]  = took_req | took_wb;
    assign command_header[side] = report(took_wb ? fields(in_data[side][WB]) : fields(in_data[side][REQ]),
                                         1'(side));
    assign answer_valid[side]   = header_take[RSP] & (select[RSP] == 1'(side));
    assign answer_header[side]  = report(fields(in_data[side][RSP]), 1'(side));
  end

endmodule
