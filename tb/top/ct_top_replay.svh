// NAK replay timing at the pins

localparam real REPLAY_FLIT_PS = 33_333.333;
// the card's limits: replay idle flit after a nak, own nak after a bad unit
localparam real REPLAY_CARD_LIMIT [2] = '{11.0, 13.0};
localparam int  REPLAY_SLOTS = 11;
localparam string REPLAY_SLOT_NAME [REPLAY_SLOTS] = '{
  "an idle flit", "a header-only packet", "the header", "data flit 1", "data flit 2",
  "data flit 3", "data flit 4", "data flit 5", "data flit 6", "data flit 7", "data flit 8"};

// one partner or agent by side
`define CT_SIDE(side, member) ((side) == HOST ? host.member : device.member)
`define CT_SIDE_SET(side, member, value) \
  if ((side) == HOST) host.member = (value); else device.member = (value);
`define CT_SIDE_DO(side, call) \
  if ((side) == HOST) host.call; else device.call;

bit  replay_streaming = 1'b0;
bit  replay_held = 1'b0;
int  replay_lines [2][$];

// figures of each link: 0 the partner's nak to the card's replay idle flit, 1 the partner's
// spoiled packet to the card's nak
real replay_times [2][2][$];
int  replay_slot_counts [2][2][REPLAY_SLOTS];
real replay_slot_worst [2][2][REPLAY_SLOTS];
int  replay_unanswered [2][2];
int  replay_unrestored [2][2];
int  replay_notes [2][2];
int  replay_other_idle [2];

// Keep the card's answers coming on one link: host RD_SHARED and RD_NC, device RD_OWN and
// RD_NC, each answered with RSP_DATA. A device line that it owns is given back first.
task automatic replay_stream(input int side);
  int line, tag;
  while (replay_streaming) begin
    if (replay_held || `CT_SIDE(side, outstanding) >= 32 || !`CT_SIDE(side, is_up())) begin
      wait_cycles(1);
      continue;
    end
    line = replay_lines[side][$urandom_range(0, replay_lines[side].size() - 1)];
    if (`CT_SIDE(side, line_busy(line))) begin
      #(2 * NS);
      continue;
    end
    if (side == HOST)
      post(HOST, $urandom_range(0, 1) == 0 ? OP_RD_SHARED : OP_RD_NC, line, '0, tag);
    else if (device.state_of(line) != 0)
      give_back(DEVICE, line, tag);
    else
      post(DEVICE, $urandom_range(0, 3) == 0 ? OP_RD_OWN : OP_RD_NC, line, '0, tag);
    #(2 * NS);
  end
endtask

// wait for a condition polled every core cycle; false when the limit ran out
`define CT_REPLAY_WAIT(condition, limit_us, reached) \
  begin \
    longint replay_wait_end; \
    replay_wait_end = $time + (limit_us) * US; \
    while (!(condition) && $time < replay_wait_end) \
      @(posedge core_clk); \
    reached = (condition); \
  end

function automatic bit replay_partner_calm(input int side);
  return `CT_SIDE(side, link.is_up()) && !`CT_SIDE(side, link.nak) && !`CT_SIDE(side, link.resync)
      && !`CT_SIDE(side, link.replaying) && `CT_SIDE(side, link.miss_received_header) == 0
      && `CT_SIDE(side, link.corrupt_next_header) == 0 && !`CT_SIDE(side, link.wire_last_nak());
endfunction

task automatic replay_record(input int side, input int figure, input real flits, input int slot,
                             input string what);
  replay_times[side][figure].push_back(flits);
  if (slot >= 0) begin
    replay_slot_counts[side][figure][slot]++;
    if (flits > replay_slot_worst[side][figure][slot])
      replay_slot_worst[side][figure][slot] = flits;
  end
  if (flits > REPLAY_CARD_LIMIT[figure] && replay_notes[side][figure] < 12) begin
    replay_notes[side][figure]++;
    note($sformatf("%s: %s link: %s after %0.1f flit times, the card sending %s at the start", test_name,
                   link_side_name(side), what, flits, slot >= 0 ? REPLAY_SLOT_NAME[slot] : "an unknown flit"));
  end
endtask

// The partner misses the header of one of the card's packets, sets nak after 0 to 11 flit
// times, and sends it first on an idle flit. The time runs from the end of that idle flit to the
// start of the card's replay idle flit, which carries the sequence number that the partner
// expects.
task automatic replay_nak_trial(input int side);
  int  earlier, expected, slot;
  real end_ps, start_ps, first_ps;
  bit  reached;

  `CT_REPLAY_WAIT(replay_partner_calm(side), 50, reached)
  if (!reached) begin
    replay_unanswered[side][0]++;
    return;
  end
  wait_cycles($urandom_range(0, 20));
  `CT_SIDE_DO(side, link.wire_log.delete())
  earlier = `CT_SIDE(side, link.nak_flits);
  `CT_SIDE_SET(side, link.nak_delay_flits, $urandom_range(0, 11))
  `CT_SIDE_SET(side, link.miss_received_header, 1)

  `CT_REPLAY_WAIT(`CT_SIDE(side, link.nak_flits) != earlier, 20, reached)
  if (!reached || `CT_SIDE(side, link.nak_flit_kind) != 0) begin
    replay_unanswered[side][0]++;
    `CT_SIDE_SET(side, link.miss_received_header, 0)
    return;
  end
  end_ps = `CT_SIDE(side, link.nak_flit_end_ps);
  expected = `CT_SIDE(side, link.expected_seq);

  `CT_REPLAY_WAIT(`CT_SIDE(side, link.wire_find_idle(end_ps, expected, start_ps)), 20, reached)
  if (!reached) begin
    replay_unanswered[side][0]++;
    note($sformatf("%s: %s link: no replay idle flit with seq %0d after the nak", test_name,
                   link_side_name(side), expected));
  end else begin
    slot = `CT_SIDE(side, link.wire_slot_at(end_ps));
    if (`CT_SIDE(side, link.wire_find_idle(end_ps, -1, first_ps)) && first_ps < start_ps) begin
      replay_other_idle[side]++;
      if (replay_other_idle[side] <= 12)
        note($sformatf("%s: %s link: a good idle flit with another seq %0.2f flit times after the nak, the replay idle flit after %0.2f", test_name,
                       link_side_name(side), (first_ps - end_ps) / REPLAY_FLIT_PS,
                       (start_ps - end_ps) / REPLAY_FLIT_PS));
    end
    replay_record(side, 0, (start_ps - end_ps) / REPLAY_FLIT_PS, slot, "replay idle flit");
  end

  // the replay restores the stream once the missed packet is accepted
  `CT_REPLAY_WAIT(!`CT_SIDE(side, link.nak), 50, reached)
  if (!reached)
    replay_unrestored[side][0]++;
endtask

// The partner spoils the header of one of its own packets, sent at a random time against the
// card's stream. The time runs from the end of that packet to the start of the card's next good
// header or idle flit that carries nak.
task automatic replay_card_nak_trial(input int side);
  int  earlier, line, tag, role, slot;
  real end_ps, start_ps;
  bit  reached;

  `CT_REPLAY_WAIT(replay_partner_calm(side), 50, reached)
  if (!reached) begin
    replay_unanswered[side][1]++;
    return;
  end

  // hold the stream so that the spoiled header is the command posted here
  replay_held = 1'b1;
  #($urandom_range(0, 12 * 33_333));
  do
    line = replay_lines[side][$urandom_range(0, replay_lines[side].size() - 1)];
  while (`CT_SIDE(side, line_busy(line)) || (side == DEVICE && device.state_of(line) != 0));
  `CT_SIDE_DO(side, link.wire_log.delete())
  earlier = `CT_SIDE(side, link.corrupted_units);
  `CT_SIDE_SET(side, link.corrupt_next_header, 1)
  post(side, OP_RD_NC, line, '0, tag);

  `CT_REPLAY_WAIT(`CT_SIDE(side, link.corrupted_units) != earlier, 20, reached)
  replay_held = 1'b0;
  if (!reached) begin
    replay_unanswered[side][1]++;
    `CT_SIDE_SET(side, link.corrupt_next_header, 0)
    return;
  end
  end_ps = `CT_SIDE(side, link.corrupted_unit_end_ps);

  `CT_REPLAY_WAIT(`CT_SIDE(side, link.wire_find_nak(end_ps, start_ps, role)), 20, reached)
  if (!reached) begin
    replay_unanswered[side][1]++;
    note($sformatf("%s: %s link: no nak from the card after the spoiled packet", test_name,
                   link_side_name(side)));
  end else begin
    slot = `CT_SIDE(side, link.wire_slot_at(end_ps));
    replay_record(side, 1, (start_ps - end_ps) / REPLAY_FLIT_PS, slot,
                  role == 0 ? "the card's nak on an idle flit" : "the card's nak on a header");
  end

  // the partner's replay is accepted once the card's flits carry no nak again
  `CT_REPLAY_WAIT(!`CT_SIDE(side, link.wire_last_nak()) && !`CT_SIDE(side, link.replaying), 50, reached)
  if (!reached)
    replay_unrestored[side][1]++;
endtask

// every flit of a 9-flit packet seen at the start of the measurement
function automatic bit replay_covered(input int side, input int figure);
  for (int slot = 2; slot < REPLAY_SLOTS; slot++)
    if (replay_slot_counts[side][figure][slot] == 0)
      return 1'b0;
  return 1'b1;
endfunction

task automatic replay_report(input int side, input int figure, input int least);
  real low, high, sum, mean;
  int  count;
  string what, slots;
  what = figure == 0 ? "partner's nak to the card's replay idle flit"
                     : "partner's spoiled packet to the card's nak";
  count = replay_times[side][figure].size();
  low = 1.0e9;
  high = 0.0;
  sum = 0.0;
  foreach (replay_times[side][figure][i]) begin
    real value;
    value = replay_times[side][figure][i];
    sum += value;
    if (value < low)
      low = value;
    if (value > high)
      high = value;
  end
  mean = count == 0 ? 0.0 : sum / count;
  if (count == 0)
    low = 0.0;
  note($sformatf("%s: %s link, %s: %0d measured, min %0.2f, mean %0.2f, max %0.2f flit times", test_name,
                 link_side_name(side), what, count, low, mean, high));
  slots = "";
  for (int slot = 0; slot < REPLAY_SLOTS; slot++)
    slots = {slots, $sformatf("%s%s %0d (max %0.2f)", slot == 0 ? "" : ", ", REPLAY_SLOT_NAME[slot],
                              replay_slot_counts[side][figure][slot], replay_slot_worst[side][figure][slot])};
  note($sformatf("%s: %s link, %s, by the card's flit at the start: %s", test_name,
                 link_side_name(side), what, slots));

  check(count >= least && replay_unanswered[side][figure] == 0 && replay_unrestored[side][figure] == 0,
        $sformatf("%s: %s link: %s measured %0d times (at least %0d), %0d not answered, %0d without recovery", test_name,
                  link_side_name(side), what, count, least, replay_unanswered[side][figure],
                  replay_unrestored[side][figure]));
  check(replay_covered(side, figure),
        $sformatf("%s: %s link: %s measured from every flit of the card's 9-flit packets", test_name,
                  link_side_name(side), what));
  check(count > 0 && high <= REPLAY_CARD_LIMIT[figure],
        $sformatf("%s: %s link: %s within %0.0f flit times every time (max %0.2f)", test_name,
                  link_side_name(side), what, REPLAY_CARD_LIMIT[figure], high));
endtask

// Measure one figure on one link under a stream of the card's answers
task automatic replay_link(input int side, input int figure, input int least);
  int  limit, trainings, events;
  int  seen [int];
  limit = 3 * least;
  trainings = `CT_SIDE(side, link.trainings);
  events = stat_link_events;

  // lines of this link alone, so that no recall joins the stream
  replay_lines[side].delete();
  foreach (replay_lines[1 - side][i])
    seen[replay_lines[1 - side][i]] = 1;
  while (replay_lines[side].size() < 256) begin
    int line;
    line = pick_line(-1);
    if (!seen.exists(line)) begin
      seen[line] = 1;
      replay_lines[side].push_back(line);
    end
  end

  note($sformatf("%s: %s link: stream of RSP_DATA, the partner's decoder follows the card's flits", test_name,
                 link_side_name(side)));
  `CT_SIDE_SET(side, max_outstanding, 32)
  `CT_SIDE_SET(side, link.log_wire, 1)
  `CT_SIDE_SET(side, link.nak_on_idle, 1)
  replay_streaming = 1'b1;
  fork
    replay_stream(side);
  join_none
  #(10 * US);

  if (figure == 0) begin
    note($sformatf("%s: %s link: the partner misses the card's headers", test_name, link_side_name(side)));
    for (int trial = 0; trial < limit && (trial < least || !replay_covered(side, 0)); trial++)
      replay_nak_trial(side);
  end else begin
    note($sformatf("%s: %s link: the partner spoils its own headers", test_name, link_side_name(side)));
    for (int trial = 0; trial < limit && (trial < least || !replay_covered(side, 1)); trial++)
      replay_card_nak_trial(side);
  end

  replay_streaming = 1'b0;
  `CT_SIDE_SET(side, link.nak_delay_flits, 0)
  `CT_SIDE_SET(side, link.nak_on_idle, 0)
  wait_agents_idle(400);
  `CT_SIDE_SET(side, link.log_wire, 0)
  `CT_SIDE_DO(side, link.wire_log.delete())

  if (figure == 0)
    note($sformatf("%s: %s link: %0d replays began after another good idle flit of the card", test_name,
                   link_side_name(side), replay_other_idle[side]));
  replay_report(side, figure, least);
  check(`CT_SIDE(side, link.trainings) == trainings && stat_link_events == events,
        $sformatf("%s: %s link stays up (%0d partner trainings, %0d link changes)", test_name,
                  link_side_name(side), `CT_SIDE(side, link.trainings) - trainings, stat_link_events - events));
endtask

// figure 0 for nak_replay_time, 1 for nak_send_time
task automatic test_nak_time(input int figure);
  int least;
  least = 72;
  void'($value$plusargs("naks=%d", least));
  replay_link(HOST, figure, least);
  replay_link(DEVICE, figure, least);
endtask

function automatic bit replay_test_exists(input string name);
  return name == "nak_replay_time" || name == "nak_send_time";
endfunction

initial begin
  wait (card_ready);
  if (replay_test_exists(test_name)) begin
    test_nak_time(test_name == "nak_send_time");
    test_done = 1'b1;
  end
end

`undef CT_REPLAY_WAIT
`undef CT_SIDE_SET
`undef CT_SIDE_DO
`undef CT_SIDE
