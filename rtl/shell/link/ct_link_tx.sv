// Link transmit framing, replay and credits

module ct_link_tx
  import ct_pkg::*;
  import ct_link_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  // link state: 0 training, 1 INIT, 2 up
  input  logic [1:0]     send_mode,
  input  logic           silent,
  input  logic           init_acknowledge,
  output logic           init_sent,

  // messages from the core, after the dual-clock buffer
  input  logic           source_valid,
  output logic           source_ready,
  input  logic [128:0]   source_data,

  // our receiver
  input  logic [7:0]     ack_out,
  input  logic           nak_out,
  input  logic [5:0]     returned [3],

  // the partner's receiver
  input  logic [7:0]     partner_ack,
  input  logic           partner_ack_advanced,
  input  logic           partner_nak,
  input  logic [5:0]     partner_credits [3],
  input  logic [5:0]     partner_limits [3],

  output logic [31:0]    word,
  output logic           replay_started,
  output logic           timer_expired,
  output logic           replay_failed
);

  localparam logic [1:0] MODE_TRAIN = 2'd0;
  localparam logic [1:0] MODE_INIT  = 2'd1;
  localparam logic [1:0] MODE_UP    = 2'd2;

  typedef enum logic [2:0] {F_TRAINING, F_INIT, F_IDLE, F_HEADER, F_DATA, F_BREAK} flit_t;
  typedef enum logic [1:0] {CRC_NONE, CRC_PLAIN, CRC_LINE, CRC_MASKED} crc_mode_t;
  typedef enum logic [2:0] {W_IDLE, W_DECODE, W_DATA, W_PAD, W_DRAIN, W_FINISH} store_t;

  function automatic logic [8:0] slot_address(input logic [5:0] slot);
    return {slot, 3'b000} + {2'b00, slot, 1'b0};
  endfunction

  function automatic logic [5:0] next_slot(input logic [5:0] slot);
    return (slot == 6'(REPLAY_SLOTS - 1)) ? 6'd0 : slot + 6'd1;
  endfunction

  // replay buffer
  logic         ram_write;
  logic [8:0]   ram_write_address;
  logic [127:0] ram_write_data;
  logic         ram_read;
  logic [8:0]   ram_read_address;
  logic [127:0] ram_read_data;

  // the read at phase 1 is out of the block RAM output register at phase 3
  ct_link_ram #(.WIDTH(128), .DEPTH_LOG2(9), .OUTPUT_REG(1)) replay_buffer (
    .wr_clk(clk), .wr_en(ram_write), .wr_addr(ram_write_address), .wr_data(ram_write_data),
    .rd_clk(clk), .rd_en(ram_read), .rd_addr(ram_read_address), .rd_data(ram_read_data)
  );

  // class of each stored packet, in distributed RAM; a slot is read only once it is written
  (* ram_style = "distributed" *) logic [1:0] slot_class [64];

  // packet positions: base oldest unacknowledged, send next to go out, fresh never sent,
  // store next to be written
  logic [7:0] base_seq, send_seq, fresh_seq, store_seq;
  logic [5:0] base_slot, send_slot, store_slot;
  logic [8:0] store_base;

  // store packets from the core into ten-flit slots
  store_t        store_step;
  logic [127:32] held_header;
  logic          header_last;
  logic [3:0]    body_left;
  logic          body_last;
  logic [8:0]    body_address;
  logic [31:0]   data_crc;
  logic [31:0]   fold_term_high, fold_term_low;
  logic          fold_loaded, fold_high, fold_low;
  logic          finishing, finished;
  logic [7:0]    held;
  logic          room;
  logic          take;

  assign finishing = store_step == W_FINISH && !fold_loaded && !fold_high && !fold_low;

  // Room comes from the count two cycles before, so it can miss one packet finished since,
  // because a packet takes at least three cycles to store. Its limit keeps a slot for that
  // packet, so at most REPLAY_SLOTS - 1 packets are held.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      held <= '0;
      room <= 1'b0;
    end else begin
      held <= store_seq - base_seq;
      room <= held < 8'(REPLAY_SLOTS - 2);
    end
  end

  // One register between the dual-clock buffer and the store logic. While empty it copies the
  // buffer output every cycle and counts it once the buffer shows it valid, so no wide enable
  // waits for the buffer or the store logic. The store takes at most a beat every other
  // cycle after a header, which is the rate at which the register refills.
  logic [128:0] beat;
  logic         beat_valid;
  logic         beat_wanted;

  // a body flit is written at most every other cycle, while the previous one folds
  always_comb begin
    case (store_step)
      W_IDLE:  beat_wanted = room;
      W_DATA:  beat_wanted = !fold_loaded;
      W_DRAIN: beat_wanted = 1'b1;
      default: beat_wanted = 1'b0;
    endcase
  end

  assign take         = beat_valid && beat_wanted;
  assign source_ready = !beat_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat       <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (!beat_valid)
        beat <= source_data;
      if (source_valid && source_ready)
        beat_valid <= 1'b1;
      else if (take)
        beat_valid <= 1'b0;
    end
  end

  // Fold each body flit into the zero-based CRC of the packet body, half a flit a cycle. The
  // upper half is taken with the flit and the lower half from the RAM write data a cycle later.
  // The data's own terms are formed a cycle ahead, so the loop through data_crc is one small
  // matrix.
  logic [63:0] fold_half;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      fold_term_high <= '0;
      fold_term_low  <= '0;
      data_crc       <= '0;
    end else begin
      fold_term_high <= apply_matrix(ADVANCE_DOUBLE, fold_half[63:32]);
      fold_term_low  <= apply_matrix(ADVANCE_WORD, fold_half[31:0]);
      if (finished)
        data_crc <= '0;
      else if (fold_high || fold_low)
        data_crc <= apply_matrix(ADVANCE_DOUBLE, data_crc) ^ fold_term_high ^ fold_term_low;
    end
  end

  // note the class of the packet in each slot
  always_ff @(posedge clk) begin
    if (store_step == W_DECODE)
      slot_class[store_slot] <= held_header[124:123];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      store_step        <= W_IDLE;
      held_header       <= '0;
      header_last       <= 1'b0;
      body_left         <= '0;
      body_last         <= 1'b0;
      body_address      <= '0;
      fold_half         <= '0;
      fold_loaded       <= 1'b0;
      fold_high         <= 1'b0;
      fold_low          <= 1'b0;
      finished          <= 1'b0;
      store_seq         <= '0;
      store_slot        <= '0;
      store_base        <= '0;
      ram_write         <= 1'b0;
      ram_write_address <= '0;
      ram_write_data    <= '0;
    end else begin
      ram_write   <= 1'b0;
      fold_loaded <= 1'b0;
      if (fold_loaded)
        fold_half <= ram_write_data[63:0];
      fold_high   <= fold_loaded;
      fold_low    <= fold_high;
      finished    <= finishing;

      case (store_step)
        // The wide registers load the head beat whether or not it is taken, so that their
        // enables do not wait for the take. Only a taken beat moves the store on.
        W_IDLE: begin
          held_header  <= {KIND_HEADER, 1'b0, beat[124:68], store_seq, 26'b0, 2'b00};
          header_last  <= beat[128];
          body_address <= store_base + 9'd1;
          if (take)
            store_step <= W_DECODE;
        end

        // the opcode gives the packet length
        W_DECODE: begin
          body_left <= packet_flits(held_header[122:118], held_header[117:116]) - 4'd1;
          body_last <= packet_flits(held_header[122:118], held_header[117:116]) == 4'd2;

          // Note the body in the stored header's two zero bits, so the sender need not decode
          // the opcode from the block RAM output. They are sent as zero.
          held_header[33] <= packet_flits(held_header[122:118], held_header[117:116]) == 4'd10;
          held_header[32] <= packet_flits(held_header[122:118], held_header[117:116]) != 4'd1;
          if (packet_flits(held_header[122:118], held_header[117:116]) != 4'd1)
            store_step <= header_last ? W_PAD : W_DATA;
          else
            store_step <= header_last ? W_FINISH : W_DRAIN;
        end

        W_DATA: begin
          if (!fold_loaded) begin
            ram_write_address <= body_address;
            ram_write_data    <= beat[127:0];
            fold_half         <= beat[127:64];
          end
          if (take) begin
            ram_write         <= 1'b1;
            body_address      <= body_address + 9'd1;
            body_left         <= body_left - 4'd1;
            body_last         <= body_left == 4'd2;
            fold_loaded       <= 1'b1;
            if (body_last)
              store_step <= beat[128] ? W_FINISH : W_DRAIN;
            else if (beat[128])
              store_step <= W_PAD;
          end
        end

        // a message shorter than its opcode says is padded with zero flits
        W_PAD: begin
          if (!fold_loaded) begin
            ram_write         <= 1'b1;
            ram_write_address <= body_address;
            ram_write_data    <= '0;
            fold_half         <= '0;
            body_address      <= body_address + 9'd1;
            body_left         <= body_left - 4'd1;
            body_last         <= body_left == 4'd2;
            fold_loaded       <= 1'b1;
            if (body_last)
              store_step <= W_FINISH;
          end
        end

        // a longer one loses its extra beats
        W_DRAIN: begin
          if (take && beat[128])
            store_step <= W_FINISH;
        end

        // write the header once the last body flit has folded
        W_FINISH: begin
          if (finishing) begin
            ram_write         <= 1'b1;
            ram_write_address <= store_base;
            ram_write_data    <= {held_header, data_crc};
            store_seq         <= store_seq + 8'd1;
            store_slot        <= next_slot(store_slot);
            store_base        <= (store_slot == 6'(REPLAY_SLOTS - 1)) ? 9'd0 : store_base + 9'd10;
            store_step        <= W_IDLE;
          end
        end

        default: store_step <= W_IDLE;
      endcase
    end
  end

  // flit scheduler, one decision per flit at phase 0
  logic [127:0] ram_word;
  logic [5:0]   sent_fresh [3];
  logic         credit_ok [3];

  assign ram_word = ram_read_data;

  // a credit check a cycle old can only wait for a credit just returned
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      for (int c = 0; c < 3; c++)
        credit_ok[c] <= 1'b0;
    else
      for (int c = 0; c < 3; c++)
        credit_ok[c] <= 6'(sent_fresh[c] - partner_credits[c]) < partner_limits[c];
  end

  logic [1:0]  phase;
  logic        at_phase0, at_phase1, at_phase3;

  // phase decodes come from flops, because many registers take them as enables
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      at_phase0 <= 1'b0;
      at_phase1 <= 1'b0;
      at_phase3 <= 1'b0;
    end else begin
      at_phase0 <= phase == 2'd3;
      at_phase1 <= phase == 2'd0;
      at_phase3 <= phase == 2'd2;
    end
  end

  flit_t       next_kind;
  logic        break_next;
  logic        next_acknowledge;
  logic [7:0]  next_seq;
  logic [3:0]  data_left;
  logic [8:0]  data_address;
  logic        replay_pending, replay_cut;
  logic        replayed_valid;
  logic [7:0]  replayed_from;
  logic [11:0] replay_timer;
  logic [3:0]  fail_count;

  // Prepare the next header in three steps ahead of the decision. A decision comes every four
  // cycles, so each one sees the send position that the previous one left. A base moved by an
  // acknowledge in the meantime can only make it resend a packet just acknowledged.
  logic [7:0] send_seq_now;
  logic [5:0] send_slot_now;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      send_seq_now  <= '0;
      send_slot_now <= '0;
    end else if (ahead8(base_seq, send_seq)) begin
      send_seq_now  <= base_seq;
      send_slot_now <= base_slot;
    end else begin
      send_seq_now  <= send_seq;
      send_slot_now <= send_slot;
    end
  end

  logic [7:0] prepared_seq;
  logic [5:0] prepared_slot;
  logic [8:0] prepared_address;
  logic [1:0] prepared_class;
  logic       prepared_old, prepared_new;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      prepared_seq     <= '0;
      prepared_slot    <= '0;
      prepared_address <= '0;
      prepared_class   <= '0;
      prepared_old     <= 1'b0;
      prepared_new     <= 1'b0;
    end else begin
      prepared_seq     <= send_seq_now;
      prepared_slot    <= send_slot_now;
      prepared_address <= slot_address(send_slot_now);
      prepared_class   <= slot_class[send_slot_now];
      prepared_old     <= send_seq_now != fresh_seq;
      prepared_new     <= send_seq_now == fresh_seq && fresh_seq != store_seq;
    end
  end

  logic [7:0] next_header_seq, next_header_after_seq;
  logic [5:0] next_header_slot, next_header_after_slot;
  logic [8:0] next_header_address, next_header_data_address;
  logic [1:0] next_header_class;
  logic       next_header_fresh, next_header_go;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      next_header_seq          <= '0;
      next_header_after_seq    <= '0;
      next_header_slot         <= '0;
      next_header_after_slot   <= '0;
      next_header_address      <= '0;
      next_header_data_address <= '0;
      next_header_class        <= '0;
      next_header_fresh        <= 1'b0;
      next_header_go           <= 1'b0;
    end else begin
      next_header_seq          <= prepared_seq;
      next_header_after_seq    <= prepared_seq + 8'd1;
      next_header_slot         <= prepared_slot;
      next_header_after_slot   <= next_slot(prepared_slot);
      next_header_address      <= prepared_address;
      next_header_data_address <= prepared_address + 9'd1;
      next_header_class        <= prepared_class;
      next_header_fresh        <= prepared_new && credit_ok[prepared_class];
      next_header_go           <= prepared_old || (prepared_new && credit_ok[prepared_class]);
    end
  end

  // acknowledge from the partner, in three steps; acknowledges come at most once a flit
  logic [7:0] acked_count, outstanding, new_base;
  logic       ack_step1, ack_step2, ack_in_range;
  logic [6:0] base_slot_sum;
  logic       ack_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      acked_count   <= '0;
      outstanding   <= '0;
      new_base      <= '0;
      ack_step1     <= 1'b0;
      ack_step2     <= 1'b0;
      ack_in_range  <= 1'b0;
      base_slot_sum <= '0;
    end else begin
      ack_step1     <= partner_ack_advanced;
      acked_count   <= partner_ack + 8'd1 - base_seq;
      outstanding   <= fresh_seq - base_seq;
      new_base      <= partner_ack + 8'd1;
      ack_step2     <= ack_step1;
      ack_in_range  <= acked_count <= outstanding;
      base_slot_sum <= 7'(base_slot) + 7'(acked_count);
    end
  end

  assign ack_valid = ack_step2 && ack_in_range;

  // A nak acts a cycle after it is seen. The timer starts a cycle late and its compare is
  // registered, so it is compared three counts early to run out after REPLAY_TIMER cycles.
  logic       nak_replay, timer_due, unacknowledged;
  logic [7:0] nak_ack;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      nak_replay     <= 1'b0;
      nak_ack        <= '0;
      timer_due      <= 1'b0;
      unacknowledged <= 1'b0;
    end else begin
      nak_replay     <= partner_nak && send_mode == MODE_UP &&
                        !(replayed_valid && replayed_from == partner_ack);
      nak_ack        <= partner_ack;
      timer_due      <= replay_timer == 12'(REPLAY_TIMER - 3);
      unacknowledged <= fresh_seq != base_seq && send_mode == MODE_UP;
    end
  end

  // Choose the kind of the next flit in the cycle before the decision, all but header or idle.
  // The mode and a new replay are then a cycle late, which only delays them by one flit.
  logic choose_break, choose_training, choose_init, choose_data, choose_cut, choose_replay, choose_packet;
  logic data_due;

  always_comb begin
    if (at_phase3 && next_kind == F_HEADER)
      data_due = ram_word[32];
    else
      data_due = data_left != 4'd0;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      choose_break    <= 1'b1;
      choose_training <= 1'b1;
      choose_init     <= 1'b0;
      choose_data     <= 1'b0;
      choose_cut      <= 1'b0;
      choose_replay   <= 1'b0;
      choose_packet   <= 1'b0;
    end else begin
      choose_break    <= silent;
      choose_training <= send_mode == MODE_TRAIN;
      choose_init     <= send_mode == MODE_INIT;
      choose_data     <= send_mode == MODE_UP && data_due;
      choose_cut      <= send_mode == MODE_UP && data_due && replay_cut;
      choose_replay   <= send_mode == MODE_UP && !data_due && replay_pending;
      choose_packet   <= send_mode == MODE_UP && !data_due && !replay_pending;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      phase            <= '0;
      next_kind        <= F_TRAINING;
      next_seq         <= '0;
      ram_read_address <= '0;
      data_left        <= '0;
      data_address     <= '0;
      base_seq         <= '0;
      base_slot        <= '0;
      send_seq         <= '0;
      send_slot        <= '0;
      fresh_seq        <= '0;
      replay_pending   <= 1'b0;
      replay_cut       <= 1'b0;
      replayed_valid   <= 1'b0;
      replayed_from    <= '0;
      replay_timer     <= '0;
      fail_count       <= '0;
      replay_failed    <= 1'b0;
      replay_started   <= 1'b0;
      timer_expired    <= 1'b0;
      init_sent        <= 1'b0;
      next_acknowledge <= 1'b0;
      break_next       <= 1'b1;
      for (int c = 0; c < 3; c++)
        sent_fresh[c] <= '0;
    end else begin
      phase          <= phase + 2'd1;
      replay_started <= 1'b0;
      timer_expired  <= 1'b0;
      init_sent      <= 1'b0;

      // decide the next flit; a break flit is a training flit sent as zeros
      if (at_phase0)
        break_next <= choose_break;

      if (at_phase0) begin
        if (choose_training) begin
          next_kind <= F_TRAINING;
        end else if (choose_init) begin
          // report only INIT flits that carry the acknowledge, which are the ones counted
          next_kind        <= F_INIT;
          next_acknowledge <= init_acknowledge;
          init_sent        <= init_acknowledge;
        end else if (choose_data) begin
          // A NAK replay cuts the packet being sent. Its remaining data flits go out as idle
          // flits, the first of which ends an ignoring receiver's wait, and the replay's own
          // idle flit follows them, where a receiver that took them as data looks for a kind.
          next_kind        <= choose_cut ? F_IDLE : F_DATA;
          next_seq         <= base_seq;
          ram_read_address <= data_address;
          data_address     <= data_address + 9'd1;
          data_left        <= data_left - 4'd1;
        end else if (choose_replay) begin
          // every replay starts with an idle flit, so the receiver can find the flit kinds
          next_kind      <= F_IDLE;
          next_seq       <= base_seq;
          send_seq       <= base_seq;
          send_slot      <= base_slot;
          replay_pending <= 1'b0;
          replay_cut     <= 1'b0;
        end else if (choose_packet && next_header_go) begin
          next_kind        <= F_HEADER;
          ram_read_address <= next_header_address;
          data_address     <= next_header_data_address;
          send_seq         <= next_header_after_seq;
          send_slot        <= next_header_after_slot;
          if (next_header_fresh) begin
            fresh_seq                     <= fresh_seq + 8'd1;
            sent_fresh[next_header_class] <= sent_fresh[next_header_class] + 6'd1;
          end
        end else if (choose_packet) begin
          next_kind <= F_IDLE;
          next_seq  <= next_header_seq;
          send_seq  <= next_header_seq;
          send_slot <= next_header_slot;
        end
      end

      // the packet length comes with the header out of the replay buffer
      if (at_phase3 && next_kind == F_HEADER)
        data_left <= ram_word[33] ? 4'd9 : ram_word[32] ? 4'd8 : 4'd0;

      // acknowledge moves the base and clears the failure count
      if (ack_valid) begin
        base_seq     <= new_base;
        base_slot    <= (base_slot_sum >= 7'(REPLAY_SLOTS)) ? 6'(base_slot_sum - 7'(REPLAY_SLOTS))
                                                            : 6'(base_slot_sum);
        replay_timer   <= '0;
        fail_count     <= '0;
        replayed_valid <= 1'b0;
      end else if (unacknowledged) begin
        replay_timer <= replay_timer + 12'd1;
      end else begin
        replay_timer <= '0;
      end

      // replay on a new nak or when the acknowledge stalls
      if (nak_replay || timer_due) begin
        replay_pending <= 1'b1;
        replay_started <= 1'b1;
        replay_timer   <= '0;
        fail_count     <= (ack_valid ? 4'd0 : fail_count) + 4'd1;
        if (!ack_valid && fail_count == 4'(REPLAY_FAILS - 1))
          replay_failed <= 1'b1;
        if (nak_replay) begin
          replay_cut     <= 1'b1;
          replayed_valid <= 1'b1;
          replayed_from  <= nak_ack;
        end else begin
          timer_expired <= 1'b1;
        end
      end
    end
  end

  assign ram_read = at_phase1;

  // build the next flit from the registered replay buffer word; the flit shifts out a word a
  // cycle from its top, so its stored CRC part is on top when the CRC word is due
  logic [127:0] flit_now;
  crc_mode_t    mode_now;
  flit_t        kind_now;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      flit_now <= '0;
      mode_now <= CRC_NONE;
      kind_now <= F_BREAK;
    end else begin
      if (!at_phase3)
        flit_now <= {flit_now[95:0], 32'b0};

      if (at_phase3) begin
        kind_now <= (next_kind == F_TRAINING && break_next) ? F_BREAK : next_kind;
        case (next_kind)
          F_TRAINING: begin
            flit_now <= break_next ? '0 : TRAINING_FLIT;
            mode_now <= CRC_NONE;
          end
          F_INIT: begin
            flit_now <= {KIND_INIT, 6'(REQ_SLOTS), 6'(WB_SLOTS), 6'(RSP_SLOTS), next_acknowledge,
                         75'b0, 32'b0};
            mode_now <= CRC_PLAIN;
          end
          F_IDLE: begin
            flit_now <= {KIND_IDLE, nak_out, 57'b0, next_seq, ack_out,
                         returned[0], returned[1], returned[2], 2'b00, 32'b0};
            mode_now <= CRC_PLAIN;
          end
          F_HEADER: begin
            flit_now <= {ram_word[127:126], nak_out, ram_word[124:60], ack_out,
                         returned[0], returned[1], returned[2], 2'b00, ram_word[31:0]};
            mode_now <= ram_word[33] ? CRC_MASKED : ram_word[32] ? CRC_LINE : CRC_PLAIN;
          end
          default: begin
            flit_now <= ram_word;
            mode_now <= CRC_NONE;
          end
        endcase
      end
    end
  end

  // Send in three register stages. The CRC of the first three words runs a cycle behind the
  // words, from the first word register. The CRC is then advanced over the body of either
  // length, and the last stage picks the one the flit needs and adds the stored part to it.
  logic [31:0] crc_acc;
  logic [31:0] crc_line [2];
  logic [31:0] crc_masked [2];
  logic [31:0] crc_plain;
  crc_mode_t   crc_mode;
  logic        take_line, take_masked, take_plain;
  logic [31:0] first_word, second_word;
  logic [31:0] first_term;

  localparam logic [31:0] INIT_TERM = apply_matrix(ADVANCE_WORD, CRC_INIT);

  // the flit phase and kind of the word on the output, for testbench monitors
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  first_phase, second_phase, word_phase;
  flit_t       first_kind, second_kind, word_kind;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      crc_acc      <= '0;
      crc_line     <= '{'0, '0};
      crc_masked   <= '{'0, '0};
      crc_plain    <= '0;
      crc_mode     <= CRC_NONE;
      take_line    <= 1'b0;
      take_masked  <= 1'b0;
      take_plain   <= 1'b0;
      first_word   <= '0;
      first_term   <= '0;
      second_word  <= '0;
      first_phase  <= '0;
      second_phase <= '0;
      first_kind   <= F_BREAK;
      second_kind  <= F_BREAK;
      word         <= '0;
      word_phase   <= '0;
      word_kind    <= F_BREAK;
    end else begin
      // the word's own term of the step is formed as the word is registered
      crc_acc <= (at_phase1 ? INIT_TERM : apply_matrix(ADVANCE_WORD, crc_acc)) ^ first_term;

      // advance the two halves of the state apart, to halve the depth; they meet at the end
      crc_line[0]   <= apply_matrix(ADVANCE_LINE, {16'b0, crc_acc[15:0]});
      crc_line[1]   <= apply_matrix(ADVANCE_LINE, {crc_acc[31:16], 16'b0});
      crc_masked[0] <= apply_matrix(ADVANCE_MASKED, {16'b0, crc_acc[15:0]});
      crc_masked[1] <= apply_matrix(ADVANCE_MASKED, {crc_acc[31:16], 16'b0});
      crc_plain     <= crc_acc;

      if (at_phase3)
        crc_mode <= mode_now;
      take_line   <= at_phase0 && crc_mode == CRC_LINE;
      take_masked <= at_phase0 && crc_mode == CRC_MASKED;
      take_plain  <= at_phase0 && crc_mode == CRC_PLAIN;

      first_word   <= flit_now[127:96];
      first_term   <= apply_matrix(ADVANCE_WORD, flit_now[127:96]);
      second_word  <= first_word;
      first_phase  <= phase;
      second_phase <= first_phase;
      first_kind   <= kind_now;
      second_kind  <= first_kind;

      word       <= take_plain ? crc_plain
                               : second_word ^ ({32{take_line}} & (crc_line[0] ^ crc_line[1])) ^
                                 ({32{take_masked}} & (crc_masked[0] ^ crc_masked[1]));
      word_phase <= second_phase;
      word_kind  <= second_kind;
    end
  end

endmodule
