// Reset controller and register clock divider smoke test

`timescale 1ps / 1ps

module tb_resets;

  localparam int POR_HOLD_LOG2    = 6;
  localparam int CORE_HOLD        = 16;
  localparam int BRIDGE_HOLD_LOG2 = 5;

  // clocks; the bridge clock can be stopped as the bridge chip does in reset
  logic core_clk = 1'b0, sdram_clk = 1'b0, usb_clk = 1'b0;
  logic usb_running = 1'b1;

  always #10000 core_clk = ~core_clk;
  always #4000 sdram_clk = ~sdram_clk;
  always #5000 usb_clk = usb_running ? ~usb_clk : 1'b0;

  logic pll_locked = 1'b0, reset_button_n = 1'b1;
  logic register_clk, register_phase;
  logic [4:0] reset_request = '0;

  logic reset_por, core_reset, register_reset;
  logic host_link_reset_request, part_link_reset_request;
  logic sdram_reset, sdram_drain_request, bridge_reset, usb_reset_n;

  ct_reset_control #(
    .POR_HOLD_LOG2    (POR_HOLD_LOG2),
    .CORE_HOLD        (CORE_HOLD),
    .BRIDGE_HOLD_LOG2 (BRIDGE_HOLD_LOG2)
  ) resets (
    .core_clk                (core_clk),
    .pll_locked              (pll_locked),
    .reset_button_n          (reset_button_n),
    .register_clk            (register_clk),
    .register_phase          (register_phase),
    .reset_request           (reset_request),
    .sdram_clk               (sdram_clk),
    .usb_clk                 (usb_clk),
    .reset_por               (reset_por),
    .core_reset              (core_reset),
    .register_reset          (register_reset),
    .host_link_reset_request (host_link_reset_request),
    .part_link_reset_request (part_link_reset_request),
    .sdram_reset             (sdram_reset),
    .sdram_drain_request     (sdram_drain_request),
    .bridge_reset            (bridge_reset),
    .usb_reset_n             (usb_reset_n)
  );

  ct_clock_divider divider (
    .clk_in    (core_clk),
    .reset_por (reset_por),
    .clk_out   (register_clk),
    .phase     (register_phase)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input string name, input logic condition);
    checks++;
    if (!condition) begin
      failures++;
      $display("ERROR: FAIL %s", name);
    end else begin
      $display("  %s", name);
    end
  endtask

  // count core cycles while a signal is high
  task automatic measure_high(ref logic signal, output int cycles);
    cycles = 0;
    while (signal !== 1'b1) @(posedge core_clk);
    while (signal === 1'b1) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  // the phase must be high exactly in the core cycle that ends on a rising register clock edge
  int phase_errors = 0;
  logic phase_before;

  always @(posedge core_clk) phase_before <= register_phase;

  always @(posedge register_clk)
    if (!reset_por && phase_before !== 1'b1 && $time > 0) phase_errors++;

  always @(posedge core_clk)
    if (!reset_por && register_phase && register_clk) phase_errors++;

  // count register clock edges
  int register_edges = 0;
  always @(posedge register_clk) register_edges++;

  // send a register command for one register cycle
  task automatic command(input int bit_index);
    @(posedge register_clk);
    reset_request[bit_index] = 1'b1;
    @(posedge register_clk);
    reset_request[bit_index] = 1'b0;
  endtask

  initial begin
    int cycles, edges_before, pulses;

    $display("reset controller smoke test");

    // power-on: lock, then hold for 2^POR_HOLD_LOG2 core cycles after the release synchronizer
    repeat (5) @(posedge core_clk);
    check("resets asserted before lock", reset_por && core_reset && usb_reset_n === 1'b0);
    pll_locked = 1'b1;
    cycles = 0;
    while (reset_por) begin
      @(posedge core_clk);
      cycles++;
    end
    check($sformatf("power-on reset held %0d core cycles after lock", cycles),
          cycles >= (1 << POR_HOLD_LOG2) + 2 && cycles <= (1 << POR_HOLD_LOG2) + 4);
    repeat (8) @(posedge core_clk);
    check("core and register domains out of reset", !core_reset && !register_reset);
    check("SDRAM domain out of reset", !sdram_reset);
    repeat ((1 << BRIDGE_HOLD_LOG2) + 8) @(posedge core_clk);
    check("bridge chip and domain out of reset", usb_reset_n && !bridge_reset);

    // a bouncing button restarts the power-on count
    reset_button_n = 1'b0;
    #3000;
    reset_button_n = 1'b1;
    #200;
    check("button asserts power-on reset at once", reset_por && core_reset);
    repeat (20) @(posedge core_clk);
    reset_button_n = 1'b0;
    #3000;
    reset_button_n = 1'b1;
    cycles = 0;
    while (reset_por) begin
      @(posedge core_clk);
      cycles++;
    end
    check("bounce restarts the count", cycles >= (1 << POR_HOLD_LOG2));
    repeat ((1 << BRIDGE_HOLD_LOG2) + 10) @(posedge core_clk);

    // commanded core reset: stretched, the register clock keeps running
    edges_before = register_edges;
    fork
      command(0);
      measure_high(core_reset, cycles);
    join
    check($sformatf("commanded core reset lasts %0d core cycles", cycles), cycles >= 8);
    check("register clock ran through the core reset", register_edges - edges_before >= cycles / 2);
    check("register domain not reset by the core command", !register_reset && !reset_por);

    // link and SDRAM commands become single core pulses
    pulses = 0;
    fork
      command(1);
      repeat (8) begin
        @(posedge core_clk);
        pulses += host_link_reset_request;
      end
    join
    check("host link request is one core pulse", pulses == 1);
    pulses = 0;
    fork
      command(2);
      repeat (8) begin
        @(posedge core_clk);
        pulses += part_link_reset_request;
      end
    join
    check("partition link request is one core pulse", pulses == 1);
    pulses = 0;
    fork
      command(3);
      repeat (8) begin
        @(posedge core_clk);
        pulses += sdram_drain_request;
      end
    join
    check("SDRAM drain request is one core pulse", pulses == 1);
    check("no other domain reset by these commands", !core_reset && !sdram_reset && !bridge_reset);

    // commanded bridge reset: the chip reset is held, and the bridge domain waits for its clock
    command(4);
    repeat (4) @(posedge core_clk);
    check("bridge chip held in reset", !usb_reset_n && bridge_reset);
    usb_running = 1'b0;
    repeat ((1 << BRIDGE_HOLD_LOG2) + 8) @(posedge core_clk);
    check("chip released after the hold", usb_reset_n === 1'b1);
    check("bridge domain stays in reset while its clock is stopped", bridge_reset);
    usb_running = 1'b1;
    repeat (8) @(posedge core_clk);
    check("bridge domain released once its clock runs", !bridge_reset);

    check("register phase matched the divided clock throughout", phase_errors == 0);

    $display("reset controller: %0d checks, %0d failures", checks, failures);
    if (failures != 0)
      $fatal(1, "reset controller smoke test FAILED");
    $display("reset controller smoke test passed");
    $finish;
  end

endmodule
