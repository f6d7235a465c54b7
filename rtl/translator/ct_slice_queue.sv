// Slice descriptor queue

// A kill marks every stored entry, so the reader can drop messages to a side that went down. A
// flush empties the queue and wins over a push in the same cycle.
module ct_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             kill,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head_data,
  output logic             head_killed
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    store [DEPTH];
  logic [DEPTH-1:0]    killed;
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;

  assign empty       = write_pointer == read_pointer;
  assign full        = write_pointer == (read_pointer ^ (DEPTH_LOG2+1)'(DEPTH));
  assign head_data   = store[read_pointer[DEPTH_LOG2-1:0]];
  assign head_killed = killed[read_pointer[DEPTH_LOG2-1:0]];

  // pointers
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // kill marks, cleared on push
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      killed <= '0;
    else
      for (int slot = 0; slot < DEPTH; slot++)
        if (push && write_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(slot))
          killed[slot] <= 1'b0;
        else if (kill)
          killed[slot] <= 1'b1;
  end

  // data
  always_ff @(posedge clk) begin
    if (push)
      store[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
  end

endmodule
