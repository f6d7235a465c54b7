// Link partner for the top-level testbench

`timescale 1ps / 1ps

module ct_link_partner #(
  parameter string NAME         = "partner",
  parameter real   PERIOD_PS    = 4166.667,
  parameter real   PPM          = 0.0,
  parameter real   DRIFT_PPM    = 0.0,
  parameter real   DRIFT_TIME_PS = 1.0e9,
  parameter int    RX_REQ_LIMIT = 8,
  parameter int    RX_WB_LIMIT  = 8,
  parameter int    RX_RSP_LIMIT = 16,
  parameter int    TRAINING_FLITS = 4096
) (
  output logic       tx_clk,
  output logic [7:0] tx_data,
  input  logic       rx_clk,
  input  logic [7:0] rx_data
);

  localparam logic [127:0] TRAINING = 128'hFFFFFFFF_00000000_EEEEEEEE_22222222;
  localparam int REPLAY_TIMER = 2048;
  localparam int BREAK_ZERO_BITS = 256;
  localparam real CLOCK_LOSS_PS = 20.0e6;

  // CRC-32C, most significant bit first, no reflection, no final inversion
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [127:0] bits, input int count);
    logic [31:0] c;
    c = crc;
    for (int i = 127; i > 127 - count; i--) begin
      logic feedback;
      feedback = c[31] ^ bits[i];
      c = {c[30:0], 1'b0};
      if (feedback)
        c ^= 32'h1EDC6F41;
    end
    return c;
  endfunction

  function automatic logic [31:0] packet_crc(input logic [127:0] header, input logic [127:0] body [10], input int body_flits);
    logic [31:0] c;
    c = crc_bits(32'hFFFFFFFF, header, 96);
    for (int f = 0; f < body_flits; f++)
      c = crc_bits(c, body[f], 128);
    return c;
  endfunction

  function automatic int body_length(input logic [127:0] header);
    logic [4:0] opcode;
    logic [1:0] status;
    opcode = header[122:118];
    status = header[117:116];
    if (opcode == 5'h06)
      return 9;
    if (opcode == 5'h04 || opcode == 5'h08 || opcode == 5'h11 || (opcode == 5'h10 && status == 2'd0))
      return 8;
    return 0;
  endfunction

  // modulo comparison of cumulative fields
  function automatic bit ahead(input int value, input int last, input int range);
    int difference;
    difference = (value - last + range) % range;
    return difference != 0 && difference < range / 2;
  endfunction

  // ---------------------------------------------------------------- state
  typedef enum int {BREAK, TRAIN, INIT, UP} link_state_t;

  // Every start, at power-on too, begins with a break.
  link_state_t state = BREAK;
  int          break_sent = 0;
  bit          rx_trained = 0;
  int          good_training = 0;
  int          training_sent = 0;
  int          minimum_sent = 0;
  int          search_flits = 0;
  int          init_sent = 0;
  bit          init_received = 0;
  bit          init_answered = 0;
  int          init_had_sent = 0;
  bit          training_decoded = 0;
  int          bad_run = 0;
  int          quiet_flits = 0;

  // control from the testbench
  int          training_flits = TRAINING_FLITS;
  int          break_flits = 64;
  int          search_limit = 4096;
  int          bad_limit = 32;
  int          error_limit = 1024;
  int          garbage_flits = 0;
  // the rule before breaks: a side in INIT ignores everything but INIT flits (to show the fault)
  bit          deaf_in_init = 0;
  bit          clock_stopped = 0;
  // a pull of whole flits that starts at the next flit boundary, so that no word moves
  int          stop_flits = 0;
  int          corrupt_next_header = 0;
  int          corrupt_next_data = 0;
  int          corrupt_next_idle = 0;
  int          credit_hold = 0;
  int          corrupt_received_header = 0;
  int          corrupt_received_data = 0;
  int          corrupt_received_idle = 0;
  // the next header from the card is read as an idle flit with a bad CRC, as when its kind bits
  // are hit, so the error is found at the header and not at the end of its packet
  int          miss_received_header = 0;
  // Flit times after an error before the nak shows on outgoing flits, as in a receiver with a
  // longer check. With nak_on_idle, the first flit that carries a new nak is an idle flit.
  int          nak_delay_flits = 0;
  bit          nak_on_idle = 0;
  // log of the card's flits at the pins (wire_log), for timing tests
  bit          log_wire = 0;
  // INIT flits are spoiled until this many that carry the had bit have been spoiled, since a
  // side goes up on its count of those
  int          corrupt_next_init = 0;
  int          corrupt_received_init = 0;
  // Off by default, so that the partner never sets the had bit and goes up on its own count.
  // On, it follows the rule of bit 107 for going up.
  bit          had_bit_rule = 0;
  int          lane_skew_ps [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // counters for the testbench
  int          crc_errors = 0;
  int          naks_sent = 0;
  int          replays = 0;
  int          replay_timeouts = 0;
  int          packets_sent = 0;
  int          packets_received = 0;
  int          trainings = 0;
  int          restarts = 0;
  int          searches = 0;
  int          breaks_seen = 0;
  string       last_restart = "";

  // times at the pins: the end of the first flit that carried each new nak, and the end of each
  // packet spoiled by corrupt_next_header
  int          nak_flits = 0;
  real         nak_flit_end_ps = 0.0;
  int          nak_flit_kind = 0;
  int          corrupted_units = 0;
  real         corrupted_unit_end_ps = 0.0;

  // transmit queues of new packets per class: header then body flits, and the packet order
  logic [127:0] tx_queue [int][$];
  int           tx_queue_lengths [int][$];
  longint       tx_queue_order [int][$];
  longint       tx_order = 0;

  // replay buffer of sent, unacknowledged packets
  logic [127:0] replay_headers [$];
  logic [127:0] replay_bodies [$];
  int           replay_lengths [$];
  int           replay_seqs [$];

  int           next_seq = 0;
  int           peer_ack = 255;
  int           replay_from_ack = -1;
  int           ack_stalled = 0;
  int           failed_replays = 0;

  // flits of the packet being sent
  logic [127:0] sending [$];
  bit           replaying = 0;
  int           replay_index = 0;
  bit           idle_before_replay = 0;

  // credits toward the card
  int           credit_limit [3] = '{0, 0, 0};
  int           credit_used [3] = '{0, 0, 0};
  int           credit_returned [3] = '{0, 0, 0};

  // receive side
  int           expected_seq = 0;
  int           last_accepted = 255;
  bit           nak = 0;
  bit           resync = 0;
  int           nak_hidden = 0;
  bit           nak_unsent = 0;
  int           corrupted_flits_left = 0;
  int           returned_to_card [3] = '{0, 0, 0};
  int           pending_free [3] = '{0, 0, 0};
  logic [127:0] rx_packets [$];
  int           rx_packet_lengths [$];

  // packet being received
  logic [127:0] rx_header;
  logic [127:0] rx_body [10];
  int           rx_body_expected = -1;
  int           rx_body_count = 0;

  // ---------------------------------------------------------------- testbench interface
  task automatic send_packet(input logic [127:0] header, input logic [127:0] body [10], input int body_flits);
    int cls;
    cls = int'(header[124:123]) < 3 ? int'(header[124:123]) : 0;
    tx_queue[cls].push_back(header);
    for (int f = 0; f < body_flits; f++)
      tx_queue[cls].push_back(body[f]);
    tx_queue_lengths[cls].push_back(body_flits);
    tx_queue_order[cls].push_back(tx_order);
    tx_order++;
  endtask

  function automatic int received_count();
    return rx_packet_lengths.size();
  endfunction

  // pop one received packet and free its credit
  task automatic receive_packet(output logic [127:0] header, output logic [127:0] body [10], output int body_flits);
    int cls;
    header = rx_packets.pop_front();
    body_flits = rx_packet_lengths.pop_front();
    for (int f = 0; f < body_flits; f++)
      body[f] = rx_packets.pop_front();
    cls = int'(header[124:123]);
    if (cls < 3)
      pending_free[cls]++;
  endtask

  function automatic bit is_up();
    return state == UP;
  endfunction

  function automatic int queued_packets();
    return tx_queue_lengths[0].size() + tx_queue_lengths[1].size() + tx_queue_lengths[2].size()
         + replay_lengths.size();
  endfunction

  // A side has had INIT once it has received a good INIT flit since its search began.
  function automatic bit had_init();
    return state == UP || (state == INIT && init_received);
  endfunction

  // start the search, or start it again from the beginning
  task automatic start_search();
    rx_trained = 0;
    good_training = 0;
    training_sent = 0;
    minimum_sent = 0;
    search_flits = 0;
    bad_run = 0;
    init_sent = 0;
    init_received = 0;
    init_answered = 0;
    init_had_sent = 0;
    aligned = 0;
    for (int lane = 0; lane < 8; lane++)
      lane_found[lane] = 0;
    searches++;
  endtask

  // a restart of this side by one of the rules
  task automatic restart(input string why);
    $display("%0t %s: restart (%s)", $time, NAME, why);
    last_restart = why;
    restarts++;
    companion_reset();
  endtask

  // companion reset: forget everything, send a break and train again
  task automatic companion_reset();
    rx_body_expected = -1;
    rx_body_count = 0;
    state = BREAK;
    break_sent = 0;
    rx_trained = 0;
    good_training = 0;
    training_sent = 0;
    minimum_sent = 0;
    search_flits = 0;
    bad_run = 0;
    quiet_flits = 0;
    init_sent = 0;
    init_received = 0;
    init_answered = 0;
    init_had_sent = 0;
    for (int c = 0; c < 3; c++) begin
      tx_queue[c].delete();
      tx_queue_lengths[c].delete();
      tx_queue_order[c].delete();
    end
    replay_headers.delete();
    replay_bodies.delete();
    replay_lengths.delete();
    replay_seqs.delete();
    sending.delete();
    replaying = 0;
    next_seq = 0;
    peer_ack = 255;
    replay_from_ack = -1;
    failed_replays = 0;
    expected_seq = 0;
    last_accepted = 255;
    nak = 0;
    resync = 0;
    nak_hidden = 0;
    nak_unsent = 0;
    corrupted_flits_left = 0;
    wire_expected = -1;
    wire_packet.delete();
    rx_packets.delete();
    rx_packet_lengths.delete();
    for (int c = 0; c < 3; c++) begin
      credit_limit[c] = 0;
      credit_used[c] = 0;
      credit_returned[c] = 0;
      returned_to_card[c] = 0;
      pending_free[c] = 0;
    end
    trainings++;
  endtask

  // ---------------------------------------------------------------- flit builders
  function automatic logic [127:0] link_fields(input logic [127:0] flit);
    logic [127:0] f;
    f = flit;
    f[125] = nak && nak_hidden == 0;
    f[59:52] = 8'(last_accepted);
    f[51:46] = 6'(returned_to_card[0]);
    f[45:40] = 6'(returned_to_card[1]);
    f[39:34] = 6'(returned_to_card[2]);
    return f;
  endfunction

  function automatic logic [127:0] idle_flit();
    logic [127:0] f;
    f = '0;
    f = link_fields(f);
    // during a replay the next packet is the one being replayed
    f[67:60] = 8'(replaying && replay_index < replay_seqs.size() ? replay_seqs[replay_index] : next_seq);
    f[31:0] = crc_bits(32'hFFFFFFFF, f, 96);
    return f;
  endfunction

  function automatic logic [127:0] init_flit();
    logic [127:0] f;
    f = '0;
    f[127:126] = 2'b10;
    f[125:120] = 6'(RX_REQ_LIMIT);
    f[119:114] = 6'(RX_WB_LIMIT);
    f[113:108] = 6'(RX_RSP_LIMIT);
    f[107] = had_bit_rule && init_received;
    f[31:0] = crc_bits(32'hFFFFFFFF, f, 96);
    return f;
  endfunction

  // load a packet (header + body) into 'sending' with fresh link fields and CRC
  task automatic load_packet(input logic [127:0] header, input logic [127:0] body [10], input int body_flits, input int seq);
    logic [127:0] h;
    h = link_fields(header);
    h[127:126] = 2'b01;
    h[67:60] = 8'(seq);
    h[33:32] = 2'b00;
    h[31:0] = packet_crc(h, body, body_flits);
    sending.push_back(h);
    for (int f = 0; f < body_flits; f++)
      sending.push_back(body[f]);
  endtask

  // choose the next flit to put on the wire
  task automatic next_flit(output logic [127:0] flit, output int kind);
    logic [127:0] body [10];
    kind = 0;
    if (state == BREAK) begin
      flit = '0;
      kind = 5;
      break_sent++;
      if (break_sent >= break_flits) begin
        state = TRAIN;
        start_search();
      end
      return;
    end
    if (state == TRAIN) begin
      flit = TRAINING;
      kind = 3;
      training_sent++;
      if (rx_trained)
        minimum_sent++;
      if (rx_trained && minimum_sent >= training_flits && !break_now)
        state = INIT;
      return;
    end
    if (state == INIT) begin
      flit = init_flit();
      init_sent++;
      kind = 2;
      if (flit[107])
        init_had_sent++;
      if (had_bit_rule ? init_answered && init_had_sent >= 16 : init_received && init_sent >= 16)
        state = UP;
      return;
    end

    // continue a packet
    if (sending.size() != 0) begin
      flit = sending.pop_front();
      kind = 4;
      return;
    end

    // send a new nak first on an idle flit
    if (nak_on_idle && nak && nak_hidden == 0 && nak_unsent) begin
      flit = idle_flit();
      kind = 0;
      return;
    end

    // replay the next buffered packet
    if (replaying) begin
      if (idle_before_replay) begin
        idle_before_replay = 0;
        flit = idle_flit();
        kind = 0;
        return;
      end
      if (replay_index < replay_lengths.size()) begin
        for (int f = 0; f < replay_lengths[replay_index]; f++)
          body[f] = replay_bodies[replay_index * 10 + f];
        load_packet(replay_headers[replay_index], body, replay_lengths[replay_index], replay_seqs[replay_index]);
        replay_index++;
        flit = sending.pop_front();
        kind = 1;
        return;
      end
      replaying = 0;
    end

    // Start the oldest new packet whose class has a credit. The classes never wait on each
    // other, so a REQ packet without a credit cannot hold back a recall answer behind it.
    if (replay_lengths.size() < 48) begin
      int cls;
      cls = -1;
      for (int c = 0; c < 3; c++)
        if (tx_queue_lengths[c].size() != 0 && credit_used[c] - credit_returned[c] < credit_limit[c])
          if (cls < 0 || tx_queue_order[c][0] < tx_queue_order[cls][0])
            cls = c;
      if (cls >= 0) begin
        logic [127:0] header;
        int body_flits;
        header = tx_queue[cls].pop_front();
        body_flits = tx_queue_lengths[cls].pop_front();
        void'(tx_queue_order[cls].pop_front());
        for (int f = 0; f < body_flits; f++)
          body[f] = tx_queue[cls].pop_front();
        credit_used[cls]++;
        replay_headers.push_back(header);
        for (int f = 0; f < 10; f++)
          replay_bodies.push_back(f < body_flits ? body[f] : '0);
        replay_lengths.push_back(body_flits);
        replay_seqs.push_back(next_seq);
        load_packet(header, body, body_flits, next_seq);
        next_seq = (next_seq + 1) % 256;
        packets_sent++;
        flit = sending.pop_front();
        kind = 1;
        return;
      end
    end

    flit = idle_flit();
    kind = 0;
  endtask

  // ---------------------------------------------------------------- acknowledge and replay
  task automatic take_ack(input int ack);
    if (!ahead(ack, peer_ack, 256))
      return;
    while (replay_seqs.size() != 0 && ((ack - replay_seqs[0] + 256) % 256) < 128) begin
      void'(replay_headers.pop_front());
      for (int f = 0; f < 10; f++)
        void'(replay_bodies.pop_front());
      void'(replay_lengths.pop_front());
      void'(replay_seqs.pop_front());
      if (replaying && replay_index > 0)
        replay_index--;
    end
    peer_ack = ack;
    ack_stalled = 0;
    failed_replays = 0;
    replay_from_ack = -1;
  endtask

  task automatic start_replay(input bit timer);
    if (replay_lengths.size() == 0)
      return;
    replaying = 1;
    replay_index = 0;
    idle_before_replay = 1;
    replays++;
    failed_replays++;
    if (timer)
      replay_timeouts++;
    if (failed_replays >= 8)
      restart("eight failed replays");
  endtask

  task automatic take_credits(input logic [127:0] flit);
    int value;
    for (int c = 0; c < 3; c++) begin
      value = int'(flit[51 - 6*c -: 6]);
      if (ahead(value, credit_returned[c] % 64, 64))
        credit_returned[c] += (value - credit_returned[c] % 64 + 64) % 64;
    end
  endtask

  // ---------------------------------------------------------------- receive a flit

  // Before a good INIT, 32 flits in a row that are neither good training nor good INIT mean
  // that the card's words have moved. They are not counted in the search or during a break.
  function automatic bit counts_bad_flits();
    return rx_trained && !break_now &&
           (state == TRAIN || (state == INIT && !init_received && !deaf_in_init));
  endfunction

  // count one bad flit; true when it restarted the side
  task automatic count_bad_flit(output bit restarted);
    restarted = 0;
    if (!counts_bad_flits())
      return;
    bad_run++;
    if (bad_run >= bad_limit) begin
      restart($sformatf("%0d bad flits in a row before INIT", bad_limit));
      restarted = 1;
    end
  endtask

  task automatic flag_error(input string what);
    crc_errors++;
    if (!nak) begin
      naks_sent++;
      nak_hidden = nak_delay_flits;
      nak_unsent = 1;
    end
    nak = 1;
    resync = 1;
    rx_body_expected = -1;
    $display("%0t %s: receive error (%s), asking for a replay from %0d", $time, NAME, what, (last_accepted + 1) % 256);
  endtask

  // flip a bit of a received flit, as a wire error on the card's transmit lanes would
  function automatic logic [127:0] received_error(input logic [127:0] flit);
    logic [127:0] f;
    f = flit;
    if (!rx_trained || f == TRAINING)
      return f;
    if (rx_body_expected >= 0) begin
      if (corrupt_received_data > 0) begin
        f[13] = ~f[13];
        corrupt_received_data--;
      end
    end else if (f[127:126] == 2'b01 && corrupt_received_header > 0) begin
      f[110] = ~f[110];
      corrupt_received_header--;
    end else if (f[127:126] == 2'b01 && miss_received_header > 0) begin
      f[126] = 1'b0;
      miss_received_header--;
    end else if (f[127:126] == 2'b00 && corrupt_received_idle > 0) begin
      f[50] = ~f[50];
      corrupt_received_idle--;
    end else if (f[127:126] == 2'b10 && corrupt_received_init > 0) begin
      if (f[107])
        corrupt_received_init--;
      f[100] = ~f[100];
    end
    return f;
  endfunction

  task automatic receive_flit(input logic [127:0] wire_flit);
    logic [127:0] flit;
    flit = received_error(wire_flit);
    if (state == BREAK)
      return;

    if (flit == TRAINING || (flit[127:126] == 2'b10 && crc_bits(32'hFFFFFFFF, flit, 96) == flit[31:0]))
      bad_run = 0;
    else begin
      bit restarted;
      count_bad_flit(restarted);
      if (restarted)
        return;
    end

    // out of step while training: look for the word again
    if (state == TRAIN && flit != TRAINING && !rx_trained) begin
      aligned = 0;
      for (int lane = 0; lane < 8; lane++)
        lane_found[lane] = 0;
      return;
    end

    training_decoded = flit == TRAINING;

    // training after INIT: the card has restarted
    if (flit == TRAINING) begin
      if (had_init()) begin
        restart("training seen after INIT");
        return;
      end
      good_training++;
      if (good_training >= 64)
        rx_trained = 1;
      return;
    end
    if (!rx_trained)
      return;
    good_training = 0;

    // data flits of a packet
    if (rx_body_expected >= 0) begin
      rx_body[rx_body_count] = flit;
      rx_body_count++;
      if (rx_body_count == rx_body_expected)
        finish_packet();
      return;
    end

    case (flit[127:126])
      2'b10: begin
        if (crc_bits(32'hFFFFFFFF, flit, 96) == flit[31:0]) begin
          credit_limit[0] = int'(flit[125:120]);
          credit_limit[1] = int'(flit[119:114]);
          credit_limit[2] = int'(flit[113:108]);
          init_received = 1;
          if (flit[107])
            init_answered = 1;
          quiet_flits = 0;
        end
      end
      2'b00: begin
        if (crc_bits(32'hFFFFFFFF, flit, 96) != flit[31:0]) begin
          if (!resync)
            flag_error("idle CRC");
          return;
        end
        resync = 0;
        quiet_flits = 0;
        init_answered = 1;
        take_ack(int'(flit[59:52]));
        take_credits(flit);
        if (flit[125] && int'(flit[59:52]) != replay_from_ack) begin
          replay_from_ack = int'(flit[59:52]);
          start_replay(0);
        end
        if (!nak && int'(flit[67:60]) != expected_seq && ahead(int'(flit[67:60]), expected_seq, 256))
          flag_error("sequence gap on idle");
      end
      2'b01: begin
        if (resync)
          return;
        rx_header = flit;
        rx_body_expected = body_length(flit);
        rx_body_count = 0;
        if (rx_body_expected == 0)
          finish_packet();
      end
      default: ;
    endcase
  endtask

  task automatic finish_packet();
    int seq, cls;
    rx_body_expected = -1;
    if (packet_crc(rx_header, rx_body, rx_body_count) != rx_header[31:0]) begin
      flag_error("packet CRC");
      return;
    end
    quiet_flits = 0;
    init_answered = 1;
    take_ack(int'(rx_header[59:52]));
    take_credits(rx_header);
    if (rx_header[125] && int'(rx_header[59:52]) != replay_from_ack) begin
      replay_from_ack = int'(rx_header[59:52]);
      start_replay(0);
    end
    seq = int'(rx_header[67:60]);
    if (seq != expected_seq) begin
      if (!nak && ahead(seq, expected_seq, 256))
        flag_error("sequence gap");
      return;
    end
    nak = 0;
    nak_unsent = 0;
    last_accepted = seq;
    expected_seq = (seq + 1) % 256;
    cls = int'(rx_header[124:123]);
    rx_packets.push_back(rx_header);
    for (int f = 0; f < rx_body_count; f++)
      rx_packets.push_back(rx_body[f]);
    rx_packet_lengths.push_back(rx_body_count);
    packets_received++;
  endtask

  // ---------------------------------------------------------------- card's flits at the pins
  // While log_wire is set, a decoder apart from the receiver follows the card's packets at the
  // pins, so that it keeps the packet boundaries while the receiver ignores flits. A good idle
  // flit inside a packet ends the packet, as it ends a receiver's ignoring, because a side may
  // cut a packet short for its replay. The decoder finds its step at the first good idle flit.
  localparam int WIRE_IDLE = 0, WIRE_BAD = 1, WIRE_HEADER = 2, WIRE_DATA = 3;

  typedef struct {
    real start_ps;
    int  role;
    int  position;
    int  length;
    bit  nak;
    int  seq;
    bit  good;
  } wire_flit_t;

  wire_flit_t   wire_log [$];
  wire_flit_t   wire_packet [$];
  logic [127:0] wire_header;
  logic [127:0] wire_body [10];
  int           wire_expected = -1;
  int           wire_count = 0;

  // close the packet being decoded, whole or cut short, and log its flits
  task automatic wire_close();
    bit good;
    good = wire_count == wire_expected && packet_crc(wire_header, wire_body, wire_count) == wire_header[31:0];
    wire_packet[0].good = good;
    foreach (wire_packet[i]) begin
      wire_packet[i].length = wire_count + 1;
      wire_log.push_back(wire_packet[i]);
    end
    wire_packet.delete();
    wire_expected = -1;
  endtask

  task automatic wire_decode(input logic [127:0] flit, input real start_ps);
    wire_flit_t entry;
    bit idle_good;
    idle_good = flit[127:126] == 2'b00 && crc_bits(32'hFFFFFFFF, flit, 96) == flit[31:0];
    entry.start_ps = start_ps;
    entry.nak = flit[125];
    entry.seq = int'(flit[67:60]);
    entry.position = 0;
    entry.length = 1;
    entry.good = 0;
    if (wire_expected > 0) begin
      if (!idle_good) begin
        entry.role = WIRE_DATA;
        wire_count++;
        entry.position = wire_count;
        wire_body[wire_count - 1] = flit;
        wire_packet.push_back(entry);
        if (wire_count == wire_expected)
          wire_close();
        return;
      end
      wire_close();
    end
    case (flit[127:126])
      2'b00: begin
        entry.role = idle_good ? WIRE_IDLE : WIRE_BAD;
        entry.good = idle_good;
        wire_log.push_back(entry);
      end
      2'b01: begin
        entry.role = WIRE_HEADER;
        wire_header = flit;
        wire_expected = body_length(flit);
        wire_count = 0;
        wire_packet.delete();
        wire_packet.push_back(entry);
        if (wire_expected == 0)
          wire_close();
      end
      default: begin
        entry.role = WIRE_BAD;
        wire_expected = -1;
        wire_packet.delete();
        wire_log.push_back(entry);
      end
    endcase
  endtask

  // start of the first good idle flit after a time that carries a sequence number
  function automatic bit wire_find_idle(input real after_ps, input int seq, output real start_ps);
    foreach (wire_log[i])
      if (wire_log[i].start_ps > after_ps && wire_log[i].role == WIRE_IDLE && (seq < 0 || wire_log[i].seq == seq)) begin
        start_ps = wire_log[i].start_ps;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // start of the first good header or idle flit after a time that carries nak
  function automatic bit wire_find_nak(input real after_ps, output real start_ps, output int role);
    foreach (wire_log[i])
      if (wire_log[i].start_ps > after_ps && wire_log[i].good && wire_log[i].nak
          && (wire_log[i].role == WIRE_IDLE || wire_log[i].role == WIRE_HEADER)) begin
        start_ps = wire_log[i].start_ps;
        role = wire_log[i].role;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // the nak of the card's last good header or idle flit
  function automatic bit wire_last_nak();
    for (int i = wire_log.size() - 1; i >= 0; i--)
      if (wire_log[i].good && (wire_log[i].role == WIRE_IDLE || wire_log[i].role == WIRE_HEADER))
        return wire_log[i].nak;
    return 1'b0;
  endfunction

  // The card's flit on the pins at a time: 0 in its own packet, 1 for the header of a packet
  // without data and 2 + position for a flit of a longer packet. -1 while not yet decoded.
  function automatic int wire_slot_at(input real at_ps);
    for (int i = wire_log.size() - 1; i > 0; i--)
      if (wire_log[i].start_ps > at_ps && wire_log[i - 1].start_ps <= at_ps) begin
        wire_flit_t entry;
        entry = wire_log[i - 1];
        if (entry.role == WIRE_HEADER || entry.role == WIRE_DATA)
          return entry.length == 1 ? 1 : 2 + entry.position;
        return 0;
      end
    return -1;
  endfunction

  // ---------------------------------------------------------------- transmit wire
  // The clock is edge-aligned: data and clock change together, one bit each half period.
  real now_ps = 0.0;
  real drift_phase = 0.0;

  logic [7:0] wire_data = '0;

  initial begin
    logic [127:0] flit;
    int kind;
    bit flit_stopped;
    tx_clk = 0;
    forever begin
      next_flit(flit, kind);
      flit_stopped = stop_flits > 0;

      // garbage in place of the flit, on a running clock
      if (garbage_flits > 0) begin
        flit = {$urandom, $urandom, $urandom, $urandom};
        kind = 6;
        garbage_flits--;
      end

      // corrupt one bit after the CRC was computed
      if (kind == 1 && corrupt_next_header > 0) begin
        flit[100] = ~flit[100];
        corrupt_next_header--;
        corrupted_flits_left = sending.size() + 1;
      end else if (kind == 4 && corrupt_next_data > 0) begin
        flit[7] = ~flit[7];
        corrupt_next_data--;
      end else if (kind == 0 && corrupt_next_idle > 0) begin
        flit[40] = ~flit[40];
        corrupt_next_idle--;
      end else if (kind == 2 && corrupt_next_init > 0) begin
        if (flit[107] || !had_bit_rule)
          corrupt_next_init--;
        flit[100] = ~flit[100];
      end

      // sixteen bit times a flit, bit 4j+3 of each word first on lane j
      for (int bit_time = 0; bit_time < 16; bit_time++) begin
        int word, nibble_bit;
        real half;
        word = bit_time / 4;
        nibble_bit = 3 - bit_time % 4;
        half = PERIOD_PS / 2.0 * (1.0 + (PPM + DRIFT_PPM * $sin(drift_phase)) * 1.0e-6);
        now_ps += half;
        drift_phase += 6.283185 * half / DRIFT_TIME_PS;
        #(now_ps - $realtime);
        if (!clock_stopped && !flit_stopped) begin
          tx_clk = ~tx_clk;
          for (int lane = 0; lane < 8; lane++)
            wire_data[lane] = flit[127 - 32*word - 31 + 4*lane + nibble_bit];
        end
      end

      if (flit_stopped)
        stop_flits--;

      // note when a new nak and a spoiled packet have left, at the end of their last bit
      if (state == UP && (kind == 0 || kind == 1) && flit[125] && nak_unsent) begin
        nak_unsent = 0;
        nak_flits++;
        nak_flit_end_ps = now_ps + PERIOD_PS / 2.0;
        nak_flit_kind = kind;
      end
      if (corrupted_flits_left > 0) begin
        corrupted_flits_left--;
        if (corrupted_flits_left == 0) begin
          corrupted_units++;
          corrupted_unit_end_ps = now_ps + PERIOD_PS / 2.0;
        end
      end
      if (nak_hidden > 0 && nak)
        nak_hidden--;

      // free receive credits the testbench released
      if (credit_hold == 0)
        for (int c = 0; c < 3; c++)
          if (pending_free[c] > 0) begin
            pending_free[c]--;
            returned_to_card[c] = (returned_to_card[c] + 1) % 64;
          end

      // search time limit and link error limit, in flit times
      if (state == TRAIN && !rx_trained && !break_now) begin
        search_flits++;
        if (search_flits >= search_limit)
          restart("search not trained in time");
      end
      if (had_init()) begin
        quiet_flits++;
        if (quiet_flits >= error_limit)
          restart($sformatf("%0d flit times without a good flit", error_limit));
      end

      // the forwarded clock from the card, seen on the receive side
      if (rx_clock_seen && !rx_clock_lost && $realtime - last_rx_edge_ps > CLOCK_LOSS_PS) begin
        rx_clock_lost = 1;
        $display("%0t %s: forwarded clock lost", $time, NAME);
      end

      // replay timer, counted in link cycles of four per flit
      if (state == UP && replay_lengths.size() != 0 && !replaying) begin
        ack_stalled += 4;
        if (ack_stalled >= REPLAY_TIMER) begin
          ack_stalled = 0;
          start_replay(1);
        end
      end
    end
  end

  // Delay each lane by its own skew, as a cable with unequal pairs would. Every edge is
  // carried on its own, so a skew may span many bit times.
  logic lane_out [8] = '{8{1'b0}};

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always @(wire_data[lane]) begin
      if (lane_skew_ps[lane] <= 0)
        lane_out[lane] = wire_data[lane];
      else
        fork
          automatic logic value = wire_data[lane];
          automatic int   delay_ps = lane_skew_ps[lane];
          begin
            #(delay_ps);
            lane_out[lane] = value;
          end
        join_none
    end
    assign tx_data[lane] = lane_out[lane];
  end

  // ---------------------------------------------------------------- receive wire
  // Sample a quarter period after each edge of the edge-aligned clock.
  logic [15:0] lane_shift [8];
  int          lane_phase [8];
  bit          lane_found [8];
  int          bit_count = 0;
  bit          aligned = 0;
  int          flit_phase = 0;
  logic [15:0] lane_word [8];
  int          lane_delay [8];
  logic [31:0] lane_history [8];
  int          training_bit [8] = '{-100, -100, -100, -100, -100, -100, -100, -100};
  real last_rx_edge_ps = 0.0;
  real sample_edge_ps [64];
  bit  rx_clock_seen = 0;
  bit  rx_clock_lost = 0;
  int  zero_run [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit  break_now = 0;

  always @(rx_clk) begin
    last_rx_edge_ps = $realtime;
    rx_clock_seen = 1;
    if (rx_clock_lost) begin
      rx_clock_lost = 0;
      restart("forwarded clock returned");
    end
    #(PERIOD_PS / 4.0);
    sample_bits(rx_data);
  end

  // A break is every lane at zero for 64 link cycles, whatever the alignment. A side that has
  // had INIT restarts on it at once. Any other side sends training, holds its search, its time
  // limit and its minimum, and searches again when the break ends.
  task automatic watch_break(input logic [7:0] bits);
    bit all_zero, any_one;
    all_zero = 1;
    any_one = 0;
    for (int lane = 0; lane < 8; lane++) begin
      zero_run[lane] = bits[lane] === 1'b0 ? (zero_run[lane] < BREAK_ZERO_BITS ? zero_run[lane] + 1 : zero_run[lane]) : 0;
      all_zero &= zero_run[lane] >= BREAK_ZERO_BITS;
      any_one |= bits[lane] === 1'b1;
    end
    if (!break_now && all_zero) begin
      break_now = 1;
      breaks_seen++;
      $display("%0t %s: break seen in %s", $time, NAME, state.name());
      // Without INIT the side goes back to training at once and waits for the end.
      if (had_init())
        restart("break seen after INIT");
      else if (state == INIT && !deaf_in_init)
        state = TRAIN;
    end else if (break_now && any_one) begin
      break_now = 0;
      if (state == TRAIN || (state == INIT && !deaf_in_init)) begin
        $display("%0t %s: break ended, searching again", $time, NAME);
        state = TRAIN;
        start_search();
      end
    end
  endtask

  task automatic sample_bits(input logic [7:0] bits);
    int latest;
    bit all_training;
    watch_break(bits);
    bit_count++;
    sample_edge_ps[bit_count % 64] = last_rx_edge_ps;
    all_training = 1;
    for (int lane = 0; lane < 8; lane++) begin
      lane_shift[lane] = {lane_shift[lane][14:0], bits[lane]};
      lane_history[lane] = {lane_history[lane][30:0], bits[lane]};
      if (!aligned && lane_shift[lane] == 16'hF0E2) begin
        lane_found[lane] = 1;
        lane_phase[lane] = bit_count % 16;
      end
      if (lane_history[lane] == 32'hF0E2F0E2)
        training_bit[lane] = bit_count;
      all_training &= bit_count - training_bit[lane] < 16;
    end

    // A card that restarts its transmitter may send training at a new flit phase, which the old
    // alignment never decodes as a training flit, so look for the word on every lane.
    if (aligned && rx_trained && all_training && !training_decoded && had_init()) begin
      restart("training seen at a new flit phase after INIT");
      return;
    end
    if (aligned && rx_trained && all_training && !training_decoded) begin
      $display("%0t %s: training at a new flit phase, aligning again", $time, NAME);
      aligned = 0;
      for (int lane = 0; lane < 8; lane++)
        lane_found[lane] = 0;
    end

    // align once every lane has shown the training word; a trained side that has lost its
    // alignment gets no good flit, so each flit time counts as a bad flit
    if (!aligned) begin
      bit all_found;
      all_found = 1;
      for (int lane = 0; lane < 8; lane++)
        all_found &= lane_found[lane];
      if (!all_found) begin
        if (bit_count % 16 == 0) begin
          bit restarted;
          count_bad_flit(restarted);
        end
        return;
      end
      latest = lane_phase[0];
      for (int lane = 1; lane < 8; lane++) begin
        int difference;
        difference = (lane_phase[lane] - lane_phase[0] + 24) % 16 - 8;
        if (lane_phase[0] + difference > latest)
          latest = lane_phase[0] + difference;
      end
      for (int lane = 0; lane < 8; lane++) begin
        int difference;
        difference = (lane_phase[lane] - lane_phase[0] + 24) % 16 - 8;
        lane_delay[lane] = latest - (lane_phase[0] + difference);
      end
      flit_phase = (latest + 160) % 16;
      aligned = 1;
      training_decoded = 1;
      return;
    end

    // assemble a flit at each flit boundary
    if (bit_count % 16 == flit_phase) begin
      logic [127:0] flit;
      int earliest;
      for (int lane = 0; lane < 8; lane++) begin
        logic [15:0] bits16;
        bits16 = 16'(lane_history[lane] >> lane_delay[lane]);
        for (int b = 0; b < 16; b++) begin
          int word, nibble_bit;
          word = b / 4;
          nibble_bit = 3 - b % 4;
          flit[127 - 32*word - 31 + 4*lane + nibble_bit] = bits16[15 - b];
        end
      end

      // the flit started at the edge of its first bit on the earliest lane
      earliest = 0;
      for (int lane = 0; lane < 8; lane++)
        if (lane_delay[lane] > earliest)
          earliest = lane_delay[lane];
      if (log_wire && had_init() && flit != TRAINING)
        wire_decode(flit, sample_edge_ps[(bit_count - 15 - earliest + 640) % 64]);
      else if (wire_expected >= 0) begin
        wire_expected = -1;
        wire_packet.delete();
      end
      receive_flit(flit);
    end
  endtask

  // A stopped clock stops both ends' gearing where it stands, so the alignment is kept. A card
  // that restarts sends a break, and a restart of this side starts its search again.

endmodule
