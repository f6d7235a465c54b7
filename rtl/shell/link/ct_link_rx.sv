// Link receive framing, CRC check and acceptance

module ct_link_rx
  import ct_pkg::*;
  import ct_link_pkg::*;
#(
  parameter logic SIDE = 1'b0
) (
  input  logic            clk,
  input  logic            reset,

  // aligned words from training
  input  logic [31:0]     aligned_word,
  input  logic [1:0]      aligned_index,
  input  logic            packet_mode,

  // every evaluated flit, for the link state machine
  output logic            flit_done,
  output logic            flit_training,
  output logic            flit_init,
  output logic            flit_init_acknowledged,
  output logic            flit_good,
  output logic [5:0]      limit_req,
  output logic [5:0]      limit_wb,
  output logic [5:0]      limit_rsp,
  output logic            training_seen,

  // towards the partner, for our transmitter
  output logic [7:0]      ack_out,
  output logic            nak_out,

  // from the partner, for our transmitter
  output logic [7:0]      partner_ack,
  output logic            partner_ack_advanced,
  output logic            partner_nak,
  output logic [5:0]      partner_credits [3],

  // receive buffer write side
  output logic            buffer_write,
  output logic [8:0]      buffer_address,
  output logic [128:0]    buffer_data,
  output logic [5:0]      committed_gray [3],
  input  logic [5:0]      consumed [3],

  output logic            crc_error
);

  localparam int SLOTS [3]  = '{REQ_SLOTS, WB_SLOTS, RSP_SLOTS};
  localparam int STRIDE [3] = '{REQ_STRIDE, WB_STRIDE, RSP_STRIDE};
  localparam int BASE [3]   = '{REQ_BASE, WB_BASE, RSP_BASE};

  typedef enum logic [2:0] {
    EV_IDLE, EV_PACKET, EV_INIT, EV_TRAINING, EV_OTHER
  } event_t;

  // register the words once more, with their training compare
  logic [31:0] word;
  logic [31:0] word_term;
  logic [3:0]  word_at;
  logic        training_word;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      word          <= '0;
      word_term     <= '0;
      word_at       <= 4'b0001;
      training_word <= 1'b0;
    end else begin
      word          <= aligned_word;
      word_term     <= apply_matrix(ADVANCE_WORD, aligned_word);
      word_at       <= 4'b0001 << aligned_index;
      training_word <= aligned_word == TRAINING_FLIT[127 - 32*aligned_index -: 32];
    end
  end

  // receive state
  logic         ignoring;
  logic [3:0]   remaining;
  logic         in_data;
  logic [31:0]  words [3];
  logic [31:0]  crc_state;
  logic [31:0]  crc_expected;
  logic [125:34] header;
  logic         packet_fits;
  logic [7:0]   expected;
  logic [5:0]   committed [3];
  logic [4:0]   write_slot [3];
  logic [8:0]   write_base [3];

  localparam logic [31:0] INIT_TERM = apply_matrix(ADVANCE_WORD, CRC_INIT);

  logic standalone;
  logic enter_ignore;
  assign standalone = !packet_mode || ignoring;

  // current flit
  logic [127:0] flit;
  logic [1:0]   header_class;
  logic         header_single;
  logic [3:0]   header_body;
  logic         class_has_room;

  assign flit = {words[0], words[1], words[2], word};

  // decode the class and length of a header from its first word
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      header_class  <= '0;
      header_single <= 1'b0;
      header_body   <= '0;
    end else if (word_at[0]) begin
      header_class  <= word[28:27];
      header_single <= packet_flits(word[26:22], word[21:20]) == 4'd1;
      header_body   <= packet_flits(word[26:22], word[21:20]) - 4'd1;
    end
  end

  // compare with the training flit a word at a time
  logic training_so_far;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      training_so_far <= 1'b0;
    else if (!word_at[3])
      training_so_far <= (word_at[0] || training_so_far) && training_word;
  end

  // a ring is full when its committed count is a ring's worth ahead of the consumed count;
  // a consumed count a cycle old only understates the room
  logic [5:0] full_count [3];

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      for (int c = 0; c < 3; c++)
        full_count[c] <= 6'(SLOTS[c]);
    else
      for (int c = 0; c < 3; c++)
        full_count[c] <= consumed[c] + 6'(SLOTS[c]);
  end

  // A packet accepted at the end of the previous flit reaches ring_room two cycles before
  // the next header is decided, so the registered room is never stale.
  logic [2:0] ring_room;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      ring_room <= '0;
    else
      for (int c = 0; c < 3; c++)
        ring_room[c] <= committed[c] != full_count[c];
  end

  // class 3 has no ring, so its packet is never written
  logic [3:0] room_by_class;

  assign room_by_class  = {1'b0, ring_room};
  assign class_has_room = room_by_class[header_class];

  // flit end events, two stages so that the CRC compare has its own cycle
  logic         stage1_valid, stage2_valid;
  event_t       stage1_event;
  logic         stage2_init, stage2_training;
  logic         stage2_idle, stage2_packet, stage2_takeable, stage2_kinded;
  logic         stage2_packet_gap, stage2_idle_gap;
  logic [2:0]   stage2_class;
  // address bits of the header travel along unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [125:34] stage1_flit, stage2_flit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         stage1_fits;
  logic         stage2_crc_good;
  logic         stage1_crc_good, stage1_seq_ahead;
  logic         stage2_ack_ahead;
  logic [2:0]   stage2_credit_ahead;

  // The header register serves the first stage, because it holds the flit with a kind that
  // ended last, or the header of the packet whose last flit ended.
  assign stage1_flit = header;
  assign stage1_fits = packet_fits;

  // the address of a packet's first data flit, ready a cycle after its ring moves
  logic [8:0]   write_base_plus [3];
  logic [8:0]   data_address;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      for (int c = 0; c < 3; c++)
        write_base_plus[c] <= 9'(BASE[c] + 1);
    else
      for (int c = 0; c < 3; c++)
        write_base_plus[c] <= write_base[c] + 9'd1;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      remaining      <= '0;
      data_address   <= '0;
      in_data        <= 1'b0;
      crc_state      <= '0;
      crc_expected   <= '0;
      header         <= '0;
      packet_fits    <= 1'b0;
      stage1_valid   <= 1'b0;
      stage1_event   <= EV_OTHER;
      buffer_write   <= 1'b0;
      buffer_address <= '0;
      buffer_data    <= '0;
      for (int i = 0; i < 3; i++)
        words[i] <= '0;
    end else begin
      stage1_valid <= 1'b0;
      buffer_write <= 1'b0;

      for (int index = 0; index < 3; index++)
        if (word_at[index])
          words[index] <= word;

      // start a flit: a data flit of the open packet, or a flit with a kind
      // the word's own term of the CRC step is formed as the word is registered
      if (word_at[0]) begin
        in_data <= !standalone && remaining != 4'd0;
        if (!standalone && remaining != 4'd0)
          crc_state <= apply_matrix(ADVANCE_WORD, crc_state) ^ word_term;
        else
          crc_state <= INIT_TERM ^ word_term;
      end else if (!word_at[3] || in_data) begin
        crc_state <= apply_matrix(ADVANCE_WORD, crc_state) ^ word_term;
      end

      // finish a flit
      if (word_at[3]) begin
        if (in_data) begin
          remaining      <= ignoring ? 4'd0 : remaining - 4'd1;
          buffer_write   <= packet_fits && packet_mode && !ignoring;
          buffer_address <= data_address;
          data_address   <= data_address + 9'd1;
          buffer_data    <= {remaining == 4'd1, flit};
          if (remaining == 4'd1) begin
            stage1_valid <= 1'b1;
            stage1_event <= EV_PACKET;
          end
        end else begin
          // Take every flit with a kind as a header into the wide registers, so their enables
          // wait for the word position only. No data flit follows a flit that is not a header.
          crc_expected   <= word;
          header         <= flit[125:34];
          packet_fits    <= class_has_room;
          buffer_address <= 9'(BASE[0]);
          data_address   <= 9'(BASE[0] + 1);
          for (int c = 0; c < 3; c++)
            if (header_class == 2'(c)) begin
              buffer_address <= write_base[c];
              data_address   <= write_base_plus[c];
            end
          buffer_data    <= {header_single,
                             flit[127:126], 1'b0, flit[124:68], 34'b0, 1'b0, SIDE, 32'b0};

          if (training_so_far && training_word) begin
            stage1_valid <= 1'b1;
            stage1_event <= EV_TRAINING;
          end else begin
            case (words[0][31:30])
              KIND_IDLE: begin
                stage1_valid <= 1'b1;
                stage1_event <= EV_IDLE;
              end
              KIND_HEADER: begin
                if (!standalone && !header_single) begin
                  remaining <= header_body;
                end else begin
                  stage1_valid <= 1'b1;
                  stage1_event <= EV_PACKET;
                end
                buffer_write <= class_has_room && !standalone;
              end
              KIND_INIT: begin
                stage1_valid <= 1'b1;
                stage1_event <= EV_INIT;
              end
              default: begin
                stage1_valid <= 1'b1;
                stage1_event <= EV_OTHER;
              end
            endcase
          end
        end
      end

      // a nak cuts the open packet off, because its length may be wrong
      if (stage2_valid && enter_ignore)
        remaining <= '0;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stage2_valid        <= 1'b0;
      stage2_init         <= 1'b0;
      stage2_training     <= 1'b0;
      stage2_idle         <= 1'b0;
      stage2_packet       <= 1'b0;
      stage2_takeable     <= 1'b0;
      stage2_kinded       <= 1'b0;
      stage2_packet_gap   <= 1'b0;
      stage2_idle_gap     <= 1'b0;
      stage2_class        <= '0;
      stage2_flit         <= '0;
      stage2_crc_good     <= 1'b0;
      stage2_ack_ahead    <= 1'b0;
      stage2_credit_ahead <= '0;
    end else begin
      // compare against the state that the previous flit left, at most one flit per 4 cycles
      stage2_valid        <= stage1_valid;
      stage2_init         <= stage1_valid && stage1_event == EV_INIT;
      stage2_training     <= stage1_valid && stage1_event == EV_TRAINING;
      stage2_idle         <= stage1_valid && stage1_event == EV_IDLE;
      stage2_packet       <= stage1_valid && stage1_event == EV_PACKET;
      stage2_takeable     <= stage1_valid && stage1_event == EV_PACKET &&
                             stage1_flit[67:60] == expected && stage1_fits &&
                             stage1_flit[124:123] != 2'd3;
      stage2_kinded       <= stage1_valid && stage1_event != EV_TRAINING;
      stage2_packet_gap   <= stage1_valid && stage1_event == EV_PACKET && stage1_seq_ahead;
      stage2_idle_gap     <= stage1_valid && stage1_event == EV_IDLE && stage1_seq_ahead;
      stage2_class        <= 3'b001 << stage1_flit[124:123];
      stage2_flit         <= stage1_flit;
      stage2_crc_good     <= stage1_crc_good;
      stage2_ack_ahead    <= ahead8(stage1_flit[59:52], partner_ack);
      stage2_credit_ahead <= {ahead6(stage1_flit[39:34], partner_credits[2]),
                              ahead6(stage1_flit[45:40], partner_credits[1]),
                              ahead6(stage1_flit[51:46], partner_credits[0])};
    end
  end

  // the ring positions after the next accepted packet, ready a cycle after each change
  logic [5:0] next_committed [3];
  logic [5:0] next_committed_gray [3];
  logic [4:0] next_write_slot [3];
  logic [8:0] next_write_base [3];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      for (int c = 0; c < 3; c++) begin
        next_committed[c]      <= 6'd1;
        next_committed_gray[c] <= to_gray6(6'd1);
        next_write_slot[c]     <= 5'd1;
        next_write_base[c]     <= 9'(BASE[c] + STRIDE[c]);
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        next_committed[c]      <= committed[c] + 6'd1;
        next_committed_gray[c] <= to_gray6(committed[c] + 6'd1);
        next_write_slot[c]     <= (write_slot[c] == 5'(SLOTS[c] - 1)) ? 5'd0 : write_slot[c] + 5'd1;
        next_write_base[c]     <= (write_slot[c] == 5'(SLOTS[c] - 1)) ? 9'(BASE[c])
                                                                      : write_base[c] + 9'(STRIDE[c]);
      end
    end
  end

  assign stage1_crc_good  = crc_state == crc_expected;
  assign stage1_seq_ahead = ahead8(stage1_flit[67:60], expected);

  // evaluate a finished flit or packet
  logic       checked;
  logic       good_idle, good_header, accept;
  logic [7:0] flit_ack;

  assign flit_ack = stage2_flit[59:52];

  // an ignoring receiver checks idle flits only
  always_comb begin
    checked      = packet_mode && !ignoring;
    good_idle    = packet_mode && stage2_idle && stage2_crc_good;
    good_header  = checked && stage2_packet && stage2_crc_good;
    accept       = checked && stage2_takeable && stage2_crc_good;
    enter_ignore = checked && ((stage2_kinded && !stage2_crc_good) ||
                               (stage2_packet_gap && stage2_crc_good));
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      ignoring             <= 1'b0;
      expected             <= '0;
      nak_out              <= 1'b0;
      partner_ack          <= 8'hFF;
      partner_ack_advanced <= 1'b0;
      partner_nak          <= 1'b0;
      crc_error            <= 1'b0;
      training_seen        <= 1'b0;
      limit_req            <= '0;
      limit_wb             <= '0;
      limit_rsp            <= '0;
      for (int c = 0; c < 3; c++) begin
        partner_credits[c] <= '0;
        committed[c]       <= '0;
        committed_gray[c]  <= '0;
        write_slot[c]      <= '0;
        write_base[c]      <= 9'(BASE[c]);
      end
    end else begin
      partner_ack_advanced <= 1'b0;
      partner_nak          <= 1'b0;
      crc_error            <= 1'b0;
      training_seen        <= 1'b0;

      if (stage2_valid) begin
        // INIT carries the partner's buffer limits
        if (stage2_init && stage2_crc_good && !packet_mode) begin
          limit_req <= stage2_flit[125:120];
          limit_wb  <= stage2_flit[119:114];
          limit_rsp <= stage2_flit[113:108];
        end

        // training where flits belong means the partner was reset
        if (packet_mode && stage2_training && !ignoring)
          training_seen <= 1'b1;

        if (checked && stage2_kinded && !stage2_crc_good)
          crc_error <= 1'b1;

        if (enter_ignore) begin
          ignoring <= 1'b1;
          nak_out  <= 1'b1;
        end else if (good_idle) begin
          // a good idle flit shows where flits start, so a gap that it reveals sets nak alone
          ignoring <= 1'b0;
          if (stage2_idle_gap)
            nak_out <= 1'b1;
        end

        // cumulative acknowledge, credits and nak of any good header or idle
        if (good_idle || good_header) begin
          if (stage2_ack_ahead) begin
            partner_ack          <= flit_ack;
            partner_ack_advanced <= 1'b1;
          end
          partner_nak <= stage2_flit[125];
          if (stage2_credit_ahead[0])
            partner_credits[0] <= stage2_flit[51:46];
          if (stage2_credit_ahead[1])
            partner_credits[1] <= stage2_flit[45:40];
          if (stage2_credit_ahead[2])
            partner_credits[2] <= stage2_flit[39:34];
        end

        // take the packet into its class ring
        if (accept) begin
          expected <= expected + 8'd1;
          nak_out  <= 1'b0;
          for (int c = 0; c < 3; c++) begin
            if (stage2_class[c]) begin
              committed[c]      <= next_committed[c];
              committed_gray[c] <= next_committed_gray[c];
              write_slot[c]     <= next_write_slot[c];
              write_base[c]     <= next_write_base[c];
            end
          end
        end
      end
    end
  end

  assign ack_out = expected - 8'd1;

  // report every evaluated flit to the link state machine
  assign flit_done     = stage2_valid;
  assign flit_training = stage2_training;
  assign flit_init     = stage2_init && stage2_crc_good;

  // an INIT with bit 107 set says that the partner has had ours
  assign flit_init_acknowledged = flit_init && stage2_flit[107];

  // any unit with a good CRC shows that the partner's flits arrive, accepted or not
  assign flit_good     = stage2_valid && stage2_crc_good &&
                         (stage2_idle || stage2_packet || stage2_init);

endmodule
