// Netlist in place of the RTL

// The synthesized netlist (chagres_netlist) drives the pins. Synthesis flattens the design and
// removes the slices' observation ports, so the RTL runs beside it as dut on the same inputs and
// feeds the monitor, and every output of the netlist must equal the RTL's.
wire [7:0]  rtl_led;
wire        rtl_host_tx_clk, rtl_part_tx_clk;
wire [7:0]  rtl_host_tx_data, rtl_part_tx_data;
wire        rtl_sdram_clk, rtl_sdram_cke, rtl_sdram_cs_n, rtl_sdram_ras_n, rtl_sdram_cas_n;
wire        rtl_sdram_we_n;
wire [1:0]  rtl_sdram_ba;
wire [12:0] rtl_sdram_a;
wire [3:0]  rtl_sdram_dqm;
wire [31:0] rtl_sdram_dq;
wire        rtl_usb_wr_n, rtl_usb_rd_n, rtl_usb_oe_n, rtl_usb_reset_n;
wire [31:0] rtl_usb_data;
wire [3:0]  rtl_usb_be;
wire [7:0]  netlist_led;
logic       heartbeat_fault = 1'b0;

chagres_netlist netlist (
  .clk_osc, .reset_button_n, .led(netlist_led),
  .host_rx_clk, .host_rx_data, .host_tx_clk, .host_tx_data,
  .part_rx_clk, .part_rx_data, .part_tx_clk, .part_tx_data,
  .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
  .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
  .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
  .usb_reset_n
);

// The RTL keeps the synthesized power-on hold of 2^16 core cycles, as the netlist must
chagres_top dut (
  .clk_osc, .reset_button_n, .led(rtl_led),
  .host_rx_clk, .host_rx_data, .host_tx_clk(rtl_host_tx_clk), .host_tx_data(rtl_host_tx_data),
  .part_rx_clk, .part_rx_data, .part_tx_clk(rtl_part_tx_clk), .part_tx_data(rtl_part_tx_data),
  .sdram_clk(rtl_sdram_clk), .sdram_cke(rtl_sdram_cke), .sdram_cs_n(rtl_sdram_cs_n),
  .sdram_ras_n(rtl_sdram_ras_n), .sdram_cas_n(rtl_sdram_cas_n), .sdram_we_n(rtl_sdram_we_n),
  .sdram_ba(rtl_sdram_ba), .sdram_a(rtl_sdram_a), .sdram_dqm(rtl_sdram_dqm), .sdram_dq(rtl_sdram_dq),
  .usb_clk, .usb_data(rtl_usb_data), .usb_be(rtl_usb_be), .usb_txe_n, .usb_rxf_n,
  .usb_wr_n(rtl_usb_wr_n), .usb_rd_n(rtl_usb_rd_n), .usb_oe_n(rtl_usb_oe_n),
  .usb_reset_n(rtl_usb_reset_n)
);

// +inject=netlist_pins inverts the netlist's heartbeat light from the end of bring-up on
assign led = netlist_led ^ {heartbeat_fault, 7'b0};

initial begin
  wait (card_ready);
  heartbeat_fault = inject_now("netlist_pins");
end

// Drive the RTL's bidirectional pins as the SDRAM and the bridge chip drive the board's
for (genvar lane = 0; lane < 4; lane++) begin : g_rtl_sdram_lane
  assign rtl_sdram_dq[8 * lane +: 8] = sdram_back_enable[lane] ? sdram_back_value[8 * lane +: 8] : 8'bz;
end
assign {rtl_usb_be, rtl_usb_data} = bridge.drive_enable ? bridge.drive_value : 36'hz_zzzz_zzzz;

// Compare the outputs in seven groups: lights, host link, partition link, SDRAM control, SDRAM
// data, bridge strobes and bridge data
localparam int GROUPS = 7;
localparam string GROUP_NAMES [GROUPS] = '{"led", "host_tx", "part_tx", "sdram control", "sdram_dq",
                                           "usb strobes", "usb_data and usb_be"};

longint netlist_differences = 0;
longint group_differences [GROUPS] = '{default: 0};

function automatic logic [GROUPS-1:0] differing_groups();
  return {{usb_data, usb_be} != {rtl_usb_data, rtl_usb_be},
          {usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n} != {rtl_usb_wr_n, rtl_usb_rd_n, rtl_usb_oe_n, rtl_usb_reset_n},
          sdram_dq != rtl_sdram_dq,
          {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}
            != {rtl_sdram_clk, rtl_sdram_cke, rtl_sdram_cs_n, rtl_sdram_ras_n, rtl_sdram_cas_n, rtl_sdram_we_n,
                rtl_sdram_ba, rtl_sdram_a, rtl_sdram_dqm},
          {part_tx_clk, part_tx_data} != {rtl_part_tx_clk, rtl_part_tx_data},
          {host_tx_clk, host_tx_data} != {rtl_host_tx_clk, rtl_host_tx_data},
          led != rtl_led};
endfunction

function automatic string group_values(input int group);
  case (group)
    0: return $sformatf("%h/%h", led, rtl_led);
    1: return $sformatf("%h/%h", {host_tx_clk, host_tx_data}, {rtl_host_tx_clk, rtl_host_tx_data});
    2: return $sformatf("%h/%h", {part_tx_clk, part_tx_data}, {rtl_part_tx_clk, rtl_part_tx_data});
    3: return $sformatf("cs %b%b%b%b a %h/cs %b%b%b%b a %h", sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                        sdram_a, rtl_sdram_cs_n, rtl_sdram_ras_n, rtl_sdram_cas_n, rtl_sdram_we_n, rtl_sdram_a);
    4: return $sformatf("%h/%h", sdram_dq, rtl_sdram_dq);
    5: return $sformatf("%b/%b", {usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n},
                        {rtl_usb_wr_n, rtl_usb_rd_n, rtl_usb_oe_n, rtl_usb_reset_n});
    default: return $sformatf("%h/%h", {usb_be, usb_data}, {rtl_usb_be, rtl_usb_data});
  endcase
endfunction

// Sample every 250 ps and count a difference only when it lasts two samples, because the two
// designs reach a new value in different delta cycles of one time step. Report the first 20
// samples that differ and the first difference of each group.
initial begin
  logic [GROUPS-1:0] difference, previous, lasting;
  previous = '0;
  forever begin
    #250;
    difference = differing_groups();
    lasting = difference & previous;
    if (lasting != 0) begin
      netlist_differences++;
      for (int group = 0; group < GROUPS; group++)
        if (lasting[group]) begin
          group_differences[group]++;
          if (group_differences[group] == 1 || netlist_differences <= 20)
            note($sformatf("netlist and RTL outputs differ: %s %s", GROUP_NAMES[group], group_values(group)));
        end
    end
    previous = difference;
  end
end

function automatic string netlist_difference_counts();
  string text;
  text = "";
  for (int group = 0; group < GROUPS; group++)
    if (group_differences[group] != 0)
      text = {text, $sformatf(" %s %0d", GROUP_NAMES[group], group_differences[group])};
  return text;
endfunction

final
  $display("netlist comparison: %0d samples differ%s", netlist_differences, netlist_difference_counts());
