// Slice memory port driver for the controller smoke test

// Each slice uses its own lines (line bits 8:7 equal the slice number), so the copies of the
// four drivers never overlap.
module sdram_slice_driver #(
  parameter int          SLICE     = 0,
  // a word never written reads as {8'h00, bank, row, column} XOR this mask
  parameter logic [31:0] FILL_MASK = 32'hA500_5A5A
) (
  input  logic         clk,
  input  logic         flush,          // drop every expectation, as a core reset does
  input  logic         sweep,          // read back every line written so far

  // traffic settings
  input  logic         enable,
  input  int           read_percent,
  input  int           request_gap_percent,
  input  int           write_gap_percent,
  input  int           read_ready_percent,
  input  int           max_outstanding,
  input  logic         one_bank,
  input  int           line_pool,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [18:0]  mem_req_line,
  output logic [5:0]   mem_req_tag,
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [127:0] mem_wr_data,
  output logic         mem_wr_last,
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [127:0] mem_rd_data,
  input  logic [5:0]   mem_rd_tag,
  input  logic         mem_rd_last,
  input  logic         mem_ack_valid,
  input  logic [5:0]   mem_ack_tag,

  output int           errors,
  output int           accepted,
  output int           reads_done,
  output int           writes_done,
  output int           outstanding,
  output int           sweep_left,
  output int           unsettled_lines,
  output int           mixed_reads
);

  typedef struct {
    logic [18:0]   line;
    logic [5:0]    tag;
    int            images;
    logic [1023:0] data;
  } expect_t;

  // A write cut off by a flush may leave each word of its line old or new, so such a line has
  // several images. Image sets are kept apart from the expectations, by number.
  logic [1023:0] contents [int];
  logic [1023:0] image_sets [int][$];
  int            unsettled [int];
  int            before_write [int];
  int            writes_in_flight [int];
  int            next_set;
  logic [18:0]   sweep_lines [$];
  logic          sweep_taken;
  expect_t       read_expect [$];
  expect_t       ack_expect [$];
  logic [127:0]  write_beats [$];
  int            read_beat, write_beat;
  logic [1023:0] read_line;
  logic [5:0]    next_tag;

  // contents of a line never written
  function automatic logic [1023:0] initial_line(logic [18:0] line);
    logic [1023:0] value;
    for (int w = 0; w < 32; w++)
      value[32*w +: 32] = {8'h00, line[1:0], line[18:6], line[5:2], 5'(w)} ^ FILL_MASK;
    return value;
  endfunction

  function automatic logic [1023:0] random_line();
    logic [1023:0] line;
    for (int w = 0; w < 32; w++)
      line[32*w +: 32] = $urandom;
    return line;
  endfunction

  function automatic logic [18:0] pick_line();
    logic [18:0] line;
    int index;
    index = $urandom_range(line_pool - 1);
    line = 19'($urandom);
    line[18:9] = 10'(index * 37 + 5);
    line[8:7] = 2'(SLICE);
    line[6:2] = 5'(index);
    if (one_bank)
      line[1:0] = 2'b00;
    return line;
  endfunction

  // every image the line may hold now
  function automatic int current_images(logic [18:0] line);
    int set = next_set++;
    if (unsettled.exists(line))
      image_sets[set] = image_sets[unsettled[line]];
    else if (contents.exists(line))
      image_sets[set].push_back(contents[line]);
    else
      image_sets[set].push_back(initial_line(line));
    return set;
  endfunction

  function automatic logic word_matches(int set, int word, logic [31:0] value);
    foreach (image_sets[set][i])
      if (image_sets[set][i][32*word +: 32] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic line_matches(int set, logic [1023:0] value);
    foreach (image_sets[set][i])
      if (image_sets[set][i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("[slice %0d] ERROR at %0t: %s", SLICE, $realtime, message);
  endtask

  initial begin
    errors = 0; accepted = 0; reads_done = 0; writes_done = 0; outstanding = 0;
    read_beat = 0; write_beat = 0; next_tag = 0;
    next_set = 0; sweep_left = 0; unsettled_lines = 0; mixed_reads = 0; sweep_taken = 1'b0;
    mem_req_valid = 1'b0; mem_req_write = 1'b0; mem_req_line = '0; mem_req_tag = '0;
    mem_wr_valid = 1'b0; mem_wr_data = '0; mem_wr_last = 1'b0; mem_rd_ready = 1'b0;
  end

  expect_t       entry;
  logic [1023:0] value;

  always @(posedge clk) begin
    if (flush) begin
      // a line with writes in flight holds, word by word, its image before them or one of theirs
      foreach (ack_expect[i]) begin
        entry = ack_expect[i];
        if (before_write.exists(entry.line)) begin
          unsettled[entry.line] = before_write[entry.line];
          before_write.delete(entry.line);
        end
        image_sets[unsettled[entry.line]].push_back(entry.data);
      end
      writes_in_flight.delete();
      unsettled_lines = unsettled.num();
      foreach (read_expect[i]) image_sets.delete(read_expect[i].images);
      read_expect.delete();
      ack_expect.delete();
      write_beats.delete();
      read_beat = 0;
      write_beat = 0;
      outstanding = 0;
      mem_req_valid <= 1'b0;
      mem_wr_valid <= 1'b0;
      mem_rd_ready <= 1'b0;
    end else begin
      // command taken
      if (mem_req_valid && mem_req_ready) begin
        entry.line = mem_req_line;
        entry.tag = mem_req_tag;
        accepted++;
        outstanding++;
        if (mem_req_write) begin
          value = random_line();
          for (int b = 0; b < 8; b++)
            write_beats.push_back(value[128*b +: 128]);
          if (!writes_in_flight.exists(mem_req_line)) begin
            before_write[mem_req_line] = current_images(mem_req_line);
            writes_in_flight[mem_req_line] = 0;
          end
          writes_in_flight[mem_req_line]++;
          if (unsettled.exists(mem_req_line)) begin
            image_sets.delete(unsettled[mem_req_line]);
            unsettled.delete(mem_req_line);
          end
          contents[mem_req_line] = value;
          entry.images = -1;
          entry.data = value;
          ack_expect.push_back(entry);
        end else begin
          entry.images = current_images(mem_req_line);
          read_expect.push_back(entry);
        end
      end

      // write beat taken
      if (mem_wr_valid && mem_wr_ready) begin
        void'(write_beats.pop_front());
        write_beat = (write_beat + 1) % 8;
      end

      // read beat
      if (mem_rd_valid && mem_rd_ready) begin
        if (read_expect.size() == 0) begin
          fail("read beat with no read outstanding");
        end else begin
          if (mem_rd_tag != read_expect[0].tag)
            fail($sformatf("read tag %0d, expected %0d", mem_rd_tag, read_expect[0].tag));
          if (mem_rd_last != (read_beat == 7))
            fail($sformatf("read last flag %0b on beat %0d", mem_rd_last, read_beat));
          for (int w = 0; w < 4; w++)
            if (!word_matches(read_expect[0].images, 4 * read_beat + w, mem_rd_data[32*w +: 32]))
              fail($sformatf("line %h word %0d read %h, which matches none of its %0d images (first %h)",
                             read_expect[0].line, 4 * read_beat + w, mem_rd_data[32*w +: 32],
                             image_sets[read_expect[0].images].size(),
                             image_sets[read_expect[0].images][0][32*(4*read_beat+w) +: 32]));
          read_line[128*read_beat +: 128] = mem_rd_data;
          read_beat++;
          if (read_beat == 8) begin
            read_beat = 0;
            if (!line_matches(read_expect[0].images, read_line))
              mixed_reads++;
            image_sets.delete(read_expect[0].images);
            void'(read_expect.pop_front());
            reads_done++;
            outstanding--;
          end
        end
      end

      // write acknowledge
      if (mem_ack_valid) begin
        if (ack_expect.size() == 0)
          fail("acknowledge with no write outstanding");
        else begin
          if (mem_ack_tag != ack_expect[0].tag)
            fail($sformatf("acknowledge tag %0d, expected %0d", mem_ack_tag, ack_expect[0].tag));
          if (write_beats.size() > 8 * (ack_expect.size() - 1))
            fail("acknowledge before all of the line's data was taken");
          // the acknowledged write is now the image before the line's later writes
          entry = ack_expect[0];
          writes_in_flight[entry.line]--;
          image_sets.delete(before_write[entry.line]);
          if (writes_in_flight[entry.line] == 0) begin
            writes_in_flight.delete(entry.line);
            before_write.delete(entry.line);
          end else begin
            before_write[entry.line] = next_set++;
            image_sets[before_write[entry.line]].push_back(entry.data);
          end
          void'(ack_expect.pop_front());
          writes_done++;
          outstanding--;
        end
      end

      // read-back list, taken once when the sweep starts
      if (sweep && !sweep_taken) begin
        foreach (contents[line])
          sweep_lines.push_back(19'(line));
        sweep_taken = 1'b1;
      end else if (!sweep) begin
        sweep_taken = 1'b0;
      end

      // next command, held until taken
      if (!(mem_req_valid && !mem_req_ready)) begin
        if (sweep_lines.size() > 0 && outstanding < max_outstanding) begin
          mem_req_valid <= 1'b1;
          mem_req_write <= 1'b0;
          mem_req_line  <= sweep_lines[0];
          sweep_lines.delete(0);
          mem_req_tag   <= next_tag;
          next_tag = next_tag + 1'b1;
        end else if (enable && outstanding < max_outstanding && $urandom_range(99) >= request_gap_percent) begin
          mem_req_valid <= 1'b1;
          mem_req_write <= $urandom_range(99) >= read_percent;
          mem_req_line  <= pick_line();
          mem_req_tag   <= next_tag;
          next_tag = next_tag + 1'b1;
        end else begin
          mem_req_valid <= 1'b0;
        end
      end

      // next write beat, held until taken
      if (mem_wr_valid && !mem_wr_ready) begin
        // hold
      end else if (write_beats.size() > 0 && $urandom_range(99) >= write_gap_percent) begin
        mem_wr_valid <= 1'b1;
        mem_wr_data  <= write_beats[0];
        mem_wr_last  <= write_beat == 7;
      end else begin
        mem_wr_valid <= 1'b0;
      end

      mem_rd_ready <= $urandom_range(99) < read_ready_percent;
      sweep_left = sweep_lines.size();
      unsettled_lines = unsettled.num();
    end
  end

endmodule
