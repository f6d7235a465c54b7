// Tests of recall answers and response address fields

// ------------------------------------------------------------ stray recall answers
typedef struct {
  logic [127:0] header;
  line_t        data;
} stray_t;

function automatic string answer_name(input int answer);
  if (answer == ANS_DATA)
    return "DATA";
  if (answer == ANS_CLEAN)
    return "CLEAN";
  return "GONE";
endfunction

// The device owns two lines of each slice and has modified every other one. The host then reads
// each with RD_OWN, and the device holds its answers to the snoops, which are returned in
// arrival order.
task automatic hold_device_snoops(input string label, output int lines [$], output stray_t held [$]);
  int tag, recalls_before, data_answers, clean_answers, bad_tags;
  stray_t answer;
  lines.delete();
  held.delete();
  for (int i = 0; i < 8; i++)
    lines.push_back(fresh_line(i % 4));
  acquire(DEVICE, lines, 1);
  foreach (lines[i])
    if (i % 2 == 0)
      modify(DEVICE, lines[i]);

  // host reads whose snoops the device holds
  device.hold_answers = 1;
  recalls_before = device.recalls;
  foreach (lines[i])
    post(HOST, OP_RD_OWN, lines[i], '0, tag);
  `CT_WAIT_FOR(device.recalls >= recalls_before + 8 && device.held_answers.size() >= 8, 100,
               $sformatf("%s: the host's eight RD_OWN snoop the device, which holds its answers", label))

  // copy the held answers, because the agent forgets them when its link trains again
  data_answers = 0;
  clean_answers = 0;
  bad_tags = 0;
  foreach (device.held_answers[i]) begin
    answer.header = device.held_answers[i];
    answer.data = device.held_answer_data[i];
    held.push_back(answer);
    if (int'(answer.header[117:116]) == ANS_DATA)
      data_answers++;
    else if (int'(answer.header[117:116]) == ANS_CLEAN)
      clean_answers++;
    if (answer.header[115:114] != 2'b00
        || int'(answer.header[113:112]) != slice_of(int'(answer.header[86:68])))
      bad_tags++;
    note($sformatf("%s: snoop of line 0x%05x with recall tag 0x%03x (slice %0d entry %0d), held answer %s",
                   label, int'(answer.header[86:68]), int'(answer.header[115:106]),
                   int'(answer.header[113:112]), int'(answer.header[111:106]),
                   answer_name(int'(answer.header[117:116]))));
  end
  check(data_answers == 4 && clean_answers == 4,
        $sformatf("%s: the device holds DATA for the 4 modified lines and CLEAN for the other 4 (%0d DATA, %0d CLEAN)",
                  label, data_answers, clean_answers));
  check(bad_tags == 0, $sformatf("%s: every snoop carries a recall tag {00, slice, entry} of its line's slice (%0d do not)",
                                 label, bad_tags));
endtask

// RESET written with bit 0: both links go down and retrain
task automatic core_reset_and_retrain(input string label);
  int status, resets_before, host_trainings, device_trainings;
  resets_before = core_resets;
  host_trainings = host.link.trainings;
  device_trainings = device.link.trainings;
  register_write(REG_RESET, 32'h1, status);
  check(status == 0, $sformatf("%s: RESET written with bit 0 (status %0d)", label, status));
  `CT_WAIT_FOR(core_resets > resets_before, 20, $sformatf("%s: the core enters reset", label))
  `CT_WAIT_FOR(host.link.trainings > host_trainings && device.link.trainings > device_trainings
               && dut.host_link_up && dut.part_link_up && host.is_up() && device.is_up(), 1500,
               $sformatf("%s: both links go down and train again after the core reset", label))
endtask

// Send answers from both agents and wait until the card has taken them and had time to act
task automatic send_answers(input stray_t host_answers [$], input stray_t device_answers [$]);
  host.hold_answers = 1;
  device.hold_answers = 1;
  foreach (host_answers[i]) begin
    host.held_answers.push_back(host_answers[i].header);
    host.held_answer_data.push_back(host_answers[i].data);
    host.held_answer_due.push_back($time);
  end
  foreach (device_answers[i]) begin
    device.held_answers.push_back(device_answers[i].header);
    device.held_answer_data.push_back(device_answers[i].data);
    device.held_answer_due.push_back($time);
  end
  host.hold_answers = 0;
  device.hold_answers = 0;
  `CT_WAIT_FOR(host.held_answers.size() == 0 && device.held_answers.size() == 0
               && host.link.queued_packets() == 0 && device.link.queued_packets() == 0, 400,
               $sformatf("the card acknowledges the host's %0d and the device's %0d answers",
                         host_answers.size(), device_answers.size()))
  #(10 * US);
endtask

// Send a group of stray answers from either agent or both and check that the card drops and
// counts every one of them without an SDRAM access or a message to either agent
task automatic stray_group(input string test, input string what, input stray_t host_answers [$],
                           input stray_t device_answers [$]);
  logic [31:0] errors_before, errors_after, occupancy_before, occupancy_after;
  longint reads, writes;
  int to_host, to_device, counted, answers;
  register_value(REG_PROTOCOL_ERRORS, errors_before);
  register_value(REG_SLICE_OCCUPANCY, occupancy_before);
  reads = memory.read_bursts;
  writes = memory.write_bursts;
  to_host = host.link.packets_received;
  to_device = device.link.packets_received;
  send_answers(host_answers, device_answers);
  register_value(REG_PROTOCOL_ERRORS, errors_after);
  register_value(REG_SLICE_OCCUPANCY, occupancy_after);
  reads = memory.read_bursts - reads;
  writes = memory.write_bursts - writes;
  to_host = host.link.packets_received - to_host;
  to_device = device.link.packets_received - to_device;
  counted = int'(errors_after - errors_before);
  answers = host_answers.size() + device_answers.size();
  check(counted == answers && reads == 0 && writes == 0 && to_host == 0 && to_device == 0
        && occupancy_after == occupancy_before,
        $sformatf("%s: %s dropped and counted (PROTOCOL_ERRORS +%0d for %0d answers, SDRAM %0d read and %0d write bursts, %0d packets to the host and %0d to the device, SLICE_OCCUPANCY 0x%08h before and 0x%08h after)",
                  test, what, counted, answers, reads, writes, to_host, to_device, occupancy_before,
                  occupancy_after));
endtask

// A host RD_NC of each line must return the expected data. A line that holds the data of one of
// the stray answers is named as such.
task automatic stray_read_back(input string test, input string label, input int lines [$],
                               input line_t expected [int], input line_t stray_data [$],
                               input string stray_source);
  int tag, status, differ;
  line_t data;
  string whose;
  differ = 0;
  foreach (lines[i]) begin
    command(HOST, OP_RD_NC, lines[i], '0, ST_DONE, tag);
    status = host.response_status.exists(tag) ? host.response_status[tag] : -1;
    data = host.response_data.exists(tag) ? host.response_data[tag] : '0;
    if (status != ST_DONE) begin
      differ++;
      whose = "never";
      if (status >= 0)
        whose = status_name(status);
      check(0, $sformatf("%s: %s: host RD_NC of line 0x%05x is answered %s, not DONE with data",
                         test, label, lines[i], whose));
    end else if (data !== expected[lines[i]]) begin
      differ++;
      whose = "";
      foreach (stray_data[j])
        if (data === stray_data[j])
          whose = $sformatf(" (%s)", stray_source);
      check(0, $sformatf("%s: %s: host RD_NC of line 0x%05x returns word 0 0x%08h, expected 0x%08h%s",
                         test, label, lines[i], data[31:0], expected[lines[i]][31:0], whose));
    end
  end
  check(differ == 0, $sformatf("%s: %s: host RD_NC of all %0d lines is answered DONE with the expected data (%0d are not)",
                               test, label, lines.size(), differ));
endtask

task automatic test_stray_recall_answer();
  int lines [$], tag;
  stray_t held [$], one [$], group [$], none [$];
  line_t written [int], kept [int], device_data [int], held_data [$];
  int held_line [int];

  // answers held across a core reset, sent after the host has written every line
  note("stray_recall_answer: held snoop answers across a core reset and host writes");
  hold_device_snoops("stray_recall_answer", lines, held);
  foreach (held[i])
    if (int'(held[i].header[117:116]) == ANS_DATA) begin
      device_data[int'(held[i].header[86:68])] = held[i].data;
      held_data.push_back(held[i].data);
    end
  core_reset_and_retrain("stray_recall_answer");
  foreach (lines[i]) begin
    written[lines[i]] = random_line();
    command(HOST, OP_WR_FULL, lines[i], written[lines[i]], ST_DONE, tag);
  end
  wait_agents_idle(200);
  ct_ref_expect_stray_answers(DEVICE, held.size());
  foreach (held[i]) begin
    one.delete();
    one.push_back(held[i]);
    stray_group("stray_recall_answer",
                $sformatf("the held %s answer for line 0x%05x (recall tag 0x%03x, slice %0d entry %0d), sent after the core reset and the host's WR_FULL, is",
                          answer_name(int'(held[i].header[117:116])), int'(held[i].header[86:68]),
                          int'(held[i].header[115:106]), int'(held[i].header[113:112]),
                          int'(held[i].header[111:106])), none, one);
  end
  ct_ref_expect_stray_answers(DEVICE, 0);
  stray_read_back("stray_recall_answer", "after the held answers", lines, written, held_data,
                  "the device's line from before the core reset");

  // answers right after a core reset, with no command since, for every entry of every slice
  note("stray_recall_answer: CLEAN and DATA answers for every recall tag right after a core reset");
  hold_device_snoops("stray_recall_answer", lines, held);
  device_data.delete();
  held_data.delete();
  foreach (lines[i])
    kept[lines[i]] = memory.read_line(19'(lines[i]));
  foreach (held[i]) begin
    held_line[int'(held[i].header[115:106])] = i;
    if (int'(held[i].header[117:116]) == ANS_DATA) begin
      device_data[int'(held[i].header[86:68])] = held[i].data;
      held_data.push_back(held[i].data);
    end
  end
  core_reset_and_retrain("stray_recall_answer");
  ct_ref_expect_stray_answers(DEVICE, 512);
  for (int slice = 0; slice < 4; slice++)
    for (int pass = 0; pass < 2; pass++) begin
      string order;
      order = "first";
      if (pass != 0)
        order = "second";
      group.delete();
      for (int entry = 0; entry < 64; entry++) begin
        stray_t answer;
        int recall_tag, answer_kind;
        recall_tag = slice * 64 + entry;
        answer_kind = (slice + entry + pass) % 2 == 0 ? ANS_DATA : ANS_CLEAN;
        answer.header = '0;
        answer.header[124:123] = 2'(CLASS_RSP);
        answer.header[122:118] = 5'(OP_RECALL_RSP);
        answer.header[117:116] = 2'(answer_kind);
        answer.header[115:106] = 10'(recall_tag);
        answer.data = '0;
        if (held_line.exists(recall_tag)) begin
          answer.header[105:68] = held[held_line[recall_tag]].header[105:68];
          if (answer_kind == ANS_DATA)
            answer.data = device_data.exists(int'(answer.header[86:68]))
                          ? device_data[int'(answer.header[86:68])] : random_line();
        end else begin
          answer.header[105:68] = 38'(lines[slice]);
          if (answer_kind == ANS_DATA)
            answer.data = random_line();
        end
        group.push_back(answer);
      end
      stray_group("stray_recall_answer",
                  $sformatf("%s answers for the 64 recall tags of slice %0d, half DATA and half CLEAN, sent right after a core reset, are",
                            order, slice), none, group);
    end
  ct_ref_expect_stray_answers(DEVICE, 0);
  stray_read_back("stray_recall_answer", "after the answers for every tag", lines, kept, held_data,
                  "the device's line from before the core reset");
endtask

// ------------------------------------------------------------ stray answers after power-up
// An entry record of the slice's event engine as it lies in the records block RAM: castout tag,
// castout lost, side, command, silent, then the work fields with the phase on top
typedef struct packed {
  logic [9:0]  castout_tag;
  logic        castout_lost;
  logic        side;
  logic [2:0]  command;
  logic        silent;
  logic [2:0]  phase;
  logic [11:0] work_rest;
} entry_record_t;

localparam logic [2:0] PHASE_RECALL = 3'd1;

entry_record_t power_up_records [4][64];
bit            power_up_loaded = 1'b0;

`define CT_RECORD_STORE(s) dut.translator.g_slice[s].slice_unit.records.store

function automatic logic [$bits(entry_record_t)-1:0] record_word(input int slice, input int entry);
  case (slice)
    0: return `CT_RECORD_STORE(0)[entry];
    1: return `CT_RECORD_STORE(1)[entry];
    2: return `CT_RECORD_STORE(2)[entry];
    default: return `CT_RECORD_STORE(3)[entry];
  endcase
endfunction

function automatic void load_record(input int slice, input int entry, input entry_record_t record);
  case (slice)
    0: `CT_RECORD_STORE(0)[entry] = record;
    1: `CT_RECORD_STORE(1)[entry] = record;
    2: `CT_RECORD_STORE(2)[entry] = record;
    default: `CT_RECORD_STORE(3)[entry] = record;
  endcase
endfunction

// side of the command that an entry's record names; its recall went to the other side
function automatic int power_up_side(input int slice, input int entry);
  return ((entry >> 1) ^ slice) & 1;
endfunction

// Load every record in the recall phase at time 0, before the first clock edge. This testbench
// backdoor models arbitrary power-up contents of the block RAM.
initial begin
  string name;
  if ($value$plusargs("test=%s", name) && name == "stray_power_up") begin
    for (int slice = 0; slice < 4; slice++)
      for (int entry = 0; entry < 64; entry++) begin
        entry_record_t record;
        record = entry_record_t'($bits(entry_record_t)'($urandom()));
        record.phase = PHASE_RECALL;
        record.side = 1'(power_up_side(slice, entry));
        power_up_records[slice][entry] = record;
        load_record(slice, entry, record);
      end
    power_up_loaded = 1'b1;
  end
end

task automatic test_stray_power_up();
  stray_t host_group [$], device_group [$];
  int lines [$], answer_line [4], records_kept, answers_from [2];
  line_t kept [int], stray_data [$];

  // check the load survived bring-up
  note("stray_power_up: every entry record of the four slices powered up in the recall phase, no command sent");
  check(power_up_loaded && $bits(`CT_RECORD_STORE(0)[0]) == $bits(entry_record_t),
        $sformatf("stray_power_up: the 256 entry records were loaded before the first clock edge (%0d bits a record, %0d expected)",
                  $bits(`CT_RECORD_STORE(0)[0]), $bits(entry_record_t)));
  records_kept = 0;
  for (int slice = 0; slice < 4; slice++)
    for (int entry = 0; entry < 64; entry++)
      if (record_word(slice, entry) === power_up_records[slice][entry])
        records_kept++;
  check(records_kept == 256,
        $sformatf("stray_power_up: the records still hold their recall-phase words after bring-up (%0d of 256)",
                  records_kept));

  // Keep what memory holds of the lines that the answers name, and of line s of each slice s,
  // the line of index 0, which an entry whose tracker fields power up at zero names
  for (int slice = 0; slice < 4; slice++) begin
    answer_line[slice] = fresh_line(slice);
    lines.push_back(answer_line[slice]);
    lines.push_back(slice);
  end
  foreach (lines[i])
    kept[lines[i]] = memory.read_line(19'(lines[i]));

  // count the answers of each agent for the model
  answers_from = '{0, 0};
  for (int slice = 0; slice < 4; slice++)
    for (int entry = 0; entry < 64; entry++)
      if (power_up_side(slice, entry) == DEVICE)
        answers_from[HOST] += 2;
      else
        answers_from[DEVICE] += 2;
  note($sformatf("stray_power_up: %0d answers from the host and %0d from the device, each from the side opposite its record's",
                 answers_from[HOST], answers_from[DEVICE]));
  ct_ref_expect_stray_answers(HOST, answers_from[HOST]);
  ct_ref_expect_stray_answers(DEVICE, answers_from[DEVICE]);

  // two answers a tag, one DATA and one CLEAN
  for (int slice = 0; slice < 4; slice++)
    for (int pass = 0; pass < 2; pass++) begin
      string order;
      order = "first";
      if (pass != 0)
        order = "second";
      host_group.delete();
      device_group.delete();
      for (int entry = 0; entry < 64; entry++) begin
        stray_t answer;
        int side, answer_kind;
        side = 1 - power_up_side(slice, entry);
        answer_kind = (slice + entry + pass) % 2 == 0 ? ANS_DATA : ANS_CLEAN;
        answer.header = '0;
        answer.header[124:123] = 2'(CLASS_RSP);
        answer.header[122:118] = 5'(OP_RECALL_RSP);
        answer.header[117:116] = 2'(answer_kind);
        answer.header[115:106] = 10'(slice * 64 + entry);
        answer.header[86:68] = 19'(answer_line[slice]);
        if (side == HOST)
          answer.header[105:87] = 19'(host_window);
        answer.data = '0;
        if (answer_kind == ANS_DATA) begin
          answer.data = random_line();
          stray_data.push_back(answer.data);
        end
        if (side == HOST)
          host_group.push_back(answer);
        else
          device_group.push_back(answer);
      end
      stray_group("stray_power_up",
                  $sformatf("%s answers for the 64 recall tags of slice %0d (%0d from the host, %0d from the device), half DATA and half CLEAN, sent right after power-up, are",
                            order, slice, host_group.size(), device_group.size()),
                  host_group, device_group);
    end
  ct_ref_expect_stray_answers(HOST, 0);
  ct_ref_expect_stray_answers(DEVICE, 0);
  stray_read_back("stray_power_up", "after the answers for every tag", lines, kept, stray_data,
                  "the data of a stray DATA answer");
endtask

`undef CT_RECORD_STORE

// ------------------------------------------------------------ address field of answers
// A HOST_WINDOW_BASE write while host reads are in flight. Whichever base a command meets, its
// answer carries the command's own address field, checked as the host partner received it.
task automatic test_window_base_answers();
  int lines [$], tags [$], tag, status, served, served_late, errors, differ;
  longint addresses [$], address, posted_at;
  logic [18:0] base_a, base_b;
  logic [31:0] value;
  bit arrived;

  base_a = 19'(host_window);
  base_b = base_a + 19'h00123;
  note($sformatf("window_base_answers: 24 RD_NC inside the window 0x%05x, then HOST_WINDOW_BASE written to 0x%05x",
                 base_a, base_b));
  for (int i = 0; i < 24; i++) begin
    lines.push_back(fresh_line(i % 4));
    addresses.push_back((longint'(base_a) << 19) | longint'(lines[i]));
    post(HOST, OP_RD_NC, lines[i], '0, tag, addresses[i]);
    tags.push_back(tag);
  end
  posted_at = $time;

  // the new base, 0.5 us later
  #(500 * NS);
  window_next = base_b;
  window_pending = 1'b1;
  register_write(REG_HOST_WINDOW_BASE, 32'(base_b), status);
  check(status == 0, $sformatf("window_base_answers: HOST_WINDOW_BASE written to 0x%05x (status %0d)", base_b, status));
  `CT_WAIT_FOR(!window_pending, 20, $sformatf("window_base_answers: the slices take the base 0x%05x", base_b))
  note($sformatf("window_base_answers: the slices took the new base %0d ns after the reads were sent, with %0d of them answered",
                 (window_changed_at - posted_at) / NS, host.responses - (host.commands_sent - 24)));

  // every answer of the 24
  served = 0;
  served_late = 0;
  errors = 0;
  differ = 0;
  foreach (tags[i]) begin
    host.wait_response(tags[i], 400 * US, arrived);
    if (!arrived) begin
      check(0, $sformatf("window_base_answers: RD_NC tag %0d is answered", tags[i]));
      continue;
    end
    status = host.response_status[tags[i]];
    address = host.response_address[tags[i]];
    if (status == ST_DONE && host.response_opcode[tags[i]] == OP_RSP_DATA) begin
      served++;
      if (host.response_time[tags[i]] > window_changed_at)
        served_late++;
    end else begin
      errors++;
    end
    if (address != addresses[i]) begin
      differ++;
      check(0, $sformatf("window_base_answers: %s %s to RD_NC tag %0d at the host pins carries address 0x%010h, the command carried 0x%010h (base 0x%05x in place of 0x%05x)",
                         opcode_name(host.response_opcode[tags[i]]), status_name(status), tags[i],
                         address, addresses[i], int'(address >> 19), base_a));
    end
  end
  check(served > 0 && differ == 0,
        $sformatf("window_base_answers: all %0d answers (%0d served with data, %0d answered with an error) carry their command's address {0x%05x, L} at the host pins (%0d differ)",
                  tags.size(), served, errors, base_a, differ));
  check(served_late > 0,
        $sformatf("window_base_answers: %0d served reads were answered after the slices took the new base", served_late));

  // the new window serves {B, L} and refuses {A, L}, each answer with its command's address
  wait_agents_idle(200);
  host.window_base = base_b;
  register_value(REG_HOST_WINDOW_BASE, value);
  check(value == 32'(base_b), $sformatf("window_base_answers: HOST_WINDOW_BASE reads 0x%05x", value));
  for (int i = 0; i < 4; i++) begin
    int line;
    line = fresh_line(i);
    address = (longint'(base_b) << 19) | longint'(line);
    command(HOST, OP_RD_NC, line, '0, ST_DONE, tag, address);
    check(host.response_address.exists(tag) && host.response_address[tag] == address,
          $sformatf("window_base_answers: RD_NC at 0x%010h inside the new window is answered with its address", address));
    address = (longint'(base_a) << 19) | longint'(line);
    command(HOST, OP_RD_NC, line, '0, ST_ADDR_ERROR, tag, address);
    check(host.response_address.exists(tag) && host.response_address[tag] == address,
          $sformatf("window_base_answers: RD_NC at 0x%010h outside the new window is answered ADDR_ERROR with its address", address));
  end
endtask

// ------------------------------------------------------------ test processes
function automatic bit answer_test_exists(input string name);
  return name == "stray_recall_answer" || name == "stray_power_up" || name == "window_base_answers";
endfunction

initial begin
  wait (card_ready);
  if (test_name == "stray_recall_answer") begin
    test_stray_recall_answer();
    test_done = 1'b1;
  end
end

initial begin
  wait (card_ready);
  if (test_name == "stray_power_up") begin
    test_stray_power_up();
    test_done = 1'b1;
  end
end

initial begin
  wait (card_ready);
  if (test_name == "window_base_answers") begin
    test_window_base_answers();
    test_done = 1'b1;
  end
end
