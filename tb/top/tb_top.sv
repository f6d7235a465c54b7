// Top-level testbench

`timescale 1ps / 1ps

module tb_top #(
  parameter int POR_HOLD_LOG2 = 8
);

  import ct_tb_pkg::*;

  `include "ct_refmodel_dpi.svh"

  // ------------------------------------------------------------ board
  logic clk_osc = 1'b0;
  logic reset_button_n = 1'b0;

  always #20_000 clk_osc = ~clk_osc;

  wire  [7:0]  led;
  wire         host_rx_clk, host_tx_clk, part_rx_clk, part_tx_clk;
  wire  [7:0]  host_rx_data, host_tx_data, part_rx_data, part_tx_data;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         usb_clk, usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;

  // The card's transmitters run on the clock that their partner forwards (loop timing).
  ct_agent #(
    .SIDE(1'b0), .NAME("host"), .PPM(250.0), .DRIFT_PPM(50.0), .DRIFT_TIME_PS(150.0e6)
  ) host (
    .tx_clk(host_rx_clk), .tx_data(host_rx_data), .rx_clk(host_tx_clk), .rx_data(host_tx_data)
  );

  ct_agent #(
    .SIDE(1'b1), .NAME("device"), .PPM(-180.0), .DRIFT_PPM(0.0)
  ) device (
    .tx_clk(part_rx_clk), .tx_data(part_rx_data), .rx_clk(part_tx_clk), .rx_data(part_tx_data)
  );

  // The board delays every SDRAM pin by 2.5 ns out and the read data by 2.5 ns back, 5.0 ns in
  // all, which puts word 0 at the capture edge that the interface timing budget expects. The
  // clock is delayed here, and the other inputs by the model's own input skew.
  localparam int SDRAM_OUT_PS  = 2500;
  localparam int SDRAM_BACK_PS = 2500;

  wire         sdram_part_clk;
  wire  [31:0] sdram_part_dq;
  logic [31:0] sdram_back_value = '0;
  logic [3:0]  sdram_back_enable = '0;

  assign #(SDRAM_OUT_PS) sdram_part_clk = sdram_clk;

  sdram_model #(
    .INPUT_SKEW_PS(SDRAM_OUT_PS)
  ) memory (
    .clk(sdram_part_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_part_dq)
  );

  always @(memory.drive_value or memory.drive_enable) begin
    sdram_back_value <= #(SDRAM_BACK_PS) memory.drive_value;
    sdram_back_enable <= #(SDRAM_BACK_PS) memory.drive_enable;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_sdram_lane
    assign sdram_dq[8 * lane +: 8] = sdram_back_enable[lane] ? sdram_back_value[8 * lane +: 8] : 8'bz;
    assign sdram_part_dq[8 * lane +: 8] = sdram_back_enable[lane] ? 8'bz : sdram_dq[8 * lane +: 8];
  end

  ft601_model bridge (
    .clk(usb_clk), .data(usb_data), .be(usb_be), .txe_n(usb_txe_n), .rxf_n(usb_rxf_n),
    .wr_n(usb_wr_n), .rd_n(usb_rd_n), .oe_n(usb_oe_n), .reset_n(usb_reset_n)
  );

