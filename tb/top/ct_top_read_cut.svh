// Line reads cut by a core reset

// ------------------------------------------------------------ resets that meet read data
// A core reset counts when it reaches the SDRAM queues while the engine is capturing the data
// of a line read. The queue reset may arrive on an SDRAM edge, so a reset counts only when the
// capture word read at the edge before was 1 to 5, and the word that the reset meets is then
// not zero whichever comes first.
int         read_cut_hits = 0;
logic [2:0] read_cut_word = '0;
logic [2:0] read_cut_word_met = '0;
bit         read_cut_reset_seen = 1'b0;

always @(posedge dut.sdram_fabric_clk) begin
  if (dut.sdram.core.queue_reset_sdram && !read_cut_reset_seen) begin
    read_cut_word_met = read_cut_word;
    if (read_cut_word inside {[1:5]})
      read_cut_hits++;
  end
  read_cut_reset_seen = dut.sdram.core.queue_reset_sdram;
  read_cut_word = dut.sdram.core.engine.capture_word;
end

// ------------------------------------------------------------ read flood
bit read_cut_running = 1'b0;

// RD_NC of the test's lines, as many as the agent may have outstanding, while the flag is set
task automatic read_cut_flood(input int side, input int lines [$]);
  int line, tag;
  while (read_cut_running) begin
    line = lines[$urandom_range(0, lines.size() - 1)];
    if (side == HOST ? (host.outstanding < 32 && host.is_up() && !host.line_busy(line))
                     : (device.outstanding < 32 && device.is_up() && !device.line_busy(line)))
      post(side, OP_RD_NC, line, '0, tag);
    else
      @(posedge core_clk);
  end
endtask

task automatic read_cut_stretch(input int lines [$], input longint length_us);
  read_cut_running = 1'b1;
  fork
    read_cut_flood(HOST, lines);
    read_cut_flood(DEVICE, lines);
    begin
      #(length_us * US);
      read_cut_running = 1'b0;
    end
  join
endtask

// ------------------------------------------------------------ the test
// Host and device RD_NC floods keep the SDRAM reading lines at the read path's full rate while
// RESET bit 0 is written. The bridge path does not fix the reset's SDRAM cycle, and about half
// of the resets meet read data, so the test repeats until three have, in at most 16 attempts.
// Every read after a reset must carry its own line, which the reference model checks at the
// pins.
localparam int READ_CUT_TARGET = 3;
localparam int READ_CUT_ATTEMPTS = 16;

task automatic test_core_reset_read_cut();
  int lines [$], tag, status, attempts;
  longint data_before;

  // lines with data of their own, in state I
  for (int i = 0; i < 64; i++) begin
    lines.push_back(fresh_line(i % 4));
    post(HOST, OP_WR_FULL, lines[i], random_line(), tag);
  end
  wait_agents_idle(200);
  note($sformatf("core_reset_read_cut: %0d lines written, RD_NC floods from both sides", lines.size()));

  read_cut_hits = 0;
  for (attempts = 0; attempts < READ_CUT_ATTEMPTS && read_cut_hits < READ_CUT_TARGET; attempts++) begin
    int hits_before;
    hits_before = read_cut_hits;

    // the reset in mid-flood
    fork
      read_cut_stretch(lines, 12);
      begin
        #(10 * US);
        register_write(REG_RESET, 32'h1, status);
        check(status == 0, $sformatf("core_reset_read_cut: RESET write for the core (status %0d)", status));
      end
    join
    wait_link_up(HOST);
    wait_link_up(DEVICE);
    if (read_cut_hits > hits_before)
      note($sformatf("core_reset_read_cut: core reset %0d met line read data in the SDRAM engine (capture word %0d the cycle before)",
                     attempts + 1, read_cut_word_met));
    else
      note($sformatf("core_reset_read_cut: core reset %0d met no line read data (capture word %0d the cycle before)",
                     attempts + 1, read_cut_word_met));

    // reads after the reset
    data_before = host.data_messages_in + device.data_messages_in;
    read_cut_stretch(lines, 10);
    wait_agents_idle(400);
    check(host.data_messages_in + device.data_messages_in > data_before,
          $sformatf("core_reset_read_cut: %0d RD_NC answered with data after core reset %0d",
                    host.data_messages_in + device.data_messages_in - data_before, attempts + 1));
  end
  check(read_cut_hits >= READ_CUT_TARGET,
        $sformatf("core_reset_read_cut: %0d of %0d core resets met line read data (at least %0d)",
                  read_cut_hits, attempts, READ_CUT_TARGET));
endtask

// ------------------------------------------------------------ test processes
function automatic bit read_cut_test_exists(input string name);
  return name == "core_reset_read_cut";
endfunction

initial begin
  wait (card_ready);
  if (test_name == "core_reset_read_cut") begin
    test_core_reset_read_cut();
    test_done = 1'b1;
  end
end
