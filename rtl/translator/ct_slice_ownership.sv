// Slice ownership SRAM and sweeps

module ct_slice_ownership
  import ct_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // side went down this cycle (0 host, 1 device)
  input  logic [1:0]  loss,

  // stage Q read, all blocks at one address, and the reads still in stages R and C
  input  logic        read_en,
  input  logic [12:0] read_address,
  input  logic [1:0]  flight_en,
  input  logic [1:0][12:0] flight_address,

  // stage C block select, state registered for stage D
  input  logic [3:0]  read_block,
  output logic [1:0]  read_state,

  // stage D retire write, and whether stage D holds a command, which takes the write slot
  input  logic        stage_d_valid,
  input  logic        write_en,
  input  logic [16:0] write_index,
  input  logic [1:0]  write_state,

  output logic        clearing,
  output logic [1:0]  sweeping,
  output logic [4:0]  lost_host,
  output logic [4:0]  lost_device
);

  localparam int QUEUE = 4;

  logic [15:0]       block_write;
  logic [12:0]       write_address;
  logic [15:0][1:0]  block_write_data;
  logic [15:0][1:0]  block_read_data;
  logic              block_read;
  logic [12:0]       block_read_address;

  // blocks
  for (genvar block = 0; block < 16; block++) begin : g_block
    ct_ram_sdp #(.WIDTH(2), .DEPTH_LOG2(13), .LANES(1), .OUTPUT_REG(1)) block_store (
      .clk      (clk),
      .wr_en    (block_write[block]),
      .wr_addr  (write_address),
      .wr_lanes (1'b1),
      .wr_data  (block_write_data[block]),
      .rd_en    (block_read),
      .rd_addr  (block_read_address),
      .rd_data  (block_read_data[block])
    );
  end

  // select the block for stage D
  always_ff @(posedge clk)
    read_state <= block_read_data[read_block];

  // clear sweep after reset
  logic [13:0] clear_address;

  assign clearing = ~clear_address[13];

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      clear_address <= '0;
    else if (clearing)
      clear_address <= clear_address + 1'b1;
  end

  // side sweep: reads in flight and words waiting for a write slot
  typedef struct packed {
    logic        valid;
    logic [12:0] address;
    logic [15:0] keep;
  } pending_t;

  logic [13:0]      sweep_address;
  pending_t         flight [2];
  logic [12:0]      slot_address [QUEUE];
  logic [15:0]      slot_keep [QUEUE];
  logic [15:0][1:0] slot_data [QUEUE];
  logic [1:0]       write_slot, read_slot;
  logic [2:0]       queue_count;
  logic             head_valid;
  logic [12:0]      head_address;
  logic [15:0]      head_keep;
  logic [15:0][1:0] head_data;
  logic             sweep_read, sweep_write, queue_pop;
  logic [15:0]      sweep_blocks;
  logic [15:0]      retire_block;
  logic             busy;

  assign busy         = sweeping != 2'b00;
  assign retire_block = write_en ? 16'(1) << write_index[16:13] : '0;
  assign head_valid   = queue_count != 0;
  assign head_address = slot_address[read_slot];
  assign head_keep    = slot_keep[read_slot];
  assign head_data    = slot_data[read_slot];

  // words of the oldest waiting entry that a lost side owns
  function automatic logic lost_state(input logic [1:0] sides, input logic [1:0] state);
    return (sides[0] && (state == STATE_HS || state == STATE_HE)) || (sides[1] && state == STATE_DO);
  endfunction

  always_comb begin
    for (int block = 0; block < 16; block++)
      sweep_blocks[block] = head_valid && head_keep[block] && lost_state(sweeping, head_data[block]);
  end

  // Write in a slot where stage D holds nothing, and not while a command that read the word is
  // still before stage D: its decision then claims the word, which drops the sweep write, so a
  // lost line is counted once. The slot is taken from stage D's valid rather than from its write
  // enable, so the late decision reaches the blocks' write enables alone.
  assign sweep_write = head_valid && !stage_d_valid && !clearing
                     && !(read_en && read_address == head_address)
                     && !(flight_en[0] && flight_address[0] == head_address)
                     && !(flight_en[1] && flight_address[1] == head_address);
  assign queue_pop   = head_valid && (sweep_write || sweep_blocks == '0);

  // Read in a slot with no stage Q read, with room for the word, and not a word whose write is
  // still waiting. The last test ignores whether that write goes now, to keep the stage Q read
  // off this path.
  assign sweep_read = busy && !sweep_address[13] && !read_en
                    && (32'(queue_count) + 32'(flight[0].valid) + 32'(flight[1].valid) < QUEUE)
                    && !(head_valid && head_address == sweep_address[12:0]);

  // count lost lines, as a tree of small sums
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [3:0][2:0] quarter;
    for (int q = 0; q < 4; q++)
      quarter[q] = 3'(bits[4*q]) + 3'(bits[4*q+1]) + 3'(bits[4*q+2]) + 3'(bits[4*q+3]);
    return (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
  endfunction

  always_comb begin
    logic [15:0] host_lines, device_lines;
    for (int block = 0; block < 16; block++) begin
      host_lines[block]   = sweep_blocks[block] && head_data[block] == STATE_HE;
      device_lines[block] = sweep_blocks[block] && head_data[block] == STATE_DO;
    end
    lost_host   = sweep_write ? count16(host_lines) : '0;
    lost_device = sweep_write ? count16(device_lines) : '0;
  end

  // sweep control
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      sweeping      <= '0;
      sweep_address <= '0;
    end else if (loss != 2'b00 && !clearing) begin
      sweeping      <= sweeping | loss;
      sweep_address <= '0;
    end else begin
      if (sweep_read)
        sweep_address <= sweep_address + 1'b1;
      if (busy && sweep_address[13] && !flight[0].valid && !flight[1].valid && queue_count == 0)
        sweeping <= '0;
    end
  end

  // reads in flight; a retire write to the word after the sweep read it wins
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      flight[0] <= '0;
      flight[1] <= '0;
    end else begin
      flight[0].valid   <= sweep_read;
      flight[0].address <= sweep_address[12:0];
      flight[0].keep    <= (write_en && write_index[12:0] == sweep_address[12:0]) ? ~retire_block : '1;
      flight[1]         <= flight[0];
      if (write_en && write_index[12:0] == flight[0].address)
        flight[1].keep <= flight[0].keep & ~retire_block;
    end
  end

  // words waiting for a write slot, in a ring
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_slot  <= '0;
      read_slot   <= '0;
      queue_count <= '0;
    end else begin
      write_slot  <= write_slot + 2'(flight[1].valid);
      read_slot   <= read_slot + 2'(queue_pop);
      queue_count <= queue_count + 3'(flight[1].valid) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE; slot++) begin
      if (flight[1].valid && write_slot == 2'(slot)) begin
        slot_address[slot] <= flight[1].address;
        slot_data[slot]    <= block_read_data;
        slot_keep[slot]    <= flight[1].keep
                            & ((write_en && write_index[12:0] == flight[1].address) ? ~retire_block : '1);
      end else if (write_en && write_index[12:0] == slot_address[slot]) begin
        slot_keep[slot] <= slot_keep[slot] & ~retire_block;
      end
    end
  end

  // port use
  logic [15:0] slot_block;

  assign block_read         = read_en || sweep_read;
  assign block_read_address = read_en ? read_address : sweep_address[12:0];
  assign slot_block         = 16'(1) << write_index[16:13];

  always_comb begin
    for (int block = 0; block < 16; block++)
      block_write[block] = clearing || (write_en && slot_block[block])
                        || (sweep_write && sweep_blocks[block]);
    if (clearing) begin
      write_address    = clear_address[12:0];
      block_write_data = '0;
    end else if (stage_d_valid) begin
      write_address    = write_index[12:0];
      block_write_data = {16{write_state}};
    end else begin
      write_address    = head_address;
      block_write_data = '0;
    end
  end

endmodule
