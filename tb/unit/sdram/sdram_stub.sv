// SDRAM stub for the controller smoke test

// The stub sits behind the pad stage, so it models the I/O registers as one cycle each way, and
// word 0 of a read reaches the input register READ_CAPTURE_CYCLES edges after the READ left
// its output register. A precharge of all banks starts a power-up.
module sdram_stub #(
  parameter int READ_CAPTURE_CYCLES = 4,
  parameter int POWER_UP_CYCLES     = 25_000
) (
  input  logic        clk,
  input  logic        pad_cs_n,
  input  logic        pad_ras_n,
  input  logic        pad_cas_n,
  input  logic        pad_we_n,
  input  logic [1:0]  pad_ba,
  input  logic [12:0] pad_a,
  input  logic        pad_dqm,
  input  logic [31:0] pad_dq_out,
  input  logic        pad_dq_drive,
  output logic [31:0] pad_dq_in,

  output int          errors,
  output int          inits,
  output int          line_reads,
  output int          line_writes,
  output int          writes_recovered,
  output int          masked_words,
  output int          refreshes,
  output int          longest_refresh_gap,
  output int          tightest_write_to_active,
  output int          tightest_read_to_active,
  output logic        running
);

  localparam int T_RCD = 2, T_RP = 2, T_RAS = 6, T_RC = 8, T_RRD = 2, T_WR = 2, T_RFC = 9;
  localparam int T_MRD = 2, BURST = 8, T_REFI = 976;

  // address of one word in the array
  function automatic int word_key(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return {8'd0, bank, row, column};
  endfunction

  // contents of a word never written
  function automatic logic [31:0] fill(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return {8'hA5, bank, row, column} ^ 32'h0000_5A5A;
  endfunction

  logic [31:0] memory [int];

  // pins: the I/O registers of the controller
  logic        pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dqm, pin_drive;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [31:0] pin_dq;

  always_ff @(posedge clk) begin
    pin_cs_n  <= pad_cs_n;
    pin_ras_n <= pad_ras_n;
    pin_cas_n <= pad_cas_n;
    pin_we_n  <= pad_we_n;
    pin_ba    <= pad_ba;
    pin_a     <= pad_a;
    pin_dqm   <= pad_dqm;
    pin_dq    <= pad_dq_out;
    pin_drive <= pad_dq_drive;
  end

  // part state
  longint now;
  longint last_command, last_active, last_refresh, refresh_done, mode_done, last_column, last_read;
  longint read_bus_until;
  longint bank_active_at [4];
  longint bank_closed_at [4];
  logic   bank_closed_by_write [4];
  longint bank_ready_at [4];
  logic   bank_open [4];
  logic [12:0] bank_row [4];
  int     init_refreshes;
  logic   precharged, mode_set;

  // write burst in progress, and the cycle the last line write's last word has recovered
  int          write_left;
  logic        line_end_pending;
  longint      recovered_at;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_column;

  // read words scheduled for the input register, by edge
  logic [31:0] scheduled_word [64];
  logic        scheduled [64];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("[sdram_stub] ERROR at cycle %0d: %s", now, message);
  endtask

  initial begin
    pin_cs_n = 1'b1;
    errors = 0; inits = 0; line_reads = 0; line_writes = 0; refreshes = 0;
    writes_recovered = 0; masked_words = 0; line_end_pending = 1'b0; recovered_at = 0;
    longest_refresh_gap = 0; running = 1'b0; now = 0; write_left = 0; last_command = 0;
    precharged = 1'b0; mode_set = 1'b0; init_refreshes = 0;
    last_active = -100; last_refresh = -1; refresh_done = 0; mode_done = 0;
    last_column = -100; last_read = -100; read_bus_until = -100;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0; bank_ready_at[b] = 0; bank_active_at[b] = -100;
    end
    tightest_write_to_active = 1000; tightest_read_to_active = 1000;
    for (int b = 0; b < 4; b++) bank_closed_at[b] = -1;
    for (int i = 0; i < 64; i++) scheduled[i] = 1'b0;
  end

  // the part sees at this edge what the pins carried during the cycle that ended
  logic [2:0]  command;
  logic        write;
  int          key;
  logic [8:0]  read_column;

  always @(posedge clk) begin
    now++;

    // input register
    if (scheduled[now % 64]) begin
      pad_dq_in <= scheduled_word[now % 64];
      scheduled[now % 64] = 1'b0;
    end else begin
      pad_dq_in <= 32'hDEAD_0000 | 32'(now & 16'hFFFF);
    end

    begin
      // a line write counts as done once tWR has passed after its last word
      if (line_end_pending && now >= recovered_at) begin
        writes_recovered++;
        line_end_pending = 1'b0;
      end

      // write data words follow the WRITE on consecutive cycles; a mask set by a reset of the
      // controller drops the rest of the burst
      if (write_left > 0) begin
        if (!pin_drive && !pin_dqm)
          fail("write data word without output enable");
        if (!pin_dqm)
          memory[word_key(write_bank, write_row, write_column)] = pin_dq;
        else
          masked_words++;
        write_column++;
        write_left--;
        if (write_left == 0 && write_column[4:0] == 5'd0) begin
          line_end_pending = 1'b1;
          recovered_at = now + T_WR;
        end
      end else if (pin_drive && now <= read_bus_until) begin
        fail("controller drives the bus while the part does");
      end

      if (inits > 0 && last_refresh >= 0 && now - last_refresh == T_REFI + 1)
        fail("refresh interval over 976 cycles");

      command = {pin_ras_n, pin_cas_n, pin_we_n};
      if (!pin_cs_n && command != 3'b111) begin
        case (command)
          3'b010: begin  // precharge of all banks starts a power-up
            if (!pin_a[10]) fail("single-bank precharge, never used by the controller");
            if (inits == 0 && now - last_command < POWER_UP_CYCLES)
              fail("precharge before 200 us of NOP");
            running = 1'b0;
            mode_set = 1'b0;
            init_refreshes = 0;
            line_reads = 0;
            line_writes = 0;
            writes_recovered = 0;
            line_end_pending = 1'b0;
            for (int b = 0; b < 4; b++) begin
              if (bank_open[b] && now - bank_active_at[b] < T_RAS) fail("tRAS at precharge");
              bank_open[b] = 1'b0;
              bank_ready_at[b] = now + T_RP;
              bank_closed_at[b] = -1;
            end
            precharged = 1'b1;
          end

          3'b001: begin  // refresh
            for (int b = 0; b < 4; b++)
              if (bank_open[b] || now < bank_ready_at[b]) fail("refresh with a bank not idle");
            if (now < refresh_done) fail("tRFC between refreshes");
            if (!precharged) fail("refresh before the first precharge");
            if (inits > 0 && last_refresh >= 0 && now - last_refresh > longest_refresh_gap)
              longest_refresh_gap = int'(now - last_refresh);
            last_refresh = now;
            refresh_done = now + T_RFC;
            refreshes++;
            if (!running) init_refreshes++;
          end

          3'b000: begin  // mode register
            if (init_refreshes < 8) fail("mode register load before eight refreshes");
            if (now < refresh_done) fail("tRFC before the mode register load");
            if (pin_a != 13'h033 || pin_ba != 2'b00) fail($sformatf("mode register value %h", pin_a));
            mode_set = 1'b1;
            mode_done = now + T_MRD;
          end

          3'b011: begin  // activate
            if (!mode_set || now < mode_done) begin
              fail("activate before initialization");
            end else begin
              if (!running) begin
                running = 1'b1;
                inits++;
              end
            end
            if (bank_open[pin_ba]) fail("activate of an open bank");
            if (now < bank_ready_at[pin_ba]) fail("tRP or tDAL before activate");
            if (now - bank_active_at[pin_ba] < T_RC) fail("tRC");
            if (now - last_active < T_RRD) fail("tRRD");
            if (now < refresh_done) fail("tRFC before activate");
            if (running && bank_closed_at[pin_ba] >= 0) begin
              if (bank_closed_by_write[pin_ba] && now - bank_closed_at[pin_ba] < tightest_write_to_active)
                tightest_write_to_active = int'(now - bank_closed_at[pin_ba]);
              if (!bank_closed_by_write[pin_ba] && now - bank_closed_at[pin_ba] < tightest_read_to_active)
                tightest_read_to_active = int'(now - bank_closed_at[pin_ba]);
            end
            bank_open[pin_ba] = 1'b1;
            bank_row[pin_ba] = pin_a;
            bank_active_at[pin_ba] = now;
            last_active = now;
          end

          3'b101, 3'b100: begin  // read, write
            write = command == 3'b100;
            if (!bank_open[pin_ba]) fail("column command to a closed bank");
            if (now - bank_active_at[pin_ba] < T_RCD) fail("tRCD");
            if (pin_a[2:0] != 3'b000) fail("burst not aligned to eight words");
            if (now - last_column < BURST) fail("column commands closer than a burst");
            if (write && now - last_read < BURST + 4) fail("write too soon after a read");
            if (!pin_a[10] && pin_a[4:3] == 2'b11) fail("last burst of a line without auto precharge");
            if (pin_a[10] && pin_a[4:3] != 2'b11) fail("auto precharge before the last burst");
            if (pin_dqm && !write) fail("data mask set at a read");
            last_column = now;
            if (write) begin
              write_left = BURST;
              write_bank = pin_ba;
              write_row = bank_row[pin_ba];
              write_column = pin_a[8:0];
              // the first word comes with the command
              if (!pin_drive) fail("write data word without output enable");
              if (!pin_dqm)
                memory[word_key(write_bank, write_row, write_column)] = pin_dq;
              else
                masked_words++;
              write_column++;
              write_left--;
            end else begin
              last_read = now;
              read_bus_until = now + 3 + BURST;
              for (int k = 0; k < BURST; k++) begin
                read_column = pin_a[8:0] + 9'(k);
                key = word_key(pin_ba, bank_row[pin_ba], read_column);
                if (memory.exists(key))
                  scheduled_word[(now + READ_CAPTURE_CYCLES - 1 + k) % 64] = memory[key];
                else
                  scheduled_word[(now + READ_CAPTURE_CYCLES - 1 + k) % 64] =
                    fill(pin_ba, bank_row[pin_ba], read_column);
                scheduled[(now + READ_CAPTURE_CYCLES - 1 + k) % 64] = 1'b1;
              end
            end
            if (pin_a[10]) begin
              if (write) begin
                bank_ready_at[pin_ba] = now + BURST - 1 + T_WR + T_RP;
                line_writes++;
              end else begin
                bank_ready_at[pin_ba] = now + BURST + T_RP;
                line_reads++;
              end
              if (now + (write ? BURST - 1 + T_WR : BURST) - bank_active_at[pin_ba] < T_RAS)
                fail("tRAS at auto precharge");
              bank_open[pin_ba] = 1'b0;
              bank_closed_at[pin_ba] = now;
              bank_closed_by_write[pin_ba] = write;
            end
          end

          default: fail("unknown command");
        endcase
        last_command = now;
      end
    end
  end

endmodule
