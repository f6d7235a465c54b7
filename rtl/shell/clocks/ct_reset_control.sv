// Reset controller

module ct_reset_control #(
  parameter int POR_HOLD_LOG2    = 16,
  parameter int CORE_HOLD        = 16,
  parameter int BRIDGE_HOLD_LOG2 = 10
) (
  input  logic       core_clk,
  input  logic       pll_locked,
  input  logic       reset_button_n,

  // register commands, one register cycle each: bit 0 core, 1 host link, 2 partition link,
  // 3 SDRAM, 4 bridge
  input  logic       register_clk,
  input  logic       register_phase,
  input  logic [4:0] reset_request,

  input  logic       sdram_clk,
  input  logic       usb_clk,

  output logic       reset_por,
  output logic       core_reset,
  output logic       register_reset,
  output logic       host_link_reset_request,
  output logic       part_link_reset_request,
  output logic       sdram_reset,
  output logic       sdram_drain_request,
  output logic       bridge_reset,
  output logic       usb_reset_n
);

  // Hold power-on reset for 2^POR_HOLD_LOG2 core cycles after lock and button release. A
  // bouncing button restarts the count, which debounces it.
  logic                     power_fail, power_fail_core;
  logic [POR_HOLD_LOG2-1:0] por_count;

  assign power_fail = ~pll_locked | ~reset_button_n;

  // release the count on a core edge, like every other reset
  ct_reset_sync power_fail_sync (
    .clk       (core_clk),
    .reset_in  (power_fail),
    .reset_out (power_fail_core)
  );

  always_ff @(posedge core_clk or posedge power_fail_core) begin
    if (power_fail_core) begin
      por_count <= '0;
      reset_por <= 1'b1;
    end else begin
      if (!(&por_count))
        por_count <= por_count + 1'b1;
      reset_por <= ~&por_count;
    end
  end

  // take register commands one core cycle after the register edge
  logic [4:0] command_seen, command_before;
  logic [4:0] command;

  always_ff @(posedge core_clk or posedge reset_por) begin
    if (reset_por) begin
      command_seen   <= '0;
      command_before <= '0;
    end else begin
      if (!register_phase)
        command_seen <= reset_request;
      command_before <= command_seen;
    end
  end

  assign command = command_seen & ~command_before;

  // stretch a commanded core reset in the core domain
  localparam int CORE_HOLD_WIDTH = $clog2(CORE_HOLD + 1);

  logic [CORE_HOLD_WIDTH-1:0] core_hold;

  always_ff @(posedge core_clk or posedge reset_por) begin
    if (reset_por)
      core_hold <= '0;
    else if (command[0])
      core_hold <= CORE_HOLD_WIDTH'(CORE_HOLD);
    else if (core_hold != '0)
      core_hold <= core_hold - 1'b1;
  end

  ct_reset_sync core_reset_sync (
    .clk       (core_clk),
    .reset_in  (reset_por | (core_hold != '0)),
    .reset_out (core_reset)
  );

  // the register domain restarts only at power-on, with the divider
  ct_reset_sync register_reset_sync (
    .clk       (register_clk),
    .reset_in  (reset_por),
    .reset_out (register_reset)
  );

  // link and SDRAM commands go to their units as core pulses
  always_ff @(posedge core_clk or posedge reset_por) begin
    if (reset_por) begin
      host_link_reset_request <= 1'b0;
      part_link_reset_request <= 1'b0;
      sdram_drain_request     <= 1'b0;
    end else begin
      host_link_reset_request <= command[1];
      part_link_reset_request <= command[2];
      sdram_drain_request     <= command[3];
    end
  end

  ct_reset_sync sdram_reset_sync (
    .clk       (sdram_clk),
    .reset_in  (reset_por),
    .reset_out (sdram_reset)
  );

  // Hold the bridge chip in reset from the core domain, because the bridge clock comes from the
  // chip and stops while the chip is in reset. The bridge domain is released once it runs again.
  logic [BRIDGE_HOLD_LOG2-1:0] bridge_hold;
  logic                        bridge_holding;

  always_ff @(posedge core_clk or posedge reset_por) begin
    if (reset_por) begin
      bridge_hold    <= '0;
      bridge_holding <= 1'b1;
      usb_reset_n    <= 1'b0;
    end else begin
      if (command[4]) begin
        bridge_hold    <= '0;
        bridge_holding <= 1'b1;
      end else if (bridge_holding) begin
        bridge_hold    <= bridge_hold + 1'b1;
        bridge_holding <= ~&bridge_hold;
      end
      usb_reset_n <= ~bridge_holding;
    end
  end

  ct_reset_sync bridge_reset_sync (
    .clk       (usb_clk),
    .reset_in  (reset_por | bridge_holding),
    .reset_out (bridge_reset)
  );

endmodule