`ifndef CT_NETLIST
  chagres_top #(
    .POR_HOLD_LOG2(POR_HOLD_LOG2)
  ) dut (
    .clk_osc, .reset_button_n, .led,
    .host_rx_clk, .host_rx_data, .host_tx_clk, .host_tx_data,
    .part_rx_clk, .part_rx_data, .part_tx_clk, .part_tx_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .usb_reset_n
  );
`endif

  // ------------------------------------------------------------ results
  int     checks_passed = 0;
  int     checks_failed = 0;
  int     monitor_failures = 0;
  string  test_name = "smoke";

  task automatic check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
      $display("%0t ps: PASS %s", $time, what);
    end else begin
      checks_failed++;
      $display("%0t ps: FAIL %s", $time, what);
    end
  endtask

  function automatic void note(input string text);
    $display("%0t ps: %s", $time, text);
  endfunction

  function automatic void monitor_fail(input string text);
    monitor_failures++;
    if (monitor_failures <= 50)
      $display("%0t ps monitor: FAIL %s", $time, text);
  endfunction

  // ------------------------------------------------------------ core clock view
  wire          core_clk = dut.core_clk;
  longint       cycle = 0;

  wire [3:0]        mon_req_valid    = dut.translator.req_valid;
  wire [3:0]        mon_req_ready    = dut.translator.req_ready;
  wire [3:0]        mon_req_last     = dut.translator.req_last;
  wire [3:0][127:0] mon_req_data     = dut.translator.req_data;
  wire [3:0]        mon_wb_valid     = dut.translator.wb_valid;
  wire [3:0]        mon_wb_ready     = dut.translator.wb_ready;
  wire [3:0]        mon_wb_last      = dut.translator.wb_last;
  wire [3:0][127:0] mon_wb_data      = dut.translator.wb_data;
  wire [3:0]        mon_rsp_valid    = dut.translator.rsp_valid;
  wire [3:0]        mon_rsp_ready    = dut.translator.rsp_ready;
  wire [3:0]        mon_rsp_last     = dut.translator.rsp_last;
  wire [3:0][127:0] mon_rsp_data     = dut.translator.rsp_data;
  wire [3:0]        mon_host_valid   = dut.translator.host_out_valid;
  wire [3:0]        mon_host_ready   = dut.translator.host_out_ready;
  wire [3:0]        mon_host_last    = dut.translator.host_out_last;
  wire [3:0][127:0] mon_host_data    = dut.translator.host_out_data;
  wire [3:0]        mon_dev_valid    = dut.translator.dev_out_valid;
  wire [3:0]        mon_dev_ready    = dut.translator.dev_out_ready;
  wire [3:0]        mon_dev_last     = dut.translator.dev_out_last;
  wire [3:0][127:0] mon_dev_data     = dut.translator.dev_out_data;
  wire [3:0]        mon_decide_valid = dut.translator.decide_valid;
  wire [3:0][1:0]   mon_decide_kind  = dut.translator.decide_kind;
  wire [3:0][5:0]   mon_decide_entry = dut.translator.decide_entry;
  wire [3:0][18:0]  mon_decide_line  = dut.translator.decide_line;
  wire [3:0]        mon_decide_side  = dut.translator.decide_side;
  wire [3:0][4:0]   mon_decide_op    = dut.translator.decide_opcode;
  wire [3:0][9:0]   mon_decide_tag   = dut.translator.decide_tag;
  wire [3:0][1:0]   mon_decide_state = dut.translator.decide_state;
  wire [3:0]        mon_retire_valid = dut.translator.retire_valid;
  wire [3:0][18:0]  mon_retire_line  = dut.translator.retire_line;
  wire [3:0][1:0]   mon_retire_state = dut.translator.retire_state;
  wire [3:0][6:0]   mon_occupancy    = dut.translator.occupancy;
  wire              mon_core_reset   = dut.core_reset;
  wire [18:0]       mon_window_base  = dut.translator.host_window_base;
  wire [1:0]        mon_link_up      = {dut.part_link_up, dut.host_link_up};

  bit     card_ready = 1'b0;
  bit     test_done = 1'b0;

`ifdef CT_NETLIST
  `include "ct_top_netlist.svh"
`endif

  `include "ct_top_monitor.svh"
  `include "ct_top_ownership.svh"
  `include "ct_top_support.svh"
  `include "ct_top_tests.svh"
  `include "ct_top_loss.svh"
  `include "ct_top_rate.svh"
  `include "ct_top_hazards.svh"
  `include "ct_top_link.svh"
  `include "ct_top_replay.svh"
  `include "ct_top_answers.svh"
  `include "ct_top_read_cut.svh"

  // ------------------------------------------------------------ test sequence
  longint timeout_us = 20_000;

  // Partners send the 4,096 training flits of the specification unless a test asks for another
  // number (+partner_training=N).
  int     partner_training = 4096;

  // A partner that starts long before the card leaves power-on reset can use up its training
  // flits before the card receives, so it can send more the first time
  // (+partner_first_training=N) and the usual number after its link is first up.
  int     partner_first_training = 0;

  initial begin
    if ($value$plusargs("partner_training=%d", partner_training)) begin
      host.link.training_flits = partner_training;
      device.link.training_flits = partner_training;
    end
    host.inject_tag = $test$plusargs("inject=agent_tag");
    if ($value$plusargs("partner_first_training=%d", partner_first_training)) begin
      host.link.training_flits = partner_first_training;
      device.link.training_flits = partner_first_training;
      fork
        begin
          while (!host.is_up())
            #(1_000_000);
          host.link.training_flits = partner_training;
        end
        begin
          while (!device.is_up())
            #(1_000_000);
          device.link.training_flits = partner_training;
        end
      join_none
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    note($sformatf("test %s", test_name));
    monitor_start();
    if (!test_exists(test_name) && !hazard_test_exists(test_name) && !link_test_exists(test_name)
        && !replay_test_exists(test_name) && !answer_test_exists(test_name)
        && !read_cut_test_exists(test_name)) begin
      check(0, $sformatf("test %s exists", test_name));
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $finish;
    end
    bring_up();
    card_ready = 1'b1;
    wait (test_done);
    finish_test(1'b0);
  end

  initial begin
    #1;
    #(timeout_us * 1_000_000);
    check(0, $sformatf("test ends within %0d us of simulated time", timeout_us));
    finish_test(1'b1);
  end

endmodule
