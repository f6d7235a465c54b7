// Two-entry stream register with a source select

// The select is one-hot and should come from flops. Both in_ready and out_valid come from flops,
// as in ct_translator_skid. The sources are joined by AND-OR with the spare entry as one more
// term, so a four-way join maps to three LUTs a bit and a two-way join to two.
module ct_stream_join #(
  parameter int WIDTH   = 131,
  parameter int SOURCES = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [SOURCES-1:0]              in_select,
  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic [SOURCES-1:0][WIDTH-1:0]   in_data,
  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [WIDTH-1:0]                out_data
);

  logic               main_full, spare_full;
  logic [WIDTH-1:0]   main_data, spare_data, chosen;
  logic [SOURCES-1:0] gate;

  assign in_ready  = ~spare_full;
  assign out_valid = main_full;
  assign out_data  = main_data;

  // Select the spare while it is full, else the selected source. The spare loads only while it
  // is empty, so it can take the same term as the main entry.
  assign gate = in_select & {SOURCES{~spare_full}};

  always_comb begin
    chosen = spare_data & {WIDTH{spare_full}};
    for (int source = 0; source < SOURCES; source++)
      chosen = chosen | (in_data[source] & {WIDTH{gate[source]}});
  end

  // control
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      main_full  <= 1'b0;
      spare_full <= 1'b0;
    end else if (out_ready | ~main_full) begin
      main_full  <= spare_full | in_valid;
      spare_full <= 1'b0;
    end else if (in_valid & ~spare_full) begin
      spare_full <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (out_ready | ~main_full) begin
      if (spare_full | in_valid)
        main_data <= chosen;
    end else if (in_valid & ~spare_full) begin
      spare_data <= chosen;
    end
  end

endmodule
