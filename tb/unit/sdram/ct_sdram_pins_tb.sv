// SDRAM controller test at the pins

`timescale 1ns / 1ps

// The pins have no delay here, so word 0 of a read reaches the input register one edge earlier
// than on the board and READ_CAPTURE_CYCLES is 3.
module ct_sdram_pins_tb;

  localparam real TARGET_LINES_PER_SECOND = 2.5e6;

  // clocks: core 50 MHz, SDRAM 125 MHz with the pin clock 2.5 ns late, register 25 MHz
  logic clk_core = 1'b0, clk_sdram = 1'b0, clk_sdram_shifted = 1'b0, clk_register = 1'b0;
  always #10.0 clk_core = ~clk_core;
  always #4.0 clk_sdram = ~clk_sdram;
  initial begin
    #2.5;
    forever #4.0 clk_sdram_shifted = ~clk_sdram_shifted;
  end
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

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  ct_sdram_controller #(.READ_CAPTURE_CYCLES(3)) dut (
    .clk_core, .reset_core, .clk_sdram, .clk_sdram_shifted, .reset_sdram,
    .clk_register, .reset_register, .drain_and_reset_request,
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_line, .mem_req_tag,
    .mem_wr_valid, .mem_wr_ready, .mem_wr_data, .mem_wr_last,
    .mem_rd_valid, .mem_rd_ready, .mem_rd_data, .mem_rd_tag, .mem_rd_last,
    .mem_ack_valid, .mem_ack_tag,
    .ready, .sdram_status, .sdram_reads, .sdram_writes,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq);

  sdram_model #(.ADDRESS_FILL(1'b1)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq));

  // traffic settings shared by the four slices
  logic flush = 1'b0;
  logic enable = 1'b0;
  int   read_percent = 50, request_gap_percent = 0, write_gap_percent = 0;
  int   read_ready_percent = 100, max_outstanding = 32, line_pool = 32;
  logic one_bank = 1'b0;

  int slice_errors [4], slice_accepted [4], slice_reads [4], slice_writes [4], slice_outstanding [4];

  for (genvar s = 0; s < 4; s++) begin : slices
    sdram_slice_driver #(.SLICE(s), .FILL_MASK(32'h0)) driver (
      .clk(clk_core), .flush, .sweep(1'b0),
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
      .sweep_left(), .unsettled_lines(), .mixed_reads());
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("[pins] ERROR at %0t: %s", $realtime, message);
  endtask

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

  initial begin
    int   done_start;
    realtime time_start;
    real  rate;

    $display("[pins] power-up through the I/O cells");
    #100;
    reset_register = 1'b0;
    @(posedge clk_sdram) reset_sdram = 1'b0;
    @(posedge clk_core) reset_core = 1'b0;
    wait_ready("power-up");
    $display("[pins] ready at %0.1f us", $realtime / 1000.0);

    $display("[pins] random traffic with gaps and read back-pressure");
    request_gap_percent = 40; write_gap_percent = 20; read_ready_percent = 70;
    max_outstanding = 24; line_pool = 8;
    enable = 1'b1;
    wait_core(20_000);
    enable = 1'b0;
    wait_quiet();

    $display("[pins] full load, half reads and half writes");
    request_gap_percent = 0; write_gap_percent = 0; read_ready_percent = 100;
    max_outstanding = 48; line_pool = 32;
    enable = 1'b1;
    wait_core(2_000);
    done_start = total_done();
    time_start = $realtime;
    wait_core(10_000);
    rate = real'(total_done() - done_start) / (($realtime - time_start) * 1.0e-9);
    $display("[pins] throughput %5.2f M lines/s", rate / 1.0e6);
    if (rate < TARGET_LINES_PER_SECOND)
      fail("throughput below 2.5 M lines/s");

    $display("[pins] drain and reset under load");
    @(posedge clk_core) drain_and_reset_request <= 1'b1;
    @(posedge clk_core) drain_and_reset_request <= 1'b0;
    while (!dut.engine_reset) @(posedge clk_sdram);
    if (total_outstanding() != 0)
      fail($sformatf("SDRAM reset with %0d commands outstanding", total_outstanding()));
    wait_ready("drain and reset");
    wait_core(4_000);
    enable = 1'b0;
    wait_quiet();

    for (int s = 0; s < 4; s++)
      errors += slice_errors[s];
    $display("[pins] lines completed %0d, model violations %0d", total_done(), memory.errors());
    errors += memory.errors();
    if (sdram_status != 2'b01)
      fail($sformatf("mirrored status %b", sdram_status));
    if (errors == 0) begin
      $display("[pins] PASS");
      $finish;
    end else begin
      $display("[pins] FAIL with %0d errors", errors);
      $fatal(1, "pin test failed");
    end
  end

  initial begin
    #10ms;
    $fatal(1, "[pins] time limit reached");
  end

endmodule
