// Simple dual-port RAM, FPGA body

module ct_ram_sdp #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9,
  parameter int LANES      = 1,
  parameter int OUTPUT_REG = 0
) (
  input  logic                  clk,
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_addr,
  input  logic [LANES-1:0]      wr_lanes,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  rd_en,
  input  logic [DEPTH_LOG2-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int LANE_WIDTH = WIDTH / LANES;

  // Yosys maps this onto DP16KD blocks, which have no reset on the array. A read of the word
  // written in the same cycle is undefined for the wrapper's users, so no_rw_check keeps Yosys
  // from adding a write register and a bypass multiplexer to give it a defined value.
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] store [1 << DEPTH_LOG2];

  logic [WIDTH-1:0] read_word;

  always_ff @(posedge clk) begin
    if (wr_en) begin
      for (int lane = 0; lane < LANES; lane++)
        if (wr_lanes[lane])
          store[wr_addr][lane*LANE_WIDTH +: LANE_WIDTH] <= wr_data[lane*LANE_WIDTH +: LANE_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en)
      read_word <= store[rd_addr];
`ifndef SYNTHESIS
    // Return the complement of the stored word in simulation, so that a user that relies on
    // this undefined read fails its tests.
    if (rd_en && wr_en && rd_addr == wr_addr)
      read_word <= ~store[rd_addr];
`endif
  end

  generate
    if (OUTPUT_REG != 0) begin : with_output_reg
      always_ff @(posedge clk)
        rd_data <= read_word;
    end else begin : without_output_reg
      assign rd_data = read_word;
    end
  endgenerate

endmodule
