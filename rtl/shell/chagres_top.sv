// Prototype top level

module chagres_top #(
  parameter int POR_HOLD_LOG2 = 16
) (
  input  logic        clk_osc,
  input  logic        reset_button_n,
  output logic [7:0]  led,

  input  logic        host_rx_clk,
  input  logic [7:0]  host_rx_data,
  output logic        host_tx_clk,
  output logic [7:0]  host_tx_data,

  input  logic        part_rx_clk,
  input  logic [7:0]  part_rx_data,
  output logic        part_tx_clk,
  output logic [7:0]  part_tx_data,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n
);

  // clocks
  logic core_clk, sdram_fabric_clk, sdram_pin_clk, pll_locked;
  logic register_clk, register_phase;

  ct_pll pll (
    .clk_osc           (clk_osc),
    .core_clk          (core_clk),
    .sdram_clk         (sdram_fabric_clk),
    .sdram_clk_shifted (sdram_pin_clk),
    .locked            (pll_locked)
  );

  // resets
  logic       reset_por, core_reset, link_reset, register_reset;
  logic       host_link_reset_request, part_link_reset_request;
  logic       sdram_reset, sdram_drain_request, bridge_reset;
  logic [4:0] reset_request;

  ct_reset_control #(
    .POR_HOLD_LOG2 (POR_HOLD_LOG2)
  ) resets (
    .core_clk                (core_clk),
    .pll_locked              (pll_locked),
    .reset_button_n          (reset_button_n),
    .register_clk            (register_clk),
    .register_phase          (register_phase),
    .reset_request           (reset_request),
    .sdram_clk               (sdram_fabric_clk),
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

  // Reset the links on a power failure or a commanded core reset, but not for the power-on
  // count, so that their receivers train on a partner's first training flits while the core is
  // held. The commanded reset is the core reset outside power-on reset. It goes through a flop
  // because the core reset and the synchronized power-on reset release on the same edge.
  logic reset_por_core, core_reset_commanded;

  ct_reset_sync por_core_sync (
    .clk       (core_clk),
    .reset_in  (reset_por),
    .reset_out (reset_por_core)
  );

  always_ff @(posedge core_clk or posedge reset_por) begin
    if (reset_por)
      core_reset_commanded <= 1'b0;
    else
      core_reset_commanded <= core_reset & ~reset_por_core;
  end

  ct_reset_sync link_reset_sync (
    .clk       (core_clk),
    .reset_in  (~pll_locked | ~reset_button_n | core_reset_commanded),
    .reset_out (link_reset)
  );

  // links, which send INIT only once the core is out of reset and no slice clears or sweeps
  logic         sweep_busy, links_ready;

  // Register the ready before the links synchronize it, because the OR of the slices' sweep
  // flags can glitch.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)
      links_ready <= 1'b0;
    else
      links_ready <= ~sweep_busy;
  end

  logic         host_rx_req_valid, host_rx_req_ready, host_rx_req_last;
  logic [127:0] host_rx_req_data;
  logic         host_rx_wb_valid, host_rx_wb_ready, host_rx_wb_last;
  logic [127:0] host_rx_wb_data;
  logic         host_rx_rsp_valid, host_rx_rsp_ready, host_rx_rsp_last;
  logic [127:0] host_rx_rsp_data;
  logic         host_tx_valid, host_tx_ready, host_tx_last;
  logic [127:0] host_tx_data_beat;
  logic         host_link_up, host_clock_present;
  logic [31:0]  host_crc_errors_core, host_replays_core, host_replay_timeouts_core;
  logic [2:0]   host_train_state_core;

  logic         part_rx_req_valid, part_rx_req_ready, part_rx_req_last;
  logic [127:0] part_rx_req_data;
  logic         part_rx_wb_valid, part_rx_wb_ready, part_rx_wb_last;
  logic [127:0] part_rx_wb_data;
  logic         part_rx_rsp_valid, part_rx_rsp_ready, part_rx_rsp_last;
  logic [127:0] part_rx_rsp_data;
  logic         part_tx_valid, part_tx_ready, part_tx_last;
  logic [127:0] part_tx_data_beat;
  logic         part_link_up, part_clock_present;
  logic [31:0]  part_crc_errors_core, part_replays_core, part_replay_timeouts_core;
  logic [2:0]   part_train_state_core;

  // The unused link outputs are the link-domain copies of the counters, the loss cause and the
  // core-domain down count, which the register block keeps itself.
  /* verilator lint_off PINCONNECTEMPTY */
  ct_link #(
    .SIDE (1'b0)
  ) host_link (
    .rx_clk_pad           (host_rx_clk),
    .rx_data_pad          (host_rx_data),
    .tx_clk_pad           (host_tx_clk),
    .tx_data_pad          (host_tx_data),
    .core_clk             (core_clk),
    .core_reset           (link_reset),
    .link_reset_request   (host_link_reset_request),
    .core_ready           (links_ready),
    .rx_req_valid         (host_rx_req_valid),
    .rx_req_ready         (host_rx_req_ready),
    .rx_req_data          (host_rx_req_data),
    .rx_req_last          (host_rx_req_last),
    .rx_wb_valid          (host_rx_wb_valid),
    .rx_wb_ready          (host_rx_wb_ready),
    .rx_wb_data           (host_rx_wb_data),
    .rx_wb_last           (host_rx_wb_last),
    .rx_rsp_valid         (host_rx_rsp_valid),
    .rx_rsp_ready         (host_rx_rsp_ready),
    .rx_rsp_data          (host_rx_rsp_data),
    .rx_rsp_last          (host_rx_rsp_last),
    .tx_valid             (host_tx_valid),
    .tx_ready             (host_tx_ready),
    .tx_data              (host_tx_data_beat),
    .tx_last              (host_tx_last),
    .link_up              (host_link_up),
    .link_down_event      (),
    .down_cause           (),
    .clock_present        (host_clock_present),
    .link_downs           (),
    .link_clk             (),
    .crc_errors           (),
    .replays              (),
    .replay_timeouts      (),
    .train_state          (),
    .crc_errors_core      (host_crc_errors_core),
    .replays_core         (host_replays_core),
    .replay_timeouts_core (host_replay_timeouts_core),
    .train_state_core     (host_train_state_core)
  );

  ct_link #(
    .SIDE (1'b1)
  ) part_link (
    .rx_clk_pad           (part_rx_clk),
    .rx_data_pad          (part_rx_data),
    .tx_clk_pad           (part_tx_clk),
    .tx_data_pad          (part_tx_data),
    .core_clk             (core_clk),
    .core_reset           (link_reset),
    .link_reset_request   (part_link_reset_request),
    .core_ready           (links_ready),
    .rx_req_valid         (part_rx_req_valid),
    .rx_req_ready         (part_rx_req_ready),
    .rx_req_data          (part_rx_req_data),
    .rx_req_last          (part_rx_req_last),
    .rx_wb_valid          (part_rx_wb_valid),
    .rx_wb_ready          (part_rx_wb_ready),
    .rx_wb_data           (part_rx_wb_data),
    .rx_wb_last           (part_rx_wb_last),
    .rx_rsp_valid         (part_rx_rsp_valid),
    .rx_rsp_ready         (part_rx_rsp_ready),
    .rx_rsp_data          (part_rx_rsp_data),
    .rx_rsp_last          (part_rx_rsp_last),
    .tx_valid             (part_tx_valid),
    .tx_ready             (part_tx_ready),
    .tx_data              (part_tx_data_beat),
    .tx_last              (part_tx_last),
    .link_up              (part_link_up),
    .link_down_event      (),
    .down_cause           (),
    .clock_present        (part_clock_present),
    .link_downs           (),
    .link_clk             (),
    .crc_errors           (),
    .replays              (),
    .replay_timeouts      (),
    .train_state          (),
    .crc_errors_core      (part_crc_errors_core),
    .replays_core         (part_replays_core),
    .replay_timeouts_core (part_replay_timeouts_core),
    .train_state_core     (part_train_state_core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // link status for the register domain
  logic [4:0]  host_link_status, part_link_status;
  logic [31:0] host_crc_errors, host_replays, host_replay_timeouts;
  logic [31:0] part_crc_errors, part_replays, part_replay_timeouts;

  ct_status_mirror #(
    .WIDTH (101)
  ) host_mirror (
    .core_clk       (core_clk),
    .reset          (reset_por),
    .register_phase (register_phase),
    .core_value     ({host_clock_present, host_train_state_core, host_link_up,
                      host_crc_errors_core, host_replays_core, host_replay_timeouts_core}),
    .register_value ({host_link_status, host_crc_errors, host_replays, host_replay_timeouts})
  );

  ct_status_mirror #(
    .WIDTH (101)
  ) part_mirror (
    .core_clk       (core_clk),
    .reset          (reset_por),
    .register_phase (register_phase),
    .core_value     ({part_clock_present, part_train_state_core, part_link_up,
                      part_crc_errors_core, part_replays_core, part_replay_timeouts_core}),
    .register_value ({part_link_status, part_crc_errors, part_replays, part_replay_timeouts})
  );

  logic pll_locked_register;

  ct_sync lock_to_register (
    .clk   (register_clk),
    .reset (register_reset),
    .d     (pll_locked),
    .q     (pll_locked_register)
  );

  // SDRAM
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
  logic               sdram_ready;
  logic [1:0]         sdram_status;
  logic [31:0]        sdram_reads, sdram_writes;

  ct_sdram_controller sdram (
    .clk_core                (core_clk),
    .reset_core              (core_reset),
    .clk_sdram               (sdram_fabric_clk),
    .clk_sdram_shifted       (sdram_pin_clk),
    .reset_sdram             (sdram_reset),
    .clk_register            (register_clk),
    .reset_register          (register_reset),
    .drain_and_reset_request (sdram_drain_request),
    .mem_req_valid           (mem_req_valid),
    .mem_req_ready           (mem_req_ready),
    .mem_req_write           (mem_req_write),
    .mem_req_line            (mem_req_line),
    .mem_req_tag             (mem_req_tag),
    .mem_wr_valid            (mem_wr_valid),
    .mem_wr_ready            (mem_wr_ready),
    .mem_wr_data             (mem_wr_data),
    .mem_wr_last             (mem_wr_last),
    .mem_rd_valid            (mem_rd_valid),
    .mem_rd_ready            (mem_rd_ready),
    .mem_rd_data             (mem_rd_data),
    .mem_rd_tag              (mem_rd_tag),
    .mem_rd_last             (mem_rd_last),
    .mem_ack_valid           (mem_ack_valid),
    .mem_ack_tag             (mem_ack_tag),
    .ready                   (sdram_ready),
    .sdram_status            (sdram_status),
    .sdram_reads             (sdram_reads),
    .sdram_writes            (sdram_writes),
    .sdram_clk               (sdram_clk),
    .sdram_cke               (sdram_cke),
    .sdram_cs_n              (sdram_cs_n),
    .sdram_ras_n             (sdram_ras_n),
    .sdram_cas_n             (sdram_cas_n),
    .sdram_we_n              (sdram_we_n),
    .sdram_ba                (sdram_ba),
    .sdram_a                 (sdram_a),
    .sdram_dqm               (sdram_dqm),
    .sdram_dq                (sdram_dq)
  );

  // register bus
  logic        reg_valid, reg_write, reg_ready;
  logic [19:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [2:0]  reg_status;

  // translator
  logic trace_frozen;

  ct_translator translator (
    .clk                  (core_clk),
    .reset                (core_reset),
    .reset_por            (reset_por),
    .register_reset       (reset_por),
    .register_clk         (register_clk),
    .register_phase       (register_phase),
    .host_down            (~host_link_up),
    .device_down          (~part_link_up),
    .host_rx_req_valid    (host_rx_req_valid),
    .host_rx_req_ready    (host_rx_req_ready),
    .host_rx_req_data     (host_rx_req_data),
    .host_rx_req_last     (host_rx_req_last),
    .host_rx_wb_valid     (host_rx_wb_valid),
    .host_rx_wb_ready     (host_rx_wb_ready),
    .host_rx_wb_data      (host_rx_wb_data),
    .host_rx_wb_last      (host_rx_wb_last),
    .host_rx_rsp_valid    (host_rx_rsp_valid),
    .host_rx_rsp_ready    (host_rx_rsp_ready),
    .host_rx_rsp_data     (host_rx_rsp_data),
    .host_rx_rsp_last     (host_rx_rsp_last),
    .host_tx_valid        (host_tx_valid),
    .host_tx_ready        (host_tx_ready),
    .host_tx_data         (host_tx_data_beat),
    .host_tx_last         (host_tx_last),
    .part_rx_req_valid    (part_rx_req_valid),
    .part_rx_req_ready    (part_rx_req_ready),
    .part_rx_req_data     (part_rx_req_data),
    .part_rx_req_last     (part_rx_req_last),
    .part_rx_wb_valid     (part_rx_wb_valid),
    .part_rx_wb_ready     (part_rx_wb_ready),
    .part_rx_wb_data      (part_rx_wb_data),
    .part_rx_wb_last      (part_rx_wb_last),
    .part_rx_rsp_valid    (part_rx_rsp_valid),
    .part_rx_rsp_ready    (part_rx_rsp_ready),
    .part_rx_rsp_data     (part_rx_rsp_data),
    .part_rx_rsp_last     (part_rx_rsp_last),
    .part_tx_valid        (part_tx_valid),
    .part_tx_ready        (part_tx_ready),
    .part_tx_data         (part_tx_data_beat),
    .part_tx_last         (part_tx_last),
    .mem_req_valid        (mem_req_valid),
    .mem_req_ready        (mem_req_ready),
    .mem_req_write        (mem_req_write),
    .mem_req_line         (mem_req_line),
    .mem_req_tag          (mem_req_tag),
    .mem_wr_valid         (mem_wr_valid),
    .mem_wr_ready         (mem_wr_ready),
    .mem_wr_data          (mem_wr_data),
    .mem_wr_last          (mem_wr_last),
    .mem_rd_valid         (mem_rd_valid),
    .mem_rd_ready         (mem_rd_ready),
    .mem_rd_data          (mem_rd_data),
    .mem_rd_tag           (mem_rd_tag),
    .mem_rd_last          (mem_rd_last),
    .mem_ack_valid        (mem_ack_valid),
    .mem_ack_tag          (mem_ack_tag),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ready            (reg_ready),
    .reg_rdata            (reg_rdata),
    .reg_status           (reg_status),
    .pll_locked           (pll_locked_register),
    .host_link_status     (host_link_status),
    .host_crc_errors      (host_crc_errors),
    .host_replays         (host_replays),
    .host_replay_timeouts (host_replay_timeouts),
    .part_link_status     (part_link_status),
    .part_crc_errors      (part_crc_errors),
    .part_replays         (part_replays),
    .part_replay_timeouts (part_replay_timeouts),
    .sdram_status         (sdram_status),
    .sdram_reads          (sdram_reads),
    .sdram_writes         (sdram_writes),
    .reset_request        (reset_request),
    .sweep_busy           (sweep_busy),
    .trace_frozen         (trace_frozen)
  );

  // USB bridge
  logic [31:0] usb_data_out;
  logic        usb_drive;

  ct_usb_bridge bridge (
    .usb_clk        (usb_clk),
    .bridge_reset   (bridge_reset),
    .usb_txe_n      (usb_txe_n),
    .usb_rxf_n      (usb_rxf_n),
    .usb_data_in    (usb_data),
    .usb_data_out   (usb_data_out),
    .usb_drive      (usb_drive),
    .usb_wr_n       (usb_wr_n),
    .usb_rd_n       (usb_rd_n),
    .usb_oe_n       (usb_oe_n),
    .register_clk   (register_clk),
    .register_reset (register_reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  assign usb_data = usb_drive ? usb_data_out : 32'bz;
  assign usb_be   = usb_drive ? 4'hF : 4'bz;

  // status lights
  logic [25:0] heartbeat;
  logic [1:0]  link_up_lights;
  logic [2:0]  core_lights;

  always_ff @(posedge core_clk or posedge reset_por) begin
    if (reset_por) begin
      heartbeat      <= '0;
      link_up_lights <= '0;
      core_lights    <= '0;
    end else begin
      heartbeat      <= heartbeat + 1'b1;
      link_up_lights <= {part_link_up, host_link_up};
      core_lights    <= {core_reset, trace_frozen, sdram_ready};
    end
  end

  // keep the access light on for about 80 ms after each register access
  logic [20:0] access_light;

  always_ff @(posedge register_clk or posedge register_reset) begin
    if (register_reset)
      access_light <= '0;
    else if (reg_valid && reg_ready)
      access_light <= '1;
    else if (access_light != '0)
      access_light <= access_light - 1'b1;
  end

  assign led = {heartbeat[25], access_light != '0, core_lights, link_up_lights, pll_locked};

endmodule
