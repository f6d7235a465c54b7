// SDRAM controller smoke test

`timescale 1ns / 1ps

module ct_sdram_smoke_tb;

  localparam int POWER_UP_CYCLES = 25_000;
  localparam real TARGET_LINES_PER_SECOND = 2.5e6;

  // A line's four bursts take 32 SDRAM cycles and its acknowledge 13 more, and the next line
  // waits in the engine's second slot meanwhile.
  localparam int CUT_OFFSETS = 48;

  // clocks: core 50 MHz, SDRAM 125 MHz, register 25 MHz
  logic clk_core = 1'b0, clk_sdram = 1'b0, clk_register = 1'b0;
  always #10.0 clk_core = ~clk_core;
  always #4.0 clk_sdram = ~clk_sdram;
  always #20.0 clk_register = ~clk_register;

  logic reset_core = 1'b1, reset_sdram = 1'b1, reset_register = 1'b1;
  logic drain_and_reset_request = 1'b0;

  logic [3:0]         mem_req_valid, mem_req_ready, mem_req_write;
  logic [3:0][18:0]   mem_req_line;
  logic [3:0][5:0]    mem_req_tag;
  logic [3:0]         mem_wr_valid, mem_wr_ready, mem_wr_last;
  logic [3:0][127:0]  mem_wr_data;
  logic [3:0]         mem_rd_valid, mem_rd_ready, mem_rd_last;
  logic [3:0][127:0]  mem_rd_data;
  logic [3:0][5:0]    mem_rd_tag;
  logic [3:0]         mem_ack_valid;
  logic [3:0][5:0]    mem_ack_tag;
  logic               ready;
  logic [1:0]         sdram_status;
  logic [31:0]        sdram_reads, sdram_writes;

  logic               engine_reset;
  logic               pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n, pad_dqm, pad_dq_drive;
  logic [1:0]         pad_ba;
  logic [12:0]        pad_a;
  logic [31:0]        pad_dq_out, pad_dq_in;

  ct_sdram_core #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) dut (
    .clk_core, .reset_core, .clk_sdram, .reset_sdram, .clk_register, .reset_register,
    .drain_and_reset_request,
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_line, .mem_req_tag,
    .mem_wr_valid, .mem_wr_ready, .mem_wr_data, .mem_wr_last,
    .mem_rd_valid, .mem_rd_ready, .mem_rd_data, .mem_rd_tag, .mem_rd_last,
    .mem_ack_valid, .mem_ack_tag,
    .ready, .sdram_status, .sdram_reads, .sdram_writes,
    .engine_reset,
    .pad_cs_n, .pad_ras_n, .pad_cas_n, .pad_we_n, .pad_ba, .pad_a, .pad_dqm,
    .pad_dq_out, .pad_dq_drive, .pad_dq_in);

  int   stub_errors, stub_inits, stub_reads, stub_writes, stub_recovered, stub_masked;
  int   stub_refreshes, stub_gap;
  int   stub_write_gap, stub_read_gap;
  logic stub_running;

  sdram_stub #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) stub (
    .clk(clk_sdram),
    .pad_cs_n, .pad_ras_n, .pad_cas_n, .pad_we_n, .pad_ba, .pad_a, .pad_dqm,
    .pad_dq_out, .pad_dq_drive, .pad_dq_in,
    .errors(stub_errors), .inits(stub_inits), .line_reads(stub_reads), .line_writes(stub_writes),
    .writes_recovered(stub_recovered), .masked_words(stub_masked),
    .refreshes(stub_refreshes), .longest_refresh_gap(stub_gap),
    .tightest_write_to_active(stub_write_gap), .tightest_read_to_active(stub_read_gap),
    .running(stub_running));

  // traffic settings shared by the four slices
  logic flush = 1'b0;
  logic sweep = 1'b0;
  logic enable = 1'b0;
  int   read_percent = 50, request_gap_percent = 0, write_gap_percent = 0;
  int   read_ready_percent = 100, max_outstanding = 32, line_pool = 32;
  logic one_bank = 1'b0;

  int slice_errors [4], slice_accepted [4], slice_reads [4], slice_writes [4], slice_outstanding [4];
  int slice_sweep_left [4], slice_unsettled [4], slice_mixed [4];

  for (genvar s = 0; s < 4; s++) begin : slices
    sdram_slice_driver #(.SLICE(s)) driver (
      .clk(clk_core), .flush, .sweep,
      .enable, .read_percent, .request_gap_percent, .write_gap_percent, .read_ready_percent,
      .max_outstanding, .one_bank, .line_pool,
      .mem_req_valid(mem_req_valid[s]), .mem_req_ready(mem_req_ready[s]),
      .mem_req_write(mem_req_write[s]), .mem_req_line(mem_req_line[s]), .mem_req_tag(mem_req_tag[s]),
      .mem_wr_valid(mem_wr_valid[s]), .mem_wr_ready(mem_wr_ready[s]), .mem_wr_data(mem_wr_data[s]),
      .mem_wr_last(mem_wr_last[s]),
      .mem_rd_valid(mem_rd_valid[s]), .mem_rd_ready(mem_rd_ready[s]), .mem_rd_data(mem_rd_data[s]),
      .mem_rd_tag(mem_rd_tag[s]), .mem_rd_last(mem_rd_last[s]),
      .mem_ack_valid(mem_ack_valid[s]), .mem_ack_tag(mem_ack_tag[s]),
      .errors(slice_errors[s]), .accepted(slice_accepted[s]), .reads_done(slice_reads[s]),
      .writes_done(slice_writes[s]), .outstanding(slice_outstanding[s]),
      .sweep_left(slice_sweep_left[s]), .unsettled_lines(slice_unsettled[s]),
      .mixed_reads(slice_mixed[s]));
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("[tb] ERROR at %0t: %s", $realtime, message);
  endtask

  // port rules checked every core cycle
  logic ready_seen_low = 1'b1;
  logic check_first_cycle = 1'b0;
  int   first_cycle_accepts = 0;

  always @(posedge clk_core) begin
    if (!ready && mem_req_ready != 4'b0000)
      fail("command accepted while the port is not ready");
    if (ready && ready_seen_low && check_first_cycle) begin
      if (mem_req_valid != 4'b0000 && mem_req_ready == 4'b0000)
        fail("no command accepted in the first ready cycle");
      else if (mem_req_ready != 4'b0000)
        first_cycle_accepts++;
    end
    ready_seen_low = !ready;
  end

  // an acknowledge never comes before its line is in the array; both counts restart with the
  // SDRAM domain, whose reset also drops every acknowledge in flight
  int acks_since_power_up = 0;

  always @(posedge clk_core) begin
    if (engine_reset)
      acks_since_power_up = 0;
    for (int s = 0; s < 4; s++)
      if (mem_ack_valid[s])
        acks_since_power_up++;
    if (acks_since_power_up > stub_recovered)
      fail($sformatf("%0d acknowledges, but only %0d line writes past tWR", acks_since_power_up,
                     stub_recovered));
  end

  // the same check where the acknowledge enters its queue, before the crossing hides it
  int engine_acks_since_power_up = 0;

  always @(negedge clk_sdram) begin
    if (engine_reset)
      engine_acks_since_power_up = 0;
    if (dut.engine.ack_push)
      engine_acks_since_power_up++;
    if (engine_acks_since_power_up > stub_recovered)
      fail($sformatf("acknowledge %0d queued before its line write was past tWR",
                     engine_acks_since_power_up));
  end

  // round robin: a slice asking is passed over at most once by each other slice, counted
  // from the last time the port was closed
  int passed_over [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      if (mem_req_ready[s] || !ready)
        passed_over[s] = 0;
      else if (dut.port.request[s] && mem_req_ready != 4'b0000)
        passed_over[s]++;
      if (passed_over[s] > 3)
        fail($sformatf("slice %0d passed over %0d times in a row", s, passed_over[s]));
    end
  end

  // engine cases the run must reach
  int orphan_bursts = 0, deferred_activates = 0, read_room_waits = 0, write_data_waits = 0;
  int refreshes_with_lines = 0;

  always @(posedge clk_sdram) begin
    if (dut.engine.issue_column && dut.engine.current.orphan)
      orphan_bursts++;
    if (dut.engine.deferred_activate)
      deferred_activates++;
    if (dut.engine.command_held && dut.engine.pop_enable && !dut.engine.command_write
        && !dut.engine.read_line_room)
      read_room_waits++;
    if (dut.engine.command_held && dut.engine.pop_enable && dut.engine.command_write
        && !dut.engine.write_line_ready)
      write_data_waits++;
    if (dut.engine.issue_refresh && dut.engine.current.valid)
      refreshes_with_lines++;
  end

  // Resets that cut a line read while its data was being captured. The queue reset may arrive
  // on an SDRAM edge, so a reset counts only when the capture word read at the edge before was
  // 1 to 5, and the word that the reset meets is then not zero whichever comes first.
  int         read_captures_cut = 0;
  logic [2:0] capture_word_before = '0;
  logic       queue_reset_seen = 1'b0;

  always @(posedge clk_sdram) begin
    if (dut.queue_reset_sdram && !queue_reset_seen && capture_word_before inside {[1:5]})
      read_captures_cut++;
    queue_reset_seen = dut.queue_reset_sdram;
    capture_word_before = dut.engine.capture_word;
  end

  // totals
  function automatic int total_done();
    int sum = 0;
    for (int s = 0; s < 4; s++) sum += slice_reads[s] + slice_writes[s];
    return sum;
  endfunction

  function automatic int total_outstanding();
    int sum = 0;
    for (int s = 0; s < 4; s++) sum += slice_outstanding[s];
    return sum;
  endfunction

  function automatic int total_of(int counts [4]);
    int sum = 0;
    for (int s = 0; s < 4; s++) sum += counts[s];
    return sum;
  endfunction

  // step off the clock edge, so the drivers see the flush at the next core edge
  task automatic core_reset_cut();
    #1;
    reset_core = 1'b1;
    flush = 1'b1;
    wait_core(8);
    reset_core <= 1'b0;
    flush <= 1'b0;
    wait_ready("core reset");
  endtask

  // read every line written so far and check each word against the line's images
  task automatic read_back(string what);
    int limit = 0;
    sweep = 1'b1;
    wait_core(2);
    while (total_of(slice_sweep_left) != 0 || total_outstanding() != 0) begin
      @(posedge clk_core);
      limit++;
      if (limit > 200_000) begin
        fail($sformatf("read-back after %s did not finish", what));
        break;
      end
    end
    sweep = 1'b0;
    $display("[tb] read back after %s: %0d lines hold a cut write, %0d reads so far found a mix of images",
             what, total_of(slice_unsettled), total_of(slice_mixed));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ready(string what);
    int limit = 0;
    while (!ready) begin
      @(posedge clk_core);
      limit++;
      if (limit > 20_000) begin
        fail($sformatf("port not ready after %s", what));
        return;
      end
    end
  endtask

  task automatic wait_quiet();
    int limit = 0;
    while (total_outstanding() != 0) begin
      @(posedge clk_core);
      limit++;
      if (limit > 50_000) begin
        fail($sformatf("%0d commands never completed", total_outstanding()));
        return;
      end
    end
  endtask

  // measure completed line transfers a second over a window at full load
  real measured [string];

  task automatic measure(string name, int read_share, logic same_bank);
    int   done_start;
    realtime time_start;
    real  rate;
    read_percent = read_share;
    one_bank = same_bank;
    request_gap_percent = 0;
    write_gap_percent = 0;
    read_ready_percent = 100;
    max_outstanding = 48;
    enable = 1'b1;
    wait_core(2_000);
    done_start = total_done();
    time_start = $realtime;
    wait_core(10_000);
    rate = real'(total_done() - done_start) / (($realtime - time_start) * 1.0e-9);
    measured[name] = rate;
    $display("[tb] throughput %-28s %5.2f M lines/s (%0d lines in %0.1f us)", name, rate / 1.0e6,
             total_done() - done_start, ($realtime - time_start) / 1000.0);
    if (rate < TARGET_LINES_PER_SECOND)
      fail($sformatf("throughput %s below 2.5 M lines/s", name));
    enable = 1'b0;
    wait_quiet();
  endtask

  task automatic random_traffic(int cycles);
    read_percent = 50;
    one_bank = 1'b0;
    request_gap_percent = 40;
    write_gap_percent = 20;
    read_ready_percent = 70;
    max_outstanding = 24;
    line_pool = 8;
    enable = 1'b1;
    wait_core(cycles);
    enable = 1'b0;
    wait_quiet();
    line_pool = 32;
  endtask

  initial begin
    int reads_before, writes_before, inits_before;

    $display("[tb] power-up: commands offered from the first cycle");
    check_first_cycle = 1'b1;
    read_percent = 0;
    request_gap_percent = 0;
    max_outstanding = 4;
    enable = 1'b1;
    #100;
    reset_register = 1'b0;
    @(posedge clk_sdram) reset_sdram = 1'b0;
    @(posedge clk_core) reset_core = 1'b0;
    wait_ready("power-up");
    $display("[tb] ready at %0.1f us", $realtime / 1000.0);
    if ($realtime < 200_000.0)
      fail("ready before 200 us of power-up");
    wait_core(200);
    enable = 1'b0;
    wait_quiet();

    $display("[tb] random traffic with gaps and read back-pressure");
    random_traffic(20_000);

    $display("[tb] sustained rate at full load");
    measure("reads only", 100, 1'b0);
    measure("writes only", 0, 1'b0);
    measure("half reads, half writes", 50, 1'b0);
    measure("one bank, mixed", 50, 1'b1);

    $display("[tb] drain and reset in mid-traffic");
    read_percent = 50; one_bank = 1'b0; request_gap_percent = 10; read_ready_percent = 80;
    max_outstanding = 24;
    enable = 1'b1;
    wait_core(3_000);
    inits_before = stub_inits;
    @(posedge clk_core) drain_and_reset_request <= 1'b1;
    @(posedge clk_core) drain_and_reset_request <= 1'b0;
    // every accepted command must complete before the parts are reset
    while (!engine_reset) begin
      @(posedge clk_sdram);
      if (engine_reset && total_outstanding() != 0)
        fail($sformatf("SDRAM reset with %0d commands outstanding", total_outstanding()));
    end
    $display("[tb] drained, SDRAM domain in reset at %0.1f us", $realtime / 1000.0);
    wait_ready("drain and reset");
    if (stub_inits != inits_before + 1 && stub_inits != inits_before)
      fail("unexpected number of power-ups");
    wait_core(4_000);
    enable = 1'b0;
    wait_quiet();
    if (stub_inits != inits_before + 1)
      fail("the parts were not initialized again after the drain");

    // a write word is masked only where a reset cuts its line off
    if (stub_masked != 0)
      fail($sformatf("%0d write words masked before the first core reset", stub_masked));

    $display("[tb] core reset in mid-traffic");
    inits_before = stub_inits;
    enable = 1'b1;
    wait_core(3_000);
    @(posedge clk_core);
    core_reset_cut();
    wait_core(4_000);
    enable = 1'b0;
    wait_quiet();
    if (stub_inits != inits_before)
      fail("a core reset reinitialized the parts");

    $display("[tb] core reset at every offset of a line write");
    read_percent = 0; one_bank = 1'b0; request_gap_percent = 0; write_gap_percent = 0;
    read_ready_percent = 100; max_outstanding = 8; line_pool = 8;
    enable = 1'b1;
    for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
      do @(posedge clk_sdram);
      while (!(dut.engine.issue_column && dut.engine.current.write && !dut.engine.current.orphan
               && dut.engine.burst_index == 2'd0));
      repeat (offset) @(posedge clk_sdram);
      core_reset_cut();
    end
    enable = 1'b0;
    wait_quiet();
    if (stub_inits != inits_before)
      fail("a core reset reinitialized the parts");
    read_back("the cut line writes");
    if (total_of(slice_mixed) == 0 || stub_masked == 0)
      fail("no line write was cut off in the middle");

    // the drivers fail a read beat that no read of theirs accepted after the reset asks for
    $display("[tb] core reset at every offset of a line read");
    read_percent = 100;
    read_captures_cut = 0;
    enable = 1'b1;
    for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
      do @(posedge clk_sdram);
      while (!(dut.engine.issue_column && !dut.engine.current.write && !dut.engine.current.orphan
               && dut.engine.burst_index == 2'd0));
      repeat (offset) @(posedge clk_sdram);
      core_reset_cut();
    end
    wait_core(2_000);
    enable = 1'b0;
    wait_quiet();
    $display("[tb] %0d of %0d core resets cut a line read while its data was being captured",
             read_captures_cut, CUT_OFFSETS);
    if (read_captures_cut == 0)
      fail("no core reset cut a line read while its data was being captured");
    if (stub_inits != inits_before)
      fail("a core reset reinitialized the parts");
    line_pool = 32;

    $display("[tb] SDRAM power-on reset in mid-traffic");
    enable = 1'b1;
    wait_core(3_000);
    inits_before = stub_inits;
    @(posedge clk_sdram);
    reset_sdram <= 1'b1;
    @(posedge clk_core);
    flush <= 1'b1;
    wait_core(4);
    flush <= 1'b0;
    @(posedge clk_sdram);
    reset_sdram <= 1'b0;
    wait_ready("SDRAM reset");
    wait_core(4_000);
    enable = 1'b0;
    wait_quiet();
    if (stub_inits != inits_before + 1)
      fail("the parts were not initialized after the SDRAM reset");

    read_back("every reset");

    $display("[tb] mirrored status and counters");
    reads_before = stub_reads;
    writes_before = stub_writes;
    wait_core(200);
    if (sdram_status != 2'b01)
      fail($sformatf("mirrored status %b, expected initialized and never late", sdram_status));
    if (sdram_reads != 32'(stub_reads) || sdram_writes != 32'(stub_writes))
      fail($sformatf("mirrored counters %0d reads %0d writes, the parts saw %0d and %0d",
                     sdram_reads, sdram_writes, stub_reads, stub_writes));
    if (reads_before != stub_reads || writes_before != stub_writes)
      fail("line transfers while the port was idle");

    // results
    for (int s = 0; s < 4; s++)
      errors += slice_errors[s];
    errors += stub_errors;
    $display("[tb] lines completed %0d, power-ups %0d, refreshes %0d, longest refresh gap %0d cycles",
             total_done(), stub_inits, stub_refreshes, stub_gap);
    $display("[tb] tightest same-bank gaps: write to activate %0d, read to activate %0d cycles",
             stub_write_gap, stub_read_gap);
    $display("[tb] commands taken in the first ready cycle after a reset: %0d", first_cycle_accepts);
    $display("[tb] write words masked at resets: %0d", stub_masked);
    $display("[tb] cases: %0d orphan bursts, %0d deferred activates, %0d cycles waiting for read room,",
             orphan_bursts, deferred_activates, read_room_waits);
    $display("[tb]        %0d cycles waiting for write data, %0d refreshes ahead of a waiting line",
             write_data_waits, refreshes_with_lines);
    if (orphan_bursts == 0 || read_room_waits == 0 || write_data_waits == 0 || refreshes_with_lines == 0)
      fail("an engine case was never reached");
    if (first_cycle_accepts < 4)
      fail("fewer than four resets were followed by an access in their first ready cycle");
    if (errors == 0) begin
      $display("[tb] PASS");
      $finish;
    end else begin
      $display("[tb] FAIL with %0d errors", errors);
      $fatal(1, "smoke test failed");
    end
  end

  // overall time limit
  initial begin
    #20ms;
    $fatal(1, "[tb] time limit reached");
  end

endmodule
