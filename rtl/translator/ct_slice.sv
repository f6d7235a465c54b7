// Coherence slice

module ct_slice
  import ct_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   slice_id,
  input  logic [18:0]  host_window_base,
  input  logic         host_down,
  input  logic         device_down,
  output logic         sweep_busy,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  input  logic         req_last,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [127:0] wb_data,
  input  logic         wb_last,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_data,
  input  logic         rsp_last,

  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [127:0] host_out_data,
  output logic         host_out_last,
  output logic         dev_out_valid,
  input  logic         dev_out_ready,
  output logic [127:0] dev_out_data,
  output logic         dev_out_last,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [18:0]  mem_req_line,
  output logic [5:0]   mem_req_tag,
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [127:0] mem_wr_data,
  output logic         mem_wr_last,
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [127:0] mem_rd_data,
  input  logic [5:0]   mem_rd_tag,
  input  logic         mem_rd_last,
  input  logic         mem_ack_valid,
  input  logic [5:0]   mem_ack_tag,

  output logic         decide_valid,
  output logic [1:0]   decide_kind,
  output logic [5:0]   decide_entry,
  output logic [18:0]  decide_line,
  output logic         decide_side,
  output logic [4:0]   decide_opcode,
  output logic [9:0]   decide_tag,
  output logic [1:0]   decide_state,
  output logic         retire_valid,
  output logic [18:0]  retire_line,
  output logic [1:0]   retire_state,
  output logic [6:0]   occupancy,
  output logic         count_prot_error,
  output logic         count_addr_error,
  output logic         count_link_error,
  output logic         count_lost_host_line,
  output logic         count_lost_device_line
);

  localparam int ENTRIES = 64;
  localparam int RESERVE = 8;

  // command codes inside the slice
  localparam logic [2:0] CMD_RD_SHARED = 3'd0;
  localparam logic [2:0] CMD_RD_OWN    = 3'd1;
  localparam logic [2:0] CMD_RD_NC     = 3'd2;
  localparam logic [2:0] CMD_WR_FULL   = 3'd3;
  localparam logic [2:0] CMD_TOUCH     = 3'd4;
  localparam logic [2:0] CMD_CO_DIRTY  = 3'd5;
  localparam logic [2:0] CMD_CO_CLEAN  = 3'd6;

  // output message kinds
  localparam logic [1:0] KIND_RECALL  = 2'd0;
  localparam logic [1:0] KIND_RSP     = 2'd1;
  localparam logic [1:0] KIND_CASTOUT = 2'd2;

  // decision kinds
  localparam logic [1:0] DECIDE_LIVE   = 2'd0;
  localparam logic [1:0] DECIDE_QUEUED = 2'd1;
  localparam logic [1:0] DECIDE_MERGED = 2'd2;
  localparam logic [1:0] DECIDE_WAKE   = 2'd3;

  localparam int REQ = 0, WB = 1;

  // work phases of an entry
  localparam logic [2:0] PH_IDLE    = 3'd0;
  localparam logic [2:0] PH_RECALL  = 3'd1;
  localparam logic [2:0] PH_ANSWER  = 3'd2;
  localparam logic [2:0] PH_GONE    = 3'd3;
  localparam logic [2:0] PH_OWN     = 3'd4;
  localparam logic [2:0] PH_MEMORY  = 3'd5;
  localparam logic [2:0] PH_RESPOND = 3'd6;
  localparam logic [2:0] PH_DONE    = 3'd7;

  // merged castout
  localparam logic [2:0] CO_NONE   = 3'd0;
  localparam logic [2:0] CO_DATA   = 3'd1;
  localparam logic [2:0] CO_WRITE  = 3'd2;
  localparam logic [2:0] CO_SEND   = 3'd3;
  localparam logic [2:0] CO_CLOSED = 3'd4;

  // engine events
  localparam logic [3:0] EV_LIVE            = 4'd0;
  localparam logic [3:0] EV_QUEUE           = 4'd1;
  localparam logic [3:0] EV_WAKE            = 4'd2;
  localparam logic [3:0] EV_MERGE           = 4'd3;
  localparam logic [3:0] EV_ANSWER          = 4'd4;
  localparam logic [3:0] EV_OWN_LANDED      = 4'd5;
  localparam logic [3:0] EV_CASTOUT_LANDED  = 4'd6;
  localparam logic [3:0] EV_ANSWER_LANDED   = 4'd7;
  localparam logic [3:0] EV_READ_LANDED     = 4'd8;
  localparam logic [3:0] EV_ACK             = 4'd9;
  localparam logic [3:0] EV_SENT_RSP        = 4'd10;
  localparam logic [3:0] EV_SENT_CASTOUT    = 4'd11;
  localparam logic [3:0] EV_LOSS            = 4'd12;

  // fields that the compare and stage D read in parallel
  typedef struct packed {
    logic        live;
    logic        waiting;
    logic        held;
    logic        wb;
    logic        head;
    logic        tail;
    logic [16:0] index;
    logic        side;
    logic [2:0]  command;
    logic [1:0]  state;
  } track_t;

  // work record, written only by the event engine
  typedef struct packed {
    logic [2:0] phase;
    logic       phase_write;
    logic [2:0] castout;
    logic       own_data;
    logic       own_write;
    logic       slot_valid;
    logic       need_data;
    logic [1:0] status;
    logic [1:0] input_state;
  } work_t;

  // what the engine keeps of an entry, in its own RAM
  typedef struct packed {
    logic [9:0] castout_tag;
    logic       castout_lost;
    logic       side;
    logic [2:0] command;
    logic       silent;
    work_t      work;
  } record_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] entry;
    logic       side;
    logic [2:0] command;
    logic [9:0] tag;
    logic       prot;
    logic       recall;
    logic       read;
    logic       write;
    logic       data;
    logic       quiet;
    logic [1:0] state;
    logic [1:0] status;
    logic       tag_ok;
  } event_t;

  typedef struct packed {
    work_t w;
    logic  memory;
    logic  memory_write;
    logic  respond;
  } step_t;

  typedef struct packed {
    logic        fin;
    logic        wb;
    logic        side;
    logic [2:0]  command;
    logic [4:0]  opcode;
    logic [9:0]  tag;
    logic [18:0] upper;
    logic [18:0] line;
    logic        data;
    logic [5:0]  entry;
  } op_t;

  typedef struct packed {
    logic       prot;
    logic       recall;
    logic       read;
    logic       write;
    logic [1:0] state;
  } verdict_t;

  // decision table
  function automatic verdict_t decide(input logic side, input logic [2:0] command, input logic [1:0] state);
    verdict_t v;
    v = '{prot: 1'b0, recall: 1'b0, read: 1'b0, write: 1'b0, state: state};
    if (side == SIDE_HOST) begin
      case (command)
        CMD_RD_SHARED, CMD_RD_OWN, CMD_RD_NC, CMD_TOUCH: begin
          v.read   = !(command == CMD_TOUCH && state == STATE_HS);
          v.recall = state == STATE_DO;
          case (command)
            CMD_RD_SHARED: v.state = STATE_HS;
            CMD_RD_NC:     v.state = state == STATE_HS ? STATE_HS : STATE_I;
            default:       v.state = STATE_HE;
          endcase
        end
        CMD_WR_FULL: begin
          v.write  = 1'b1;
          v.recall = state == STATE_DO;
          v.state  = STATE_I;
        end
        CMD_CO_DIRTY: begin
          v.prot  = state != STATE_HE;
          v.write = 1'b1;
          v.state = STATE_I;
        end
        default: begin
          v.prot  = state != STATE_HS && state != STATE_HE;
          v.state = STATE_I;
        end
      endcase
      if (state == STATE_HE && command != CMD_CO_DIRTY && command != CMD_CO_CLEAN)
        v.prot = 1'b1;
    end else begin
      case (command)
        CMD_RD_OWN, CMD_RD_NC: begin
          v.read   = 1'b1;
          v.recall = state == STATE_HE || (state == STATE_HS && command == CMD_RD_OWN);
          if (command == CMD_RD_OWN)
            v.state = STATE_DO;
          else
            v.state = state == STATE_HS ? STATE_HS : STATE_I;
        end
        CMD_WR_FULL: begin
          v.write  = 1'b1;
          v.recall = state == STATE_HS || state == STATE_HE;
          v.state  = STATE_I;
        end
        CMD_CO_DIRTY: begin
          v.prot  = state != STATE_DO;
          v.write = 1'b1;
          v.state = STATE_I;
        end
        CMD_CO_CLEAN: begin
          v.prot  = state != STATE_DO;
          v.state = STATE_I;
        end
        default:
          v.prot = 1'b1;
      endcase
      if (state == STATE_DO && command != CMD_CO_DIRTY && command != CMD_CO_CLEAN)
        v.prot = 1'b1;
    end
    if (v.prot)
      v = '{prot: 1'b1, recall: 1'b0, read: 1'b0, write: 1'b0, state: state};
    return v;
  endfunction

  // states that belong to a side that is down read as I
  function automatic logic [1:0] visible(input logic [1:0] down, input logic [1:0] state);
    if ((down[SIDE_HOST] && (state == STATE_HS || state == STATE_HE)) || (down[SIDE_DEVICE] && state == STATE_DO))
      return STATE_I;
    return state;
  endfunction

  function automatic logic [4:0] opcode_of(input logic [2:0] command);
    case (command)
      CMD_RD_SHARED: return OP_RD_SHARED;
      CMD_RD_OWN:    return OP_RD_OWN;
      CMD_RD_NC:     return OP_RD_NC;
      CMD_WR_FULL:   return OP_WR_FULL;
      CMD_TOUCH:     return OP_TOUCH;
      CMD_CO_DIRTY:  return OP_CO_DIRTY;
      default:       return OP_CO_CLEAN;
    endcase
  endfunction

  function automatic logic [5:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++)
      if (onehot[e])
        index |= 6'(e);
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] first_of(input logic [ENTRIES-1:0] vector);
    return vector & ~(vector - 1'b1);
  endfunction

  // next step of an entry whose recall is settled
  function automatic step_t advance(input work_t w, input logic silent);
    step_t s;
    s = '{w: w, memory: 1'b0, memory_write: 1'b0, respond: 1'b0};
    if (w.castout == CO_DATA || w.castout == CO_WRITE) begin
      s.w.phase = PH_GONE;
    end else if (w.own_data) begin
      s.w.phase = PH_OWN;
    end else if (w.own_write) begin
      s.w.phase       = PH_MEMORY;
      s.w.phase_write = 1'b1;
      s.memory        = 1'b1;
      s.memory_write  = 1'b1;
    end else if (w.need_data && !w.slot_valid && !silent) begin
      s.w.phase       = PH_MEMORY;
      s.w.phase_write = 1'b0;
      s.memory        = 1'b1;
    end else if (!silent) begin
      s.w.phase = PH_RESPOND;
      s.respond = 1'b1;
    end else begin
      s.w.phase = PH_DONE;
    end
    return s;
  endfunction

  function automatic logic castout_landed(input logic [2:0] castout);
    return castout == CO_SEND || castout == CO_CLOSED;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Side state

  track_t             track [ENTRIES];
  track_t             track_next [ENTRIES];
  logic [ENTRIES-1:0] merge_open;
  logic [ENTRIES-1:0] silent;
  logic [1:0][ENTRIES-1:0] loss_pending, loss_waiting;
  logic [ENTRIES-1:0] answer_wait;
  logic [ENTRIES-1:0] merged;
  logic [ENTRIES-1:0] state_late, merge_late;
  logic               merge_late_recall;
  logic [1:0]         state_late_value;
  logic               head_late_valid;
  logic [5:0]         head_late_entry;
  logic [1:0]         down_line, down_seen, down_now, loss;
  logic               clearing;
  logic [1:0]         sweeping;
  logic [4:0]         sweep_lost_host, sweep_lost_device;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      down_line <= 2'b11;
      down_seen <= 2'b11;
    end else begin
      down_line <= {device_down, host_down};
      down_seen <= down_line;
    end
  end

  // A side stays down until its sweep has finished. A message counts as received when it is
  // taken in a cycle before the one in which the side's down input rises.
  logic [1:0] down_port;

  assign down_port  = {device_down, host_down} | down_now;
  assign loss       = down_line & ~down_seen & {2{!clearing}};
  assign down_now   = down_line | sweeping;
  assign sweep_busy = clearing || sweeping != 2'b00;

  // ---------------------------------------------------------------------------------------------
  // REQ and WB inputs

  logic [1:0]        in_valid, in_ready, in_last;
  logic [1:0][127:0] in_data;
  logic [1:0]        in_message;
  logic [1:0]        head_valid, head_answer, head_side, head_data, head_down;
  logic [1:0][1:0]   head_status;
  logic [1:0][2:0]   head_command;
  logic [1:0][4:0]   head_opcode;
  logic [1:0][9:0]   head_tag;
  logic [1:0][37:0]  head_address;
  logic [1:0]        head_issue, head_discard, head_answered;
  logic [1:0]        route_valid, route_drop, route_event, route_castout;
  logic [1:0][5:0]   route_slot;
  logic [1:0][2:0]   route_beat;
  logic [1:0]        route_set, route_set_drop, route_set_event, route_set_castout;
  logic [5:0]        route_set_slot;
  logic [1:0]        in_write_grant;
  logic [1:0]        landed_valid, landed_castout, landed_take;
  logic [1:0][5:0]   landed_entry;

  assign in_valid = {wb_valid, req_valid};
  assign in_last  = {wb_last, req_last};
  assign in_data  = {wb_data, req_data};
  assign req_ready = in_ready[REQ];
  assign wb_ready  = in_ready[WB];

  // sort a command header into the pipeline, an error answer or a protocol error
  function automatic logic [5:0] classify(input int stream, input logic [127:0] header, input logic [18:0] base);
    logic [4:0]  opcode;
    logic        side;
    logic [18:0] upper;
    logic        known;
    logic [2:0]  command;
    opcode  = hdr_opcode(header);
    side    = hdr_side(header);
    upper   = header[HDR_ADDR_HI:HDR_LINE_HI+1];
    known   = 1'b1;
    command = CMD_RD_SHARED;
    if (stream == WB) begin
      case (opcode)
        OP_CO_DIRTY: command = CMD_CO_DIRTY;
        OP_CO_CLEAN: command = CMD_CO_CLEAN;
        default:     known = 1'b0;
      endcase
    end else begin
      case (opcode)
        OP_RD_SHARED: begin command = CMD_RD_SHARED; known = side == SIDE_HOST; end
        OP_RD_OWN:    command = CMD_RD_OWN;
        OP_RD_NC:     command = CMD_RD_NC;
        OP_WR_FULL:   command = CMD_WR_FULL;
        OP_TOUCH:     begin command = CMD_TOUCH; known = side == SIDE_HOST; end
        default:      known = 1'b0;
      endcase
    end
    if (!known)
      return {1'b1, ST_PROT_ERROR, command};
    if (side == SIDE_HOST ? upper != base : upper != '0)
      return {1'b1, ST_ADDR_ERROR, command};
    return {1'b0, ST_DONE, command};
  endfunction

  for (genvar stream = 0; stream < 2; stream++) begin : g_input
    logic       header_take, beat_take;
    logic [5:0] sort;

    assign sort = classify(stream, in_data[stream], host_window_base);

    // the next header waits until the landing of the last one is reported
    assign header_take = !in_message[stream] && !head_valid[stream] && !landed_valid[stream] && !clearing;
    assign beat_take   = in_message[stream] && route_valid[stream] && (route_drop[stream] || in_write_grant[stream]);
    assign in_ready[stream] = header_take || beat_take;

    // header register
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        head_valid[stream] <= 1'b0;
        in_message[stream] <= 1'b0;
      end else begin
        if (in_valid[stream] && header_take) begin
          head_valid[stream] <= 1'b1;
          in_message[stream] <= !in_last[stream];
        end else if (head_issue[stream] || head_discard[stream] || head_answered[stream]) begin
          head_valid[stream] <= 1'b0;
        end
        if (in_valid[stream] && beat_take && in_last[stream])
          in_message[stream] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[stream] && header_take) begin
        head_answer[stream]  <= sort[5];
        head_status[stream]  <= sort[4:3];
        head_command[stream] <= sort[2:0];
        head_opcode[stream]  <= hdr_opcode(in_data[stream]);
        head_tag[stream]     <= hdr_tag(in_data[stream]);
        head_address[stream] <= hdr_addr(in_data[stream]);
        head_side[stream]    <= hdr_side(in_data[stream]);
        head_data[stream]    <= !in_last[stream];
        head_down[stream]    <= down_port[hdr_side(in_data[stream])];
      end
    end

    // Drop a header that arrived while its side was down, with its data, and an error answer
    // whose side went down before it could leave.
    assign head_discard[stream] = head_valid[stream]
                               && (head_down[stream] || (head_answer[stream] && down_now[head_side[stream]]));

    // data route, set by stage D or at once for a dropped or answered command
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        route_valid[stream]    <= 1'b0;
        route_drop[stream]     <= 1'b0;
        route_event[stream]    <= 1'b0;
        route_castout[stream]  <= 1'b0;
        route_slot[stream]     <= '0;
        route_beat[stream]     <= '0;
        landed_valid[stream]   <= 1'b0;
        landed_castout[stream] <= 1'b0;
        landed_entry[stream]   <= '0;
      end else begin
        if (landed_take[stream])
          landed_valid[stream] <= 1'b0;
        if (in_valid[stream] && beat_take) begin
          route_beat[stream] <= route_beat[stream] + 1'b1;
          if (in_last[stream]) begin
            route_valid[stream]    <= 1'b0;
            route_beat[stream]     <= '0;
            landed_valid[stream]   <= route_event[stream];
            landed_castout[stream] <= route_castout[stream];
            landed_entry[stream]   <= route_slot[stream];
          end
        end
        if ((head_discard[stream] || head_answered[stream]) && head_data[stream]) begin
          route_valid[stream] <= 1'b1;
          route_drop[stream]  <= 1'b1;
          route_event[stream] <= 1'b0;
        end else if (route_set[stream]) begin
          route_valid[stream]   <= 1'b1;
          route_drop[stream]    <= route_set_drop[stream];
          route_event[stream]   <= route_set_event[stream];
          route_castout[stream] <= route_set_castout[stream];
          route_slot[stream]    <= route_set_slot;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // RSP input: recall answers

  logic         answer_message, answer_valid;
  logic [4:0]   answer_opcode;
  logic [1:0]   answer_status;
  logic [9:0]   answer_tag;
  logic [37:0]  answer_address;
  logic         answer_side, answer_has_data, answer_down;
  logic         answer_take, answer_beat_take;
  logic         answer_route_valid, answer_route_drop, answer_route_event;
  logic [5:0]   answer_route_slot;
  logic [2:0]   answer_beat;
  logic         answer_write_grant;
  logic         answer_error, answer_errored, answer_dropped, answer_event, answer_event_take;
  logic         answer_route_set, answer_route_set_drop, answer_route_set_event;
  logic [5:0]   answer_route_set_slot;
  logic         answer_landed_valid, answer_landed_take;
  logic [5:0]   answer_landed_entry;

  assign answer_take      = !answer_message && !answer_valid && !answer_landed_valid && !clearing;
  assign answer_beat_take = answer_message && answer_route_valid && (answer_route_drop || answer_write_grant);
  assign rsp_ready        = answer_take || answer_beat_take;

  // A DATA or CLEAN recall answer gives the line back in the cycle it is taken, so its entry
  // stops waiting at once for the link-loss snapshot, ahead of the engine's own update. A GONE
  // answer leaves the entry waiting for the castout.
  logic       answer_accept;
  logic [5:0] answer_accept_entry;
  logic [9:0] answer_accept_tag;

  assign answer_accept_tag   = hdr_tag(rsp_data);
  assign answer_accept       = rsp_valid && answer_take && hdr_opcode(rsp_data) == OP_RECALL_RSP
                            && hdr_status(rsp_data) != ANS_GONE && !down_port[hdr_side(rsp_data)]
                            && answer_accept_tag[9:6] == {2'b00, slice_id};
  assign answer_accept_entry = answer_accept_tag[5:0];

  // sort the answer one cycle after it arrives
  assign answer_dropped = answer_valid && (answer_down || (answer_opcode != OP_RECALL_RSP && down_now[answer_side]));
  assign answer_error   = answer_valid && !answer_dropped && answer_opcode != OP_RECALL_RSP;
  assign answer_event   = answer_valid && !answer_down && answer_opcode == OP_RECALL_RSP;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      answer_valid        <= 1'b0;
      answer_message      <= 1'b0;
      answer_route_valid  <= 1'b0;
      answer_route_drop   <= 1'b0;
      answer_route_event  <= 1'b0;
      answer_route_slot   <= '0;
      answer_beat         <= '0;
      answer_landed_valid <= 1'b0;
      answer_landed_entry <= '0;
    end else begin
      if (rsp_valid && answer_take) begin
        answer_valid   <= 1'b1;
        answer_message <= !rsp_last;
      end else if (answer_dropped || answer_errored || answer_event_take) begin
        answer_valid <= 1'b0;
      end
      if (answer_landed_take)
        answer_landed_valid <= 1'b0;
      if (rsp_valid && answer_beat_take) begin
        answer_beat <= answer_beat + 1'b1;
        if (rsp_last) begin
          answer_message      <= 1'b0;
          answer_route_valid  <= 1'b0;
          answer_beat         <= '0;
          answer_landed_valid <= answer_route_event;
          answer_landed_entry <= answer_route_slot;
        end
      end
      if ((answer_dropped || answer_errored) && answer_has_data) begin
        answer_route_valid <= 1'b1;
        answer_route_drop  <= 1'b1;
        answer_route_event <= 1'b0;
      end else if (answer_route_set) begin
        answer_route_valid <= 1'b1;
        answer_route_drop  <= answer_route_set_drop;
        answer_route_event <= answer_route_set_event;
        answer_route_slot  <= answer_route_set_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid && answer_take) begin
      answer_opcode   <= hdr_opcode(rsp_data);
      answer_status   <= hdr_status(rsp_data);
      answer_tag      <= hdr_tag(rsp_data);
      answer_address  <= hdr_addr(rsp_data);
      answer_side     <= hdr_side(rsp_data);
      answer_has_data <= !rsp_last;
      answer_down     <= down_port[hdr_side(rsp_data)];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stage Q

  op_t         q_op, r_op, c_op, d_op;
  logic        q_valid, r_valid, c_valid, d_valid;
  logic        q_take_fin, q_take_wb, q_take_req;
  logic [6:0]  available;
  logic        fin_ready;
  logic [5:0]  fin_entry;
  logic [18:0] fin_line;
  logic        freed_wake, freed_hold;
  logic        d_release;

  assign q_take_fin = fin_ready;
  assign q_take_wb  = !q_take_fin && head_valid[WB] && !head_answer[WB] && !head_down[WB] && available != 0;
  assign q_take_req = !q_take_fin && !q_take_wb && head_valid[REQ] && !head_answer[REQ] && !head_down[REQ]
                   && available > 7'(RESERVE);
  assign q_valid    = q_take_fin || q_take_wb || q_take_req;

  assign head_issue[REQ] = q_take_req;
  assign head_issue[WB]  = q_take_wb;

  always_comb begin
    q_op       = '0;
    q_op.fin   = q_take_fin;
    q_op.entry = fin_entry;
    q_op.line  = fin_line;
    if (!q_take_fin) begin
      automatic int stream = q_take_wb ? WB : REQ;
      q_op.wb      = q_take_wb;
      q_op.side    = head_side[stream];
      q_op.command = head_command[stream];
      q_op.opcode  = head_opcode[stream];
      q_op.tag     = head_tag[stream];
      q_op.upper   = head_address[stream][37:19];
      q_op.line    = head_address[stream][18:0];
      q_op.data    = head_data[stream];
    end
  end

  // free entries not yet promised to a command in R, C or D
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      available <= 7'(ENTRIES);
    else
      available <= available - 7'(q_take_wb || q_take_req) + 7'(d_release) + 7'(freed_wake) + 7'(freed_hold);
  end

  // ---------------------------------------------------------------------------------------------
  // Stages R and C

  logic [ENTRIES-1:0] alloc_onehot;
  logic [5:0]         alloc_index;
  logic               d_alloc, d_cmd;
  logic [ENTRIES-1:0] same_line;
  logic [ENTRIES-1:0] m_live, m_held, m_wb_head, m_req_head, m_tail, a_onehot;
  logic [1:0]         sram_state;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      r_valid <= q_valid;
      c_valid <= r_valid;
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_op <= q_op;
    c_op <= r_op;
    d_op <= c_op;
  end

  // compare with every entry, and with the entry that stage D writes now
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      if (d_cmd && alloc_onehot[e])
        same_line[e] = d_op.line[18:2] == c_op.line[18:2];
      else
        same_line[e] = track[e].index == c_op.line[18:2];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      m_live[e]     <= same_line[e] && track_next[e].live;
      m_held[e]     <= same_line[e] && track_next[e].held;
      m_wb_head[e]  <= same_line[e] && track_next[e].waiting && track_next[e].wb && track_next[e].head;
      m_req_head[e] <= same_line[e] && track_next[e].waiting && !track_next[e].wb && track_next[e].head;
      m_tail[e]     <= same_line[e] && track_next[e].waiting && track_next[e].wb == c_op.wb && track_next[e].tail;
      a_onehot[e]   <= c_op.fin && c_op.entry == 6'(e);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stage D

  logic               live_hit, held_hit, wb_head_hit, req_head_hit, merge_hit;
  logic [1:0]         live_state, held_state, fin_state, line_state;
  logic [ENTRIES-1:0] wake_onehot;
  logic               wake_side, wake_tail, wake_silent;
  logic [2:0]         wake_command;
  logic [1:0]         waiter_side, waiter_silent;
  logic [1:0][2:0]    waiter_command;
  logic [5:0]         wake_index, tail_index;
  logic               act_merge, act_queue, act_live, act_wake, act_retire;
  logic               decide_side_now;
  verdict_t           verdict;
  logic               list_empty;
  logic               wake_quiet;
  logic [5:0]         merge_index;
  logic               merge_target_full;

  always_comb begin
    live_hit          = |m_live;
    held_hit          = |m_held;
    wb_head_hit       = |m_wb_head;
    req_head_hit      = |m_req_head;
    wake_onehot       = wb_head_hit ? m_wb_head : m_req_head;
    list_empty        = !(|m_tail);
    live_state        = '0;
    held_state        = '0;
    fin_state         = '0;
    merge_hit         = 1'b0;
    merge_target_full = 1'b0;
    waiter_side       = '0;
    waiter_silent     = '0;
    waiter_command    = '0;
    wake_tail         = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      live_state        |= {2{m_live[e]}} & track[e].state;
      held_state        |= {2{m_held[e]}} & track[e].state;
      fin_state         |= {2{a_onehot[e]}} & track[e].state;
      merge_hit         |= m_live[e] && (merge_open[e] || merge_late[e]) && track[e].side != d_op.side;
      merge_target_full |= m_live[e] && track[e].command == CMD_WR_FULL;
      waiter_side[0]      |= m_req_head[e] && track[e].side;
      waiter_side[1]      |= m_wb_head[e] && track[e].side;
      waiter_silent[0]    |= m_req_head[e] && silent[e];
      waiter_silent[1]    |= m_wb_head[e] && silent[e];
      waiter_command[0]   |= {3{m_req_head[e]}} & track[e].command;
      waiter_command[1]   |= {3{m_wb_head[e]}} & track[e].command;
      wake_tail         |= wake_onehot[e] && track[e].tail;
    end
    wake_side    = waiter_side[wb_head_hit];
    wake_silent  = waiter_silent[wb_head_hit];
    wake_command = waiter_command[wb_head_hit];
  end

`ifndef SYNTHESIS
  // at most one held entry of a line may match, or their states would be merged
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (!reset && d_valid && $countones(m_held) > 1)
      $fatal(1, "ct_slice: %0d held entries match line 0x%05x", $countones(m_held), d_op.line);
  /* verilator lint_on SYNCASYNCNET */
`endif

  // A held entry wins over the SRAM. A command that meets a live entry is merged or queued and
  // needs no state, so the live entry's state feeds only the report.
  always_comb begin
    if (d_op.fin)
      line_state = visible(down_now, fin_state);
    else if (held_hit)
      line_state = visible(down_now, held_state);
    else
      line_state = visible(down_now, sram_state);
  end

  // the live entry's state may still be on its way in from the last decision
  logic [1:0] report_state;

  assign report_state = !live_hit || d_op.fin ? line_state
                      : visible(down_now, (m_live & state_late) != '0 ? state_late_value : live_state);

  assign decide_side_now    = d_op.fin ? wake_side : d_op.side;
  // Work out the verdict for the command and for both possible waiters, for every state, while
  // the state and the waiter are still being selected.
  verdict_t verdict_for [3][4];
  verdict_t verdict_of [3];

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      verdict_for[0][state] = decide(waiter_side[0], waiter_command[0], 2'(state));
      verdict_for[1][state] = decide(waiter_side[1], waiter_command[1], 2'(state));
      verdict_for[2][state] = decide(d_op.side, d_op.command, 2'(state));
    end
    for (int candidate = 0; candidate < 3; candidate++)
      verdict_of[candidate] = verdict_for[candidate][line_state];
  end

  assign verdict = !d_op.fin ? verdict_of[2] : wb_head_hit ? verdict_of[1] : verdict_of[0];

  // A command whose side went down after it arrived takes an entry like any other, but runs no
  // decision and never merges. It retires without a response.
  logic cmd_quiet;

  assign d_cmd      = d_valid && !d_op.fin;
  assign cmd_quiet  = down_now[d_op.side];
  assign act_merge  = d_cmd && d_op.wb && merge_hit && !cmd_quiet;
  assign act_queue  = d_cmd && !act_merge && live_hit;
  assign act_live   = d_cmd && !live_hit;
  assign act_wake   = d_valid && d_op.fin && (wb_head_hit || req_head_hit);
  assign act_retire = d_valid && d_op.fin && !act_wake;
  assign d_alloc    = act_live || act_queue;

  // Every command in D writes the picked free entry, so the merge decision stays off the tracker
  // write. A merged command leaves it with no flag set, which is still free, and the pick moves on.
  assign d_release  = act_merge;
  assign freed_wake = act_wake;

  // wakes from a lost side run no decision
  assign wake_quiet  = wake_silent || down_now[wake_side];
  assign merge_index = index_of(m_live);
  assign wake_index  = index_of(wake_onehot);

  // route the data of the command in D
  always_comb begin
    route_set         = '0;
    route_set_drop    = '0;
    route_set_event   = '0;
    route_set_castout = '0;
    route_set_slot    = act_merge ? merge_index : alloc_index;
    if (d_cmd && d_op.data) begin
      route_set[d_op.wb ? WB : REQ]         = 1'b1;
      route_set_drop[d_op.wb ? WB : REQ]    = act_merge && merge_target_full;
      route_set_event[d_op.wb ? WB : REQ]   = 1'b1;
      route_set_castout[d_op.wb ? WB : REQ] = act_merge;
    end
  end

  // hand the decision to the event engine one cycle later
  event_t d_event;
  logic   d_event_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      d_event_valid <= 1'b0;
    else
      d_event_valid <= act_live || act_queue || act_wake || act_merge;
  end

  always_ff @(posedge clk) begin
    d_event.kind   <= act_wake ? EV_WAKE : act_merge ? EV_MERGE : act_queue ? EV_QUEUE : EV_LIVE;
    d_event.entry  <= act_wake ? wake_index : act_merge ? merge_index : alloc_index;
    d_event.side    <= decide_side_now;
    d_event.command <= d_op.command;
    d_event.tag     <= d_op.tag;
    d_event.prot   <= verdict.prot;
    d_event.recall <= verdict.recall;
    d_event.read   <= verdict.read;
    d_event.write  <= verdict.write;
    d_event.state  <= line_state;
    d_event.data   <= act_merge ? d_op.command == CMD_CO_DIRTY && d_op.data : d_op.data;
    d_event.quiet  <= act_wake ? wake_quiet : cmd_quiet;
    d_event.status <= '0;
    d_event.tag_ok <= 1'b0;
  end

  // ---------------------------------------------------------------------------------------------
  // Retire hold: an entry retired in D keeps matching for four cycles

  logic [3:0]      hold_valid;
  logic [3:0][5:0] hold_entry;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      hold_valid <= '0;
      hold_entry <= '0;
    end else begin
      hold_valid <= {hold_valid[2:0], act_retire};
      hold_entry <= {hold_entry[2:0], d_op.entry};
    end
  end

  assign freed_hold = hold_valid[3];

  // Only the three flags that make an entry busy are reset. The other fields are written when the
  // entry is allocated and are read only while a flag is set.
  logic [ENTRIES-1:0] track_live, track_waiting, track_held;
  track_t             track_fields [ENTRIES];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      track_live    <= '0;
      track_waiting <= '0;
      track_held    <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        track_live[e]    <= track_next[e].live;
        track_waiting[e] <= track_next[e].waiting;
        track_held[e]    <= track_next[e].held;
      end
    end
  end

  always_ff @(posedge clk)
    for (int e = 0; e < ENTRIES; e++)
      track_fields[e] <= track_next[e];

  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      track[e]         = track_fields[e];
      track[e].live    = track_live[e];
      track[e].waiting = track_waiting[e];
      track[e].held    = track_held[e];
    end

  // ---------------------------------------------------------------------------------------------
  // Event sources, one event a cycle into the engine; stage D always goes first

  logic               ack_empty, read_empty, read_full;
  // The SDRAM acknowledges at most one line write in about 13 core cycles and acknowledges go
  // first in the engine, so the ack queue never fills. Its full flag is only checked in
  // simulation.
  /* verilator lint_off UNUSEDSIGNAL */
  logic               ack_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         ack_entry, read_entry;
  logic               host_sent, device_sent, host_sent_castout, device_sent_castout;
  logic               host_sent_take, device_sent_take;
  logic [5:0]         host_sent_entry, device_sent_entry;
  logic [2:0]         host_sent_error, device_sent_error;
  logic               read_landed;
  logic               loss_side;
  event_t             pending, source_event;
  logic               pending_valid, pending_load, source_valid;
  logic               ack_take, read_take;
  logic               loss_take, loss_inflight;

  // Queues here are never killed, so their kill marks are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  ct_slice_queue #(.WIDTH(6), .DEPTH_LOG2(4)) acks (
    .clk         (clk),
    .reset       (reset),
    .kill        (1'b0),
    .flush       (1'b0),
    .push        (mem_ack_valid),
    .push_data   (mem_ack_tag),
    .pop         (ack_take),
    .empty       (ack_empty),
    .full        (ack_full),
    .head_data   (ack_entry),
    .head_killed ()
  );

  ct_slice_queue #(.WIDTH(6), .DEPTH_LOG2(2)) reads (
    .clk         (clk),
    .reset       (reset),
    .kill        (1'b0),
    .flush       (1'b0),
    .push        (read_landed),
    .push_data   (mem_rd_tag),
    .pop         (read_take),
    .empty       (read_empty),
    .full        (read_full),
    .head_data   (read_entry),
    .head_killed ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (!reset && mem_ack_valid && ack_full)
      $fatal(1, "ct_slice: memory acknowledge of entry %0d written to a full queue", mem_ack_tag);
  /* verilator lint_on SYNCASYNCNET */
`endif

  // Scan every entry of both sides for link-loss work, one a cycle, and offer a pending one to
  // the engine. The mark is checked again when the event runs, so a stale offer is harmless.
  logic       loss_ready;
  logic [5:0] loss_entry;
  logic [6:0] loss_scan;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      loss_ready <= 1'b0;
      loss_side  <= 1'b0;
      loss_entry <= '0;
      loss_scan  <= '0;
    end else if (!loss_ready) begin
      loss_ready <= loss_pending[loss_scan[6]][loss_scan[5:0]];
      loss_side  <= loss_scan[6];
      loss_entry <= loss_scan[5:0];
      loss_scan  <= loss_scan + 1'b1;
    end else if (loss_take) begin
      loss_ready <= 1'b0;
    end
  end

  // pick a source in fixed order
  always_comb begin
    source_event       = '0;
    source_valid       = 1'b1;
    ack_take           = 1'b0;
    read_take          = 1'b0;
    answer_event_take  = 1'b0;
    answer_landed_take = 1'b0;
    landed_take        = '0;
    host_sent_take     = 1'b0;
    device_sent_take   = 1'b0;
    loss_take          = 1'b0;
    if (!ack_empty) begin
      source_event.kind  = EV_ACK;
      source_event.entry = ack_entry;
      ack_take           = pending_load;
    end else if (!read_empty) begin
      source_event.kind  = EV_READ_LANDED;
      source_event.entry = read_entry;
      read_take          = pending_load;
    end else if (answer_event) begin
      source_event.kind   = EV_ANSWER;
      source_event.entry  = answer_tag[5:0];
      source_event.side   = answer_side;
      source_event.status = answer_status;
      source_event.data   = answer_has_data;
      source_event.tag_ok = answer_tag[9:6] == {2'b00, slice_id} && answer_status != 2'd3;
      answer_event_take   = pending_load;
    end else if (answer_landed_valid) begin
      source_event.kind  = EV_ANSWER_LANDED;
      source_event.entry = answer_landed_entry;
      answer_landed_take = pending_load;
    end else if (landed_valid[WB]) begin
      source_event.kind  = landed_castout[WB] ? EV_CASTOUT_LANDED : EV_OWN_LANDED;
      source_event.entry = landed_entry[WB];
      landed_take[WB]    = pending_load;
    end else if (landed_valid[REQ]) begin
      source_event.kind  = EV_OWN_LANDED;
      source_event.entry = landed_entry[REQ];
      landed_take[REQ]   = pending_load;
    end else if (host_sent) begin
      source_event.kind  = host_sent_castout ? EV_SENT_CASTOUT : EV_SENT_RSP;
      source_event.entry = host_sent_entry;
      host_sent_take     = pending_load;
    end else if (device_sent) begin
      source_event.kind  = device_sent_castout ? EV_SENT_CASTOUT : EV_SENT_RSP;
      source_event.entry = device_sent_entry;
      device_sent_take   = pending_load;
    end else if (loss_ready && !loss_inflight) begin
      source_event.kind  = EV_LOSS;
      source_event.entry = loss_entry;
      source_event.side  = loss_side;
      loss_take          = pending_load;
    end else begin
      source_valid = 1'b0;
    end
  end

  // the pending register holds a source event while stage D events go first
  assign pending_load = !pending_valid || !d_event_valid;


  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (pending_load)
      pending_valid <= source_valid;
  end

  always_ff @(posedge clk) begin
    if (pending_load)
      pending <= source_event;
  end

  // ---------------------------------------------------------------------------------------------
  // Event engine: read the entry, work out its next step, write it back

  event_t             event_now, event_next;
  logic               event_valid, event_next_valid;
  logic [ENTRIES-1:0] event_onehot;
  record_t            record_read, record_old, record_new, record_last;
  logic               record_last_valid;
  logic [5:0]         record_last_entry;
  work_t              old_work, new_work;
  logic               old_live, old_waiting, old_side, old_silent;
  logic [2:0]         old_command;
  logic [1:0]         old_state;
  logic               set_recall, set_castout_send;
  logic               set_response, set_memory, set_memory_write, set_finish;
  logic               new_silent, castout_lost, castout_quiet, old_waiting_answer, waits_answer;
  logic               old_loss_pending;
  logic [1:0]         counted;
  logic               clear_merge, clear_loss, write_state;
  logic [1:0]         new_state;
  logic               lost_host_pulse, lost_device_pulse, unmatched_pulse;
  logic [1:0]         record_request, record_grant;
  logic [1:0][5:0]    record_request_entry;
  logic [5:0]         record_read_entry;

  // Stage A picks the event and reads its record, stage B waits for the registered RAM output,
  // and stage C works and writes the record back. The RAM output register keeps its slow
  // clock-to-output time off the engine's logic.
  event_t             event_middle;
  logic               event_middle_valid;
  logic [ENTRIES-1:0] event_middle_onehot;
  record_t            record_previous;
  logic               record_previous_valid;
  logic [5:0]         record_previous_entry;

  assign event_next_valid = d_event_valid || pending_valid;
  assign event_next       = d_event_valid ? d_event : pending;

  // The records are not reset, so a recall answer may act only on an entry that was live when
  // the answer entered the engine. An entry made live later writes its record after the answer.
  logic event_middle_live, event_live;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      event_middle_valid  <= 1'b0;
      event_middle_onehot <= '0;
      event_middle_live   <= 1'b0;
      event_valid         <= 1'b0;
      event_onehot        <= '0;
      event_live          <= 1'b0;
    end else begin
      event_middle_valid <= event_next_valid;
      for (int e = 0; e < ENTRIES; e++)
        event_middle_onehot[e] <= event_next_valid && event_next.entry == 6'(e);
      event_middle_live <= track_live[event_next.entry];
      event_valid  <= event_middle_valid;
      event_onehot <= event_middle_onehot;
      event_live   <= event_middle_live;
    end
  end

  always_ff @(posedge clk) begin
    event_middle <= event_next;
    event_now    <= event_middle;
  end

  // one entry's loss at a time, because its pending mark clears only when the engine has done it
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      loss_inflight <= 1'b0;
    else if (loss_take)
      loss_inflight <= 1'b1;
    else if (event_valid && event_now.kind == EV_LOSS)
      loss_inflight <= 1'b0;
  end

  // the outputs read castout tags and status in slots the engine leaves free
  always_comb begin
    record_grant = '0;
    if (!event_next_valid) begin
      if (record_request[0] && !(event_valid && event_now.entry == record_request_entry[0]))
        record_grant[0] = 1'b1;
      else if (record_request[1] && !(event_valid && event_now.entry == record_request_entry[1]))
        record_grant[1] = 1'b1;
    end
    record_read_entry = event_next_valid ? event_next.entry
                      : record_grant[0] ? record_request_entry[0] : record_request_entry[1];
  end

  ct_ram_sdp #(.WIDTH($bits(record_t)), .DEPTH_LOG2(6), .LANES(1), .OUTPUT_REG(1)) records (
    .clk      (clk),
    .wr_en    (event_valid),
    .wr_addr  (event_now.entry),
    .wr_lanes (1'b1),
    .wr_data  (record_new),
    .rd_en    (event_next_valid || record_grant != '0),
    .rd_addr  (record_read_entry),
    .rd_data  (record_read)
  );

  // records written in the last two cycles were read before the write, so take the written copy
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      record_last_valid     <= 1'b0;
      record_last_entry     <= '0;
      record_previous_valid <= 1'b0;
      record_previous_entry <= '0;
    end else begin
      record_last_valid     <= event_valid;
      record_last_entry     <= event_now.entry;
      record_previous_valid <= record_last_valid;
      record_previous_entry <= record_last_entry;
    end
  end

  always_ff @(posedge clk) begin
    record_last     <= record_new;
    record_previous <= record_last;
  end

  assign record_old  = record_last_valid && record_last_entry == event_now.entry ? record_last
                     : record_previous_valid && record_previous_entry == event_now.entry ? record_previous
                     : record_read;
  assign old_work    = record_old.work;
  assign old_side    = record_old.side;
  assign old_command = record_old.command;
  assign old_silent  = record_old.silent;
  assign old_live    = old_work.phase != PH_IDLE;
  assign old_waiting = old_work.phase == PH_IDLE;

  // A line counts as lost in the state that its decision gives, or in the state it was decided
  // in while its entry still waited for a recall answer or a castout when the link went down.
  always_comb begin
    old_state          = '0;
    old_waiting_answer = 1'b0;
    old_loss_pending   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      old_state          |= event_onehot[e] ? track[e].state : '0;
      old_waiting_answer |= event_onehot[e] && loss_waiting[event_now.side][e];
      old_loss_pending   |= event_onehot[e] && loss_pending[event_now.side][e];
    end
  end

  always_comb begin
    automatic step_t step;
    automatic work_t w = old_work;
    automatic logic  quiet = old_silent;
    counted             = '0;
    castout_lost        = record_old.castout_lost;
    castout_quiet       = record_old.castout_lost || down_now[!old_side];
    set_recall          = 1'b0;
    set_castout_send    = 1'b0;
    set_response        = 1'b0;
    set_memory          = 1'b0;
    set_memory_write    = 1'b0;
    clear_merge         = 1'b0;
    clear_loss          = 1'b0;
    write_state         = 1'b0;
    new_state           = old_state;
    lost_host_pulse     = 1'b0;
    lost_device_pulse   = 1'b0;
    unmatched_pulse     = 1'b0;
    answer_route_set       = 1'b0;
    answer_route_set_drop  = 1'b1;
    answer_route_set_event = 1'b0;
    answer_route_set_slot  = event_now.entry;
    step = '{w: w, memory: 1'b0, memory_write: 1'b0, respond: 1'b0};

    case (event_now.kind)
      EV_LIVE, EV_WAKE: begin
        w = '0;
        w.own_data  = event_now.kind == EV_LIVE ? event_now.data : old_work.own_data;
        w.own_write = event_now.write;
        w.need_data = event_now.read;
        w.status      = event_now.prot ? ST_PROT_ERROR : ST_DONE;
        w.input_state = event_now.state;
        quiet = 1'b0;
        if (event_now.quiet) begin
          w.own_write = 1'b0;
          w.need_data = 1'b0;
          quiet       = 1'b1;
          step = advance(w, quiet);
        end else if (event_now.recall) begin
          w.phase    = PH_RECALL;
          set_recall = 1'b1;
          step.w     = w;
        end else begin
          step = advance(w, quiet);
        end
      end

      EV_QUEUE: begin
        quiet      = 1'b0;
        w          = '0;
        w.phase    = PH_IDLE;
        w.own_data = event_now.data;
        step.w     = w;
      end

      // a clean castout lands when it merges
      EV_MERGE: begin
        if (event_now.data) begin
          w.castout = CO_DATA;
          step.w    = w;
        end else begin
          w.castout        = castout_quiet ? CO_CLOSED : CO_SEND;
          set_castout_send = !castout_quiet;
          step = w.phase == PH_GONE ? advance(w, quiet) : '{w: w, memory: 1'b0, memory_write: 1'b0, respond: 1'b0};
        end
      end

      EV_ANSWER: begin
        if (!(event_now.tag_ok && event_live && w.phase == PH_RECALL && old_side != event_now.side)) begin
          unmatched_pulse  = 1'b1;
          answer_route_set = event_now.data;
          step.w           = w;
        end else begin
          if (event_now.status != ANS_GONE)
            clear_merge = 1'b1;
          if (event_now.status == ANS_DATA && event_now.data) begin
            w.phase                = PH_ANSWER;
            answer_route_set       = 1'b1;
            answer_route_set_drop  = old_command == CMD_WR_FULL;
            answer_route_set_event = 1'b1;
            step.w                 = w;
          end else if (event_now.status == ANS_GONE && !castout_landed(w.castout)) begin
            w.phase = PH_GONE;
            step.w  = w;
          end else begin
            answer_route_set = event_now.data;
            step = advance(w, quiet);
          end
        end
      end

      // recalled dirty data goes to memory first, except for a full-line write
      EV_ANSWER_LANDED: begin
        if (old_command == CMD_WR_FULL || w.castout == CO_DATA || w.castout == CO_WRITE) begin
          step = advance(w, quiet);
        end else begin
          w.slot_valid    = 1'b1;
          w.phase         = PH_MEMORY;
          w.phase_write   = 1'b1;
          step            = '{w: w, memory: 1'b1, memory_write: 1'b1, respond: 1'b0};
        end
      end

      EV_CASTOUT_LANDED: begin
        if (old_command == CMD_WR_FULL) begin
          w.castout        = castout_quiet ? CO_CLOSED : CO_SEND;
          set_castout_send = !castout_quiet;
          step = w.phase == PH_GONE ? advance(w, quiet) : '{w: w, memory: 1'b0, memory_write: 1'b0, respond: 1'b0};
        end else begin
          w.slot_valid = 1'b1;
          w.castout    = CO_WRITE;
          step         = '{w: w, memory: 1'b1, memory_write: 1'b1, respond: 1'b0};
        end
      end

      EV_OWN_LANDED: begin
        w.own_data = 1'b0;
        step = w.phase == PH_OWN ? advance(w, quiet) : '{w: w, memory: 1'b0, memory_write: 1'b0, respond: 1'b0};
      end

      EV_READ_LANDED: begin
        w.slot_valid = 1'b1;
        step = w.phase == PH_MEMORY ? advance(w, quiet) : '{w: w, memory: 1'b0, memory_write: 1'b0, respond: 1'b0};
      end

      EV_ACK: begin
        if (w.castout == CO_WRITE) begin
          w.castout        = castout_quiet ? CO_CLOSED : CO_SEND;
          set_castout_send = !castout_quiet;
          step = w.phase == PH_GONE ? advance(w, quiet) : '{w: w, memory: 1'b0, memory_write: 1'b0, respond: 1'b0};
        end else begin
          w.own_write   = 1'b0;
          w.phase_write = 1'b0;
          step = advance(w, quiet);
        end
      end

      EV_SENT_RSP: begin
        w.phase = PH_DONE;
        step.w  = w;
      end

      EV_SENT_CASTOUT: begin
        w.castout = CO_CLOSED;
        step.w    = w;
      end

      // Link loss of one side, one entry at a time. A merged castout counts as landed here, so
      // only an entry with no castout merged still waits on the lost side. An entry that
      // finished or was taken again since its loss was picked is left alone.
      EV_LOSS: if (old_loss_pending) begin
        clear_loss  = 1'b1;
        write_state = old_live;
        new_state   = visible(2'(1 << event_now.side), old_state);
        step.w      = w;
        counted     = old_waiting_answer ? w.input_state : old_state;
        if (old_live) begin
          if (event_now.side == SIDE_HOST)
            lost_host_pulse = counted == STATE_HE;
          else
            lost_device_pulse = counted == STATE_DO;
        end
        if (old_live && old_side != event_now.side) begin
          castout_lost       = w.castout != CO_NONE;
          if (w.castout == CO_SEND)
            w.castout = CO_CLOSED;
          if (w.phase == PH_RECALL || w.phase == PH_GONE) begin
            clear_merge  = 1'b1;
            if (w.castout == CO_NONE) begin
              w.status    = ST_LINK_ERROR;
              w.need_data = 1'b0;
              w.own_write = 1'b0;
              new_state   = STATE_I;
            end
            step = advance(w, quiet);
          end else begin
            step.w = w;
          end
        end else if (old_live) begin
          quiet          = 1'b1;
          if (w.phase == PH_RESPOND)
            step = advance(w, quiet);
          else
            step.w = w;
        end else if (old_waiting && old_side == event_now.side) begin
          quiet  = 1'b1;
          step.w = w;
        end
      end

      default:
        step.w = w;
    endcase

    new_work         = step.w;
    new_silent       = quiet;

    record_new              = record_old;
    record_new.work         = new_work;
    record_new.silent       = quiet;
    record_new.castout_lost = castout_lost;
    if (event_now.kind == EV_LIVE || event_now.kind == EV_QUEUE || event_now.kind == EV_WAKE)
      record_new.castout_lost = 1'b0;
    if (event_now.kind == EV_LIVE || event_now.kind == EV_QUEUE) begin
      record_new.castout_tag = '0;
      record_new.side        = event_now.side;
      record_new.command     = event_now.command;
    end
    if (event_now.kind == EV_MERGE)
      record_new.castout_tag = event_now.tag;
    set_memory       = step.memory;
    set_memory_write = step.memory_write;
    set_response     = step.respond;

    // a merged castout counts as landed here, also before its memory write is acknowledged
    waits_answer = (new_work.phase == PH_RECALL || new_work.phase == PH_GONE) && new_work.castout == CO_NONE;

    // finish once, when the last step ends
    set_finish = new_work.phase == PH_DONE && (new_work.castout == CO_NONE || new_work.castout == CO_CLOSED)
              && (event_now.kind == EV_LIVE || event_now.kind == EV_WAKE
                  || !(old_work.phase == PH_DONE && (old_work.castout == CO_NONE || old_work.castout == CO_CLOSED)));
  end

  // ---------------------------------------------------------------------------------------------
  // Tracker fields that stage D writes

  // A new state, a new list head and an opened merge are written one cycle after stage D, to
  // keep them off the decision path. Nothing reads the state or the head of a line in the next
  // cycle: the line's next finish is at least nine cycles away. Stage D sees the opened merge
  // through merge_late.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state_late        <= '0;
      merge_late_recall <= 1'b0;
      head_late_valid   <= 1'b0;
    end else begin
      state_late        <= act_live ? alloc_onehot : act_wake ? wake_onehot : '0;
      merge_late_recall <= verdict.recall && (act_live || act_wake) && !(act_wake ? wake_quiet : cmd_quiet);
      head_late_valid   <= act_wake && !wake_tail;
    end
  end

  always_ff @(posedge clk)
    state_late_value <= (act_wake ? wake_quiet : cmd_quiet) ? line_state : verdict.state;

  // The waiter list links are kept in distributed RAM. The link of a woken entry is read in the
  // cycle after stage D through the entry index registered for the engine.
  logic [5:0] next_link [ENTRIES];

  assign tail_index = index_of(m_tail);

  always_ff @(posedge clk)
    if (act_queue && !list_empty)
      next_link[tail_index] <= alloc_index;

  assign head_late_entry = next_link[d_event.entry];

  // the verdict drives one flop here rather than one per entry
  assign merge_late = state_late & {ENTRIES{merge_late_recall}};


  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      automatic track_t n = track[e];
      if (hold_valid[3] && hold_entry[3] == 6'(e))
        n.held = 1'b0;
      if (event_onehot[e] && write_state)
        n.state = new_state;
      if (state_late[e])
        n.state = state_late_value;
      if (head_late_valid && head_late_entry == 6'(e))
        n.head = 1'b1;
      // a new live entry takes over the state of a held match, which stops matching
      if (act_live && m_held[e])
        n.held = 1'b0;
      if (d_cmd && alloc_onehot[e]) begin
        n.live    = act_live;
        n.waiting = act_queue;
        n.held    = 1'b0;
        n.wb      = d_op.wb;
        n.head    = act_queue && list_empty;
        n.tail    = act_queue;
        n.index   = d_op.line[18:2];
        n.side    = d_op.side;
        n.command = d_op.command;
      end
      if (act_queue && m_tail[e])
        n.tail = 1'b0;
      // A held entry supplies the state that its retirement wrote, so a line that finishes
      // while its side is down is not counted lost again by the next decision.
      if (d_valid && d_op.fin && a_onehot[e]) begin
        n.live = 1'b0;
        n.held = act_retire;
        if (act_retire)
          n.state = visible(down_now, fin_state);
      end
      if (act_wake && wake_onehot[e]) begin
        n.waiting = 1'b0;
        n.live    = 1'b1;
        n.head    = 1'b0;
        n.tail    = 1'b0;
      end
      track_next[e] = n;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Entry flags and work records

  // Only the loss marks are reset, because the loss scan reads every entry. The other flags are
  // cleared when their entry is allocated and read only while it is busy.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      loss_pending <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (event_onehot[e] && clear_loss)
          loss_pending[event_now.side][e] <= 1'b0;
        if ((d_cmd && alloc_onehot[e]) || (d_valid && d_op.fin && a_onehot[e])) begin
          loss_pending[0][e] <= 1'b0;
          loss_pending[1][e] <= 1'b0;
        end
        for (int side = 0; side < 2; side++)
          if (loss[side] && (track[e].live || track[e].waiting) && !(d_valid && d_op.fin && a_onehot[e]))
            loss_pending[side][e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      // event engine
      if (event_onehot[e]) begin
        if (new_silent)
          silent[e] <= 1'b1;
        if (clear_merge)
          merge_open[e] <= 1'b0;
        // The engine can still be on the entry's decision when a castout has merged in stage D,
        // so a merge that it has not seen yet keeps the wait cleared.
        answer_wait[e] <= waits_answer && !merged[e];
      end

      // stage D
      if (merge_late[e])
        merge_open[e] <= 1'b1;
      if ((d_cmd && alloc_onehot[e]) || (act_wake && wake_onehot[e]))
        answer_wait[e] <= 1'b0;
      if (merge_late[e])
        answer_wait[e] <= 1'b1;
      if (answer_accept && answer_accept_entry == 6'(e))
        answer_wait[e] <= 1'b0;
      if ((d_cmd && alloc_onehot[e]) || (act_wake && wake_onehot[e]))
        merged[e] <= 1'b0;
      if (d_cmd && alloc_onehot[e]) begin
        merge_open[e] <= 1'b0;
        silent[e]     <= 1'b0;
      end
      if (act_merge && m_live[e]) begin
        merge_open[e]  <= 1'b0;
        answer_wait[e] <= 1'b0;
        merged[e]      <= 1'b1;
      end

      // Snapshot the wait at the loss. A merge in the loss cycle already reads the side as
      // down, so it comes after the loss and leaves the entry waiting.
      for (int side = 0; side < 2; side++)
        if (loss[side] && (track[e].live || track[e].waiting) && !(d_valid && d_op.fin && a_onehot[e]))
          loss_waiting[side][e] <= answer_wait[e] || merge_late[e];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Work queues

  // The engine queues each message for an output in the order it sets them, and queues nothing
  // toward a side that is down. A loss flushes the queue toward the lost side, and the loss work
  // of each entry then settles what the flushed messages would have done. An entry has at most a
  // recall or a response and a castout answer queued toward one side, so 128 places never fill.
  logic [1:0]      send_push, send_empty, send_full, output_full, send_issue;
  logic [1:0][1:0] send_push_kind, send_kind;
  logic [1:0][5:0] send_entry;

  // register the engine's work a cycle before it enters the queues, to keep the queue writes
  // off the engine's path
  logic       work_valid, work_response, work_recall, work_castout, work_memory, work_memory_write;
  logic       work_finish, work_side;
  logic [5:0] work_entry;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      work_valid <= 1'b0;
    else
      work_valid <= event_valid;
  end

  always_ff @(posedge clk) begin
    work_response     <= set_response;
    work_recall       <= set_recall;
    work_castout      <= set_castout_send;
    work_memory       <= set_memory;
    work_memory_write <= set_memory_write;
    work_finish       <= set_finish;
    work_side         <= record_new.side;
    work_entry        <= event_now.entry;
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      send_push[side]      = 1'b0;
      send_push_kind[side] = KIND_RSP;
      if (work_valid && !down_now[side]) begin
        if (work_response && work_side == 1'(side)) begin
          send_push[side] = 1'b1;
        end else if ((work_recall || work_castout) && work_side != 1'(side)) begin
          send_push[side]      = 1'b1;
          send_push_kind[side] = work_recall ? KIND_RECALL : KIND_CASTOUT;
        end
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_send
    /* verilator lint_off PINCONNECTEMPTY */
    ct_slice_queue #(.WIDTH(8), .DEPTH_LOG2(7)) messages (
      .clk         (clk),
      .reset       (reset),
      .kill        (1'b0),
      .flush       (loss[side]),
      .push        (send_push[side]),
      .push_data   ({work_entry, send_push_kind[side]}),
      .pop         (send_issue[side]),
      .empty       (send_empty[side]),
      .full        (send_full[side]),
      .head_data   ({send_entry[side], send_kind[side]}),
      .head_killed ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign send_issue[side] = !send_empty[side] && !output_full[side] && !loss[side];

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk)
      if (!reset && send_push[side] && send_full[side])
        $fatal(1, "ct_slice: message queue %0d overflowed", side);
    /* verilator lint_on SYNCASYNCNET */
`endif
  end

  // Memory and finish work is queued the same way. Neither is ever cleared, and an entry has at
  // most one of each queued.
  logic       memory_empty, memory_full, memory_pop;
  logic [5:0] memory_head_entry;
  logic       memory_head_write;
  logic       finish_empty, finish_full, finish_pop;
  logic [5:0] finish_head_entry;

  /* verilator lint_off PINCONNECTEMPTY */
  ct_slice_queue #(.WIDTH(7), .DEPTH_LOG2(6)) memory_jobs (
    .clk         (clk),
    .reset       (reset),
    .kill        (1'b0),
    .flush       (1'b0),
    .push        (work_valid && work_memory),
    .push_data   ({work_entry, work_memory_write}),
    .pop         (memory_pop),
    .empty       (memory_empty),
    .full        (memory_full),
    .head_data   ({memory_head_entry, memory_head_write}),
    .head_killed ()
  );

  ct_slice_queue #(.WIDTH(6), .DEPTH_LOG2(6)) finish_jobs (
    .clk         (clk),
    .reset       (reset),
    .kill        (1'b0),
    .flush       (1'b0),
    .push        (work_valid && work_finish),
    .push_data   (work_entry),
    .pop         (finish_pop),
    .empty       (finish_empty),
    .full        (finish_full),
    .head_data   (finish_head_entry),
    .head_killed ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!reset && work_valid && work_memory && memory_full)
      $fatal(1, "ct_slice: memory job queue overflowed");
    if (!reset && work_valid && work_finish && finish_full)
      $fatal(1, "ct_slice: finish queue overflowed");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // free entry for stage D, chosen a cycle ahead
  logic [ENTRIES-1:0] free_now;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      free_now[e] = !track[e].live && !track[e].waiting && !track[e].held;
  end

  // keep an unused pick, which stays free; otherwise take the next free entry
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      alloc_onehot <= '0;
    else if (d_cmd || alloc_onehot == '0)
      alloc_onehot <= first_of(free_now & ~alloc_onehot);
  end

  assign alloc_index = index_of(alloc_onehot);

  // ---------------------------------------------------------------------------------------------
  // Command context: line and tag by entry

  logic        context_write;
  logic [5:0]  context_write_entry;
  logic [28:0] context_write_data;
  logic [4:0]  context_request, context_grant;
  logic [4:0][5:0] context_request_entry;
  logic [5:0]  context_read_entry;
  logic [28:0] context_read_data;
  logic [18:0] context_upper, context_line;
  logic [9:0]  context_tag;

  // write one cycle after stage D
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      context_write <= 1'b0;
    else
      context_write <= d_alloc;
  end

  always_ff @(posedge clk) begin
    context_write_entry <= alloc_index;
    context_write_data  <= {d_op.line, d_op.tag};
  end

  ct_ram_sdp #(.WIDTH(29), .DEPTH_LOG2(6), .LANES(1), .OUTPUT_REG(0)) context_store (
    .clk      (clk),
    .wr_en    (context_write),
    .wr_addr  (context_write_entry),
    .wr_lanes (1'b1),
    .wr_data  (context_write_data),
    .rd_en    (|context_request),
    .rd_addr  (context_read_entry),
    .rd_data  (context_read_data)
  );

  assign {context_line, context_tag} = context_read_data;

  // Keep address bits 37 to 19 of the host message that each entry answers: its own command, or
  // the host castout merged into a device entry. A host answer then carries its message's
  // address whatever the window base is by the time it leaves.
  logic        upper_write;
  logic [5:0]  upper_write_entry;
  logic [18:0] upper_write_data;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      upper_write <= 1'b0;
    else
      upper_write <= d_alloc || (act_merge && d_op.side == SIDE_HOST);
  end

  always_ff @(posedge clk) begin
    upper_write_entry <= act_merge ? merge_index : alloc_index;
    upper_write_data  <= d_op.upper;
  end

  ct_ram_sdp #(.WIDTH(19), .DEPTH_LOG2(6), .LANES(1), .OUTPUT_REG(0)) upper_store (
    .clk      (clk),
    .wr_en    (upper_write),
    .wr_addr  (upper_write_entry),
    .wr_lanes (1'b1),
    .wr_data  (upper_write_data),
    .rd_en    (|context_request),
    .rd_addr  (context_read_entry),
    .rd_data  (context_upper)
  );

  // one reader a cycle: decision report, finish, memory, host, device
  always_comb begin
    context_grant      = context_request & ~(context_request - 1'b1);
    context_read_entry = '0;
    for (int client = 0; client < 5; client++)
      if (context_grant[client])
        context_read_entry = context_request_entry[client];
  end

  // ---------------------------------------------------------------------------------------------
  // Finish: fetch the line of a finished entry for stage Q

  typedef enum logic [2:0] {FIN_IDLE, FIN_CHECK, FIN_READ, FIN_DATA, FIN_READY} finish_phase_t;
  finish_phase_t finish_phase;

  assign finish_pop                 = finish_phase == FIN_IDLE && !finish_empty;
  assign context_request[1]         = finish_phase == FIN_READ;
  assign context_request_entry[1]   = fin_entry;
  assign fin_ready                  = finish_phase == FIN_READY;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      finish_phase <= FIN_IDLE;
      fin_entry    <= '0;
    end else
      case (finish_phase)
        FIN_IDLE:
          if (finish_pop) begin
            finish_phase <= FIN_CHECK;
            fin_entry    <= finish_head_entry;
          end

        // an entry whose link-loss work is still to run waits for it
        FIN_CHECK:
          if (!loss_pending[SIDE_HOST][fin_entry] && !loss_pending[SIDE_DEVICE][fin_entry])
            finish_phase <= FIN_READ;
        FIN_READ:
          if (context_grant[1])
            finish_phase <= FIN_DATA;
        FIN_DATA:
          finish_phase <= FIN_READY;
        default:
          finish_phase <= FIN_IDLE;
      endcase
  end

  always_ff @(posedge clk) begin
    if (finish_phase == FIN_DATA)
      fin_line <= context_line;
  end

  // ---------------------------------------------------------------------------------------------
  // Memory commands

  typedef enum logic [1:0] {MEM_IDLE, MEM_READ, MEM_DATA, MEM_ISSUE} memory_phase_t;
  memory_phase_t memory_phase;
  logic [5:0]    memory_entry;
  logic          memory_is_write;
  logic          write_job_full, write_job_empty, write_job_pop;
  logic [5:0]    write_job_slot;

  assign memory_pop               = memory_phase == MEM_IDLE && !write_job_full && !memory_empty;
  assign context_request[2]       = memory_phase == MEM_READ;
  assign context_request_entry[2] = memory_entry;
  assign mem_req_valid            = memory_phase == MEM_ISSUE;
  assign mem_req_write            = memory_is_write;
  assign mem_req_tag              = memory_entry;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      memory_phase <= MEM_IDLE;
      memory_entry <= '0;
      memory_is_write <= 1'b0;
    end else
      case (memory_phase)
        MEM_IDLE:
          if (memory_pop) begin
            memory_phase    <= MEM_READ;
            memory_entry    <= memory_head_entry;
            memory_is_write <= memory_head_write;
          end
        MEM_READ:
          if (context_grant[2])
            memory_phase <= MEM_DATA;
        MEM_DATA:
          memory_phase <= MEM_ISSUE;
        default:
          if (mem_req_ready)
            memory_phase <= MEM_IDLE;
      endcase
  end

  always_ff @(posedge clk) begin
    if (memory_phase == MEM_DATA)
      mem_req_line <= context_line;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  ct_slice_queue #(.WIDTH(6), .DEPTH_LOG2(2)) write_jobs (
    .clk         (clk),
    .reset       (reset),
    .kill        (1'b0),
    .flush       (1'b0),
    .push        (mem_req_valid && mem_req_ready && memory_is_write),
    .push_data   (memory_entry),
    .pop         (write_job_pop),
    .empty       (write_job_empty),
    .full        (write_job_full),
    .head_data   (write_job_slot),
    .head_killed ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------------------------
  // Line buffer

  logic         buffer_write;
  logic [8:0]   buffer_write_address;
  logic [127:0] buffer_write_data;
  logic         buffer_read;
  logic [8:0]   buffer_read_address;
  logic [127:0] buffer_read_data;
  logic [2:0]   read_beat;

  ct_ram_sdp #(.WIDTH(128), .DEPTH_LOG2(9), .LANES(16), .OUTPUT_REG(0)) line_buffer (
    .clk      (clk),
    .wr_en    (buffer_write),
    .wr_addr  (buffer_write_address),
    .wr_lanes ('1),
    .wr_data  (buffer_write_data),
    .rd_en    (buffer_read),
    .rd_addr  (buffer_read_address),
    .rd_data  (buffer_read_data)
  );

  // one write a cycle: memory read data first, then answers, castouts and commands
  logic answer_wants, wb_wants, req_wants, memory_beat;

  assign mem_rd_ready = !read_full;
  assign answer_wants = rsp_valid && answer_message && answer_route_valid && !answer_route_drop;
  assign wb_wants     = in_valid[WB] && in_message[WB] && route_valid[WB] && !route_drop[WB];
  assign req_wants    = in_valid[REQ] && in_message[REQ] && route_valid[REQ] && !route_drop[REQ];

  assign memory_beat         = mem_rd_valid && mem_rd_ready;
  assign answer_write_grant  = !memory_beat && answer_wants;
  assign in_write_grant[WB]  = !memory_beat && !answer_wants && wb_wants;
  assign in_write_grant[REQ] = !memory_beat && !answer_wants && !wb_wants && req_wants;

  always_comb begin
    buffer_write         = 1'b1;
    buffer_write_address = {mem_rd_tag, read_beat};
    buffer_write_data    = mem_rd_data;
    if (memory_beat) begin
      buffer_write_address = {mem_rd_tag, read_beat};
      buffer_write_data    = mem_rd_data;
    end else if (answer_wants) begin
      buffer_write_address = {answer_route_slot, answer_beat};
      buffer_write_data    = rsp_data;
    end else if (wb_wants) begin
      buffer_write_address = {route_slot[WB], route_beat[WB]};
      buffer_write_data    = wb_data;
    end else if (req_wants) begin
      buffer_write_address = {route_slot[REQ], route_beat[REQ]};
      buffer_write_data    = req_data;
    end else begin
      buffer_write = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      read_beat <= '0;
    else if (memory_beat)
      read_beat <= mem_rd_last ? 3'd0 : read_beat + 1'b1;
  end

  assign read_landed = memory_beat && mem_rd_last;

  // Bursts out: host, device, memory write. The read output holds a beat until its client takes
  // it, and a burst ends when its last beat is taken, so no client needs a beat register.
  logic [2:0]      burst_request, beat_valid, beat_take;
  logic [2:0][5:0] burst_slot;
  logic            burst_active;
  logic [1:0]      burst_client, burst_last_client;
  logic [3:0]      burst_issued;
  logic            beat_held, beat_last;

  assign burst_request[2] = !write_job_empty;
  assign burst_slot[2]    = write_job_slot;
  assign write_job_pop    = beat_take[2] && beat_last;

  assign buffer_read         = burst_active && !burst_issued[3] && (!beat_held || beat_take != '0);
  assign buffer_read_address = {burst_slot[burst_client], burst_issued[2:0]};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      burst_active      <= 1'b0;
      burst_client      <= '0;
      burst_last_client <= 2'd2;
      burst_issued      <= '0;
      beat_held         <= 1'b0;
      beat_last         <= 1'b0;
    end else begin
      if (buffer_read) begin
        beat_held <= 1'b1;
        beat_last <= burst_issued == 4'd7;
      end else if (beat_take != '0) begin
        beat_held <= 1'b0;
      end
      if (!burst_active) begin
        for (int step = 3; step >= 1; step--) begin
          automatic logic [1:0] client = 2'((32'(burst_last_client) + step) % 3);
          if (burst_request[client]) begin
            burst_active <= 1'b1;
            burst_client <= client;
          end
        end
        burst_issued <= '0;
      end else begin
        if (buffer_read)
          burst_issued <= burst_issued + 1'b1;
        if (beat_take != '0 && beat_last) begin
          burst_active      <= 1'b0;
          burst_last_client <= burst_client;
        end
      end
    end
  end

  always_comb
    for (int client = 0; client < 3; client++)
      beat_valid[client] = beat_held && burst_client == 2'(client);

  // memory write data straight from the read output
  assign mem_wr_valid = beat_valid[2];
  assign mem_wr_data  = buffer_read_data;
  assign mem_wr_last  = beat_last;
  assign beat_take[2] = mem_wr_valid && mem_wr_ready;

  // ---------------------------------------------------------------------------------------------
  // Outputs to host and device

  logic [1:0]  error_valid, error_ready;
  logic        error_from_req, error_from_wb, error_from_answer, error_side, error_taken;
  logic [1:0]  error_status;
  logic [9:0]  error_tag;
  logic [37:0] error_address;

  // Answer input errors one at a time, for either side. They are rare, so one set of fields
  // serves both outputs.
  always_comb begin
    error_from_req    = head_valid[REQ] && head_answer[REQ] && !down_now[head_side[REQ]];
    error_from_wb     = !error_from_req && head_valid[WB] && head_answer[WB] && !down_now[head_side[WB]];
    error_from_answer = !error_from_req && !error_from_wb && answer_error;
    if (error_from_req) begin
      error_side    = head_side[REQ];
      error_status  = head_status[REQ];
      error_tag     = head_tag[REQ];
      error_address = head_address[REQ];
    end else if (error_from_wb) begin
      error_side    = head_side[WB];
      error_status  = head_status[WB];
      error_tag     = head_tag[WB];
      error_address = head_address[WB];
    end else begin
      error_side    = answer_side;
      error_status  = ST_PROT_ERROR;
      error_tag     = answer_tag;
      error_address = answer_address;
    end
    error_valid[SIDE_HOST]   = (error_from_req || error_from_wb || error_from_answer) && error_side == SIDE_HOST;
    error_valid[SIDE_DEVICE] = (error_from_req || error_from_wb || error_from_answer) && error_side == SIDE_DEVICE;
  end

  assign error_taken        = error_ready != 2'b00;
  assign head_answered[REQ] = error_taken && error_from_req;
  assign head_answered[WB]  = error_taken && error_from_wb;
  assign answer_errored     = error_taken && error_from_answer;

  ct_slice_output #(.SIDE(SIDE_HOST)) host_output (
    .clk                 (clk),
    .slice_id            (slice_id),
    .reset               (reset),
    .host_window_base    (host_window_base),
    .down                (down_now[SIDE_HOST]),
    .kill                (loss[SIDE_HOST]),
    .issue               (send_issue[SIDE_HOST]),
    .issue_entry         (send_entry[SIDE_HOST]),
    .issue_kind          (send_kind[SIDE_HOST]),
    .issue_full          (output_full[SIDE_HOST]),
    .answer_valid        (error_valid[SIDE_HOST]),
    .answer_ready        (error_ready[SIDE_HOST]),
    .answer_status       (error_status),
    .answer_tag          (error_tag),
    .answer_address      (error_address),
    .context_request     (context_request[3]),
    .context_entry       (context_request_entry[3]),
    .context_grant       (context_grant[3]),
    .context_upper       (context_upper),
    .context_line        (context_line),
    .context_tag         (context_tag),
    .record_request      (record_request[0]),
    .record_entry        (record_request_entry[0]),
    .record_grant        (record_grant[0]),
    .record_castout_tag  (record_read.castout_tag),
    .record_status       (record_read.work.status),
    .record_data         (record_read.work.need_data),
    .burst_request       (burst_request[0]),
    .burst_slot          (burst_slot[0]),
    .burst_grant         (burst_active && burst_client == 2'd0),
    .beat_valid          (beat_valid[0]),
    .beat_data           (buffer_read_data),
    .beat_last           (beat_last),
    .beat_take           (beat_take[0]),
    .sent                (host_sent),
    .sent_ready          (host_sent_take),
    .sent_entry          (host_sent_entry),
    .sent_castout        (host_sent_castout),
    .sent_error          (host_sent_error),
    .out_valid           (host_out_valid),
    .out_ready           (host_out_ready),
    .out_data            (host_out_data),
    .out_last            (host_out_last)
  );

  ct_slice_output #(.SIDE(SIDE_DEVICE)) device_output (
    .clk                 (clk),
    .slice_id            (slice_id),
    .reset               (reset),
    .host_window_base    (host_window_base),
    .down                (down_now[SIDE_DEVICE]),
    .kill                (loss[SIDE_DEVICE]),
    .issue               (send_issue[SIDE_DEVICE]),
    .issue_entry         (send_entry[SIDE_DEVICE]),
    .issue_kind          (send_kind[SIDE_DEVICE]),
    .issue_full          (output_full[SIDE_DEVICE]),
    .answer_valid        (error_valid[SIDE_DEVICE]),
    .answer_ready        (error_ready[SIDE_DEVICE]),
    .answer_status       (error_status),
    .answer_tag          (error_tag),
    .answer_address      (error_address),
    .context_request     (context_request[4]),
    .context_entry       (context_request_entry[4]),
    .context_grant       (context_grant[4]),
    .context_upper       (context_upper),
    .context_line        (context_line),
    .context_tag         (context_tag),
    .record_request      (record_request[1]),
    .record_entry        (record_request_entry[1]),
    .record_grant        (record_grant[1]),
    .record_castout_tag  (record_read.castout_tag),
    .record_status       (record_read.work.status),
    .record_data         (record_read.work.need_data),
    .burst_request       (burst_request[1]),
    .burst_slot          (burst_slot[1]),
    .burst_grant         (burst_active && burst_client == 2'd1),
    .beat_valid          (beat_valid[1]),
    .beat_data           (buffer_read_data),
    .beat_last           (beat_last),
    .beat_take           (beat_take[1]),
    .sent                (device_sent),
    .sent_ready          (device_sent_take),
    .sent_entry          (device_sent_entry),
    .sent_castout        (device_sent_castout),
    .sent_error          (device_sent_error),
    .out_valid           (dev_out_valid),
    .out_ready           (dev_out_ready),
    .out_data            (dev_out_data),
    .out_last            (dev_out_last)
  );

  // ---------------------------------------------------------------------------------------------
  // Ownership SRAM

  logic       owner_write;
  logic [1:0] retire_write_state;

  // A new live entry claims its SRAM word by writing I, so the sweep never meets a stale owner
  // state of a line that an entry tracks. Stage D retires or allocates, never both in a cycle.
  assign owner_write        = act_retire || act_live;
  assign retire_write_state = visible(down_now, fin_state);

  ct_slice_ownership ownership (
    .clk          (clk),
    .reset        (reset),
    .loss         (loss),
    .read_en      (q_take_wb || q_take_req),
    .read_address (q_op.line[14:2]),
    .flight_en    ({c_valid && !c_op.fin, r_valid && !r_op.fin}),
    .flight_address ({c_op.line[14:2], r_op.line[14:2]}),
    .read_block   (c_op.line[18:15]),
    .read_state   (sram_state),
    .stage_d_valid (d_valid),
    .write_en     (owner_write),
    .write_index  (d_op.line[18:2]),
    .write_state  (d_op.fin ? retire_write_state : STATE_I),
    .clearing     (clearing),
    .sweeping     (sweeping),
    .lost_host    (sweep_lost_host),
    .lost_device  (sweep_lost_device)
  );

  // ---------------------------------------------------------------------------------------------
  // Decisions and retirements, reported two cycles after stage D

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [5:0]  entry;
    logic [18:0] line;
    logic        side;
    logic [4:0]  opcode;
    logic [9:0]  tag;
    logic [1:0]  state;
    logic        retire;
    logic [1:0]  retire_state;
  } report_t;

  report_t report_now, report_first, report_second;
  logic    report_wake, report_second_wake;

  always_comb begin
    report_now              = '0;
    report_now.valid        = act_live || act_queue || act_merge || act_wake;
    report_now.kind         = act_wake ? DECIDE_WAKE : act_merge ? DECIDE_MERGED : act_queue ? DECIDE_QUEUED : DECIDE_LIVE;
    report_now.entry        = act_wake ? index_of(wake_onehot) : act_merge ? merge_index : alloc_index;
    report_now.line         = d_op.line;
    report_now.side         = decide_side_now;
    report_now.opcode       = act_wake ? opcode_of(wake_command) : d_op.opcode;
    report_now.tag          = d_op.tag;
    report_now.state        = report_state;
    report_now.retire       = act_retire;
    report_now.retire_state = retire_write_state;
  end

  // a wake reads the woken entry's tag from the context store
  assign context_request[0]       = report_wake;
  assign context_request_entry[0] = report_first.entry;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      report_first       <= '0;
      report_second      <= '0;
      report_wake        <= 1'b0;
      report_second_wake <= 1'b0;
    end else begin
      report_first       <= report_now;
      report_wake        <= act_wake;
      report_second      <= report_first;
      report_second_wake <= report_wake;
    end
  end

  assign decide_valid  = report_second.valid;
  assign decide_kind   = report_second.kind;
  assign decide_entry  = report_second.entry;
  assign decide_line   = report_second.line;
  assign decide_side   = report_second.side;
  assign decide_opcode = report_second.opcode;
  assign decide_tag    = report_second_wake ? context_tag : report_second.tag;
  assign decide_state  = report_second.state;
  assign retire_valid  = report_second.retire;
  assign retire_line   = report_second.line;
  assign retire_state  = report_second.retire_state;

`ifndef SYNTHESIS
  // the trace keeps one slice event a cycle and would lose the retirement
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (!reset && decide_valid && retire_valid)
      $fatal(1, "ct_slice: a decision and a retirement are reported in one cycle");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // ---------------------------------------------------------------------------------------------
  // Counts

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      occupancy <= '0;
    else
      occupancy <= occupancy + 7'(d_alloc) - 7'(d_valid && d_op.fin);
  end

  ct_slice_counter #(.EVENTS(3), .AMOUNT_WIDTH(1), .WIDTH(4)) prot_errors (
    .clk    (clk),
    .reset  (reset),
    .events ({host_sent_error[2], device_sent_error[2], unmatched_pulse}),
    .amount (1'b0),
    .pulse  (count_prot_error)
  );

  ct_slice_counter #(.EVENTS(2), .AMOUNT_WIDTH(1), .WIDTH(4)) address_errors (
    .clk    (clk),
    .reset  (reset),
    .events ({host_sent_error[0], device_sent_error[0]}),
    .amount (1'b0),
    .pulse  (count_addr_error)
  );

  ct_slice_counter #(.EVENTS(2), .AMOUNT_WIDTH(1), .WIDTH(4)) link_errors (
    .clk    (clk),
    .reset  (reset),
    .events ({host_sent_error[1], device_sent_error[1]}),
    .amount (1'b0),
    .pulse  (count_link_error)
  );

  // Lines are counted lost where their state is converted: in entries (engine), in entries that
  // finish before the engine reaches them, in decisions that read the SRAM or a held entry, and in
  // the sweep.
  logic       finish_lost_host, finish_lost_device, read_lost_host, read_lost_device;
  logic       loss_now;
  logic [1:0] read_state_raw;

  assign read_state_raw = held_hit ? held_state : sram_state;

  always_comb begin
    // The engine counts the entry instead when it does its loss in this very cycle. An entry that
    // finishes in the cycle of the loss gets no loss work, so it is counted here.
    loss_now           = event_valid && event_now.kind == EV_LOSS && event_now.entry == d_op.entry;
    finish_lost_host   = (loss_pending[SIDE_HOST][d_op.entry] || loss[SIDE_HOST])
                      && !(loss_now && event_now.side == SIDE_HOST)
                      && d_valid && d_op.fin && fin_state == STATE_HE;
    finish_lost_device = (loss_pending[SIDE_DEVICE][d_op.entry] || loss[SIDE_DEVICE])
                      && !(loss_now && event_now.side == SIDE_DEVICE)
                      && d_valid && d_op.fin && fin_state == STATE_DO;
    read_lost_host     = act_live && down_now[SIDE_HOST] && read_state_raw == STATE_HE;
    read_lost_device   = act_live && down_now[SIDE_DEVICE] && read_state_raw == STATE_DO;
  end

  ct_slice_counter #(.EVENTS(3), .AMOUNT_WIDTH(5), .WIDTH(18)) lost_host_lines (
    .clk    (clk),
    .reset  (reset),
    .events ({lost_host_pulse, finish_lost_host, read_lost_host}),
    .amount (sweep_lost_host),
    .pulse  (count_lost_host_line)
  );

  ct_slice_counter #(.EVENTS(3), .AMOUNT_WIDTH(5), .WIDTH(18)) lost_device_lines (
    .clk    (clk),
    .reset  (reset),
    .events ({lost_device_pulse, finish_lost_device, read_lost_device}),
    .amount (sweep_lost_device),
    .pulse  (count_lost_device_line)
  );

endmodule
