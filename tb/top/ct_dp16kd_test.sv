// Block RAM model test

`timescale 1ps / 1ps

// Random writes and reads of the DP16KD model in the shapes that synthesis uses, each checked
// against a plain array. Port A writes and port B reads, as in the netlist.
module ct_dp16kd_test;

  logic clk = 1'b0;
  always #5_000 clk = ~clk;

  int errors = 0;
  int reads = 0;
  bit inject = 1'b0;

  // x36 with four byte enables, without and with output registers
  logic [8:0]  wide_write_address, wide_read_address;
  logic [3:0]  wide_enables;
  logic [35:0] wide_data;
  logic        wide_read_enable;
  wire  [35:0] wide_out, wide_out_registered;

  // x18 with two byte enables, x9 and x2
  logic [9:0]  half_write_address, half_read_address;
  logic [1:0]  half_enables;
  logic        half_write;
  logic [17:0] half_data;
  wire  [17:0] half_out;
  logic [10:0] byte_write_address, byte_read_address;
  logic        byte_write;
  logic [8:0]  byte_data;
  wire  [8:0]  byte_out;
  logic [12:0] pair_write_address, pair_read_address;
  logic        pair_write;
  logic [1:0]  pair_data;
  wire  [1:0]  pair_out;
  logic        narrow_read_enable;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC")) wide (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b0), .WEA(1'b1), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(wide_enables[0]), .ADA1(wide_enables[1]), .ADA2(wide_enables[2]), .ADA3(wide_enables[3]),
    .ADA4(1'b0), .ADA5(wide_write_address[0]), .ADA6(wide_write_address[1]), .ADA7(wide_write_address[2]),
    .ADA8(wide_write_address[3]), .ADA9(wide_write_address[4]), .ADA10(wide_write_address[5]),
    .ADA11(wide_write_address[6]), .ADA12(wide_write_address[7]), .ADA13(wide_write_address[8]),
    .DIA0(wide_data[0]), .DIA1(wide_data[1]), .DIA2(wide_data[2]), .DIA3(wide_data[3]), .DIA4(wide_data[4]),
    .DIA5(wide_data[5]), .DIA6(wide_data[6]), .DIA7(wide_data[7]), .DIA8(wide_data[8]), .DIA9(wide_data[9]),
    .DIA10(wide_data[10]), .DIA11(wide_data[11]), .DIA12(wide_data[12]), .DIA13(wide_data[13]),
    .DIA14(wide_data[14]), .DIA15(wide_data[15]), .DIA16(wide_data[16]), .DIA17(wide_data[17]),
    .DIB0(wide_data[18]), .DIB1(wide_data[19]), .DIB2(wide_data[20]), .DIB3(wide_data[21]),
    .DIB4(wide_data[22]), .DIB5(wide_data[23]), .DIB6(wide_data[24]), .DIB7(wide_data[25]),
    .DIB8(wide_data[26]), .DIB9(wide_data[27]), .DIB10(wide_data[28]), .DIB11(wide_data[29]),
    .DIB12(wide_data[30]), .DIB13(wide_data[31]), .DIB14(wide_data[32]), .DIB15(wide_data[33]),
    .DIB16(wide_data[34]), .DIB17(wide_data[35]),
    .CLKB(clk), .CEB(wide_read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0), .ADB5(wide_read_address[0]),
    .ADB6(wide_read_address[1]), .ADB7(wide_read_address[2]), .ADB8(wide_read_address[3]),
    .ADB9(wide_read_address[4]), .ADB10(wide_read_address[5]), .ADB11(wide_read_address[6]),
    .ADB12(wide_read_address[7]), .ADB13(wide_read_address[8]),
    .DOA0(wide_out[0]), .DOA1(wide_out[1]), .DOA2(wide_out[2]), .DOA3(wide_out[3]), .DOA4(wide_out[4]),
    .DOA5(wide_out[5]), .DOA6(wide_out[6]), .DOA7(wide_out[7]), .DOA8(wide_out[8]), .DOA9(wide_out[9]),
    .DOA10(wide_out[10]), .DOA11(wide_out[11]), .DOA12(wide_out[12]), .DOA13(wide_out[13]),
    .DOA14(wide_out[14]), .DOA15(wide_out[15]), .DOA16(wide_out[16]), .DOA17(wide_out[17]),
    .DOB0(wide_out[18]), .DOB1(wide_out[19]), .DOB2(wide_out[20]), .DOB3(wide_out[21]),
    .DOB4(wide_out[22]), .DOB5(wide_out[23]), .DOB6(wide_out[24]), .DOB7(wide_out[25]),
    .DOB8(wide_out[26]), .DOB9(wide_out[27]), .DOB10(wide_out[28]), .DOB11(wide_out[29]),
    .DOB12(wide_out[30]), .DOB13(wide_out[31]), .DOB14(wide_out[32]), .DOB15(wide_out[33]),
    .DOB16(wide_out[34]), .DOB17(wide_out[35])
  );

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")) registered (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(wide_enables[0]), .ADA1(wide_enables[1]), .ADA2(wide_enables[2]), .ADA3(wide_enables[3]),
    .ADA4(1'b0), .ADA5(wide_write_address[0]), .ADA6(wide_write_address[1]), .ADA7(wide_write_address[2]),
    .ADA8(wide_write_address[3]), .ADA9(wide_write_address[4]), .ADA10(wide_write_address[5]),
    .ADA11(wide_write_address[6]), .ADA12(wide_write_address[7]), .ADA13(wide_write_address[8]),
    .DIA0(wide_data[0]), .DIA1(wide_data[1]), .DIA2(wide_data[2]), .DIA3(wide_data[3]), .DIA4(wide_data[4]),
    .DIA5(wide_data[5]), .DIA6(wide_data[6]), .DIA7(wide_data[7]), .DIA8(wide_data[8]), .DIA9(wide_data[9]),
    .DIA10(wide_data[10]), .DIA11(wide_data[11]), .DIA12(wide_data[12]), .DIA13(wide_data[13]),
    .DIA14(wide_data[14]), .DIA15(wide_data[15]), .DIA16(wide_data[16]), .DIA17(wide_data[17]),
    .DIB0(wide_data[18]), .DIB1(wide_data[19]), .DIB2(wide_data[20]), .DIB3(wide_data[21]),
    .DIB4(wide_data[22]), .DIB5(wide_data[23]), .DIB6(wide_data[24]), .DIB7(wide_data[25]),
    .DIB8(wide_data[26]), .DIB9(wide_data[27]), .DIB10(wide_data[28]), .DIB11(wide_data[29]),
    .DIB12(wide_data[30]), .DIB13(wide_data[31]), .DIB14(wide_data[32]), .DIB15(wide_data[33]),
    .DIB16(wide_data[34]), .DIB17(wide_data[35]),
    .CLKB(clk), .CEB(wide_read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0), .ADB5(wide_read_address[0]),
    .ADB6(wide_read_address[1]), .ADB7(wide_read_address[2]), .ADB8(wide_read_address[3]),
    .ADB9(wide_read_address[4]), .ADB10(wide_read_address[5]), .ADB11(wide_read_address[6]),
    .ADB12(wide_read_address[7]), .ADB13(wide_read_address[8]),
    .DOA0(wide_out_registered[0]), .DOA1(wide_out_registered[1]), .DOA2(wide_out_registered[2]),
    .DOA3(wide_out_registered[3]), .DOA4(wide_out_registered[4]), .DOA5(wide_out_registered[5]),
    .DOA6(wide_out_registered[6]), .DOA7(wide_out_registered[7]), .DOA8(wide_out_registered[8]),
    .DOA9(wide_out_registered[9]), .DOA10(wide_out_registered[10]), .DOA11(wide_out_registered[11]),
    .DOA12(wide_out_registered[12]), .DOA13(wide_out_registered[13]), .DOA14(wide_out_registered[14]),
    .DOA15(wide_out_registered[15]), .DOA16(wide_out_registered[16]), .DOA17(wide_out_registered[17]),
    .DOB0(wide_out_registered[18]), .DOB1(wide_out_registered[19]), .DOB2(wide_out_registered[20]),
    .DOB3(wide_out_registered[21]), .DOB4(wide_out_registered[22]), .DOB5(wide_out_registered[23]),
    .DOB6(wide_out_registered[24]), .DOB7(wide_out_registered[25]), .DOB8(wide_out_registered[26]),
    .DOB9(wide_out_registered[27]), .DOB10(wide_out_registered[28]), .DOB11(wide_out_registered[29]),
    .DOB12(wide_out_registered[30]), .DOB13(wide_out_registered[31]), .DOB14(wide_out_registered[32]),
    .DOB15(wide_out_registered[33]), .DOB16(wide_out_registered[34]), .DOB17(wide_out_registered[35])
  );

  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .WRITEMODE_A("READBEFOREWRITE"),
           .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC")) half (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(half_write), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(half_enables[0]), .ADA1(half_enables[1]), .ADA2(1'b0), .ADA3(1'b0),
    .ADA4(half_write_address[0]), .ADA5(half_write_address[1]), .ADA6(half_write_address[2]),
    .ADA7(half_write_address[3]), .ADA8(half_write_address[4]), .ADA9(half_write_address[5]),
    .ADA10(half_write_address[6]), .ADA11(half_write_address[7]), .ADA12(half_write_address[8]),
    .ADA13(half_write_address[9]),
    .DIA0(half_data[0]), .DIA1(half_data[1]), .DIA2(half_data[2]), .DIA3(half_data[3]), .DIA4(half_data[4]),
    .DIA5(half_data[5]), .DIA6(half_data[6]), .DIA7(half_data[7]), .DIA8(half_data[8]), .DIA9(half_data[9]),
    .DIA10(half_data[10]), .DIA11(half_data[11]), .DIA12(half_data[12]), .DIA13(half_data[13]),
    .DIA14(half_data[14]), .DIA15(half_data[15]), .DIA16(half_data[16]), .DIA17(half_data[17]),
    .CLKB(clk), .CEB(narrow_read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0),
    .CSB2(1'b0), .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
    .ADB4(half_read_address[0]), .ADB5(half_read_address[1]), .ADB6(half_read_address[2]),
    .ADB7(half_read_address[3]), .ADB8(half_read_address[4]), .ADB9(half_read_address[5]),
    .ADB10(half_read_address[6]), .ADB11(half_read_address[7]), .ADB12(half_read_address[8]),
    .ADB13(half_read_address[9]),
    .DOB0(half_out[0]), .DOB1(half_out[1]), .DOB2(half_out[2]), .DOB3(half_out[3]), .DOB4(half_out[4]),
    .DOB5(half_out[5]), .DOB6(half_out[6]), .DOB7(half_out[7]), .DOB8(half_out[8]), .DOB9(half_out[9]),
    .DOB10(half_out[10]), .DOB11(half_out[11]), .DOB12(half_out[12]), .DOB13(half_out[13]),
    .DOB14(half_out[14]), .DOB15(half_out[15]), .DOB16(half_out[16]), .DOB17(half_out[17])
  );

  DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .WRITEMODE_A("READBEFOREWRITE"),
           .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC")) bytes (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(byte_write), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(byte_write_address[0]), .ADA4(byte_write_address[1]),
    .ADA5(byte_write_address[2]), .ADA6(byte_write_address[3]), .ADA7(byte_write_address[4]),
    .ADA8(byte_write_address[5]), .ADA9(byte_write_address[6]), .ADA10(byte_write_address[7]),
    .ADA11(byte_write_address[8]), .ADA12(byte_write_address[9]), .ADA13(byte_write_address[10]),
    .DIA0(byte_data[0]), .DIA1(byte_data[1]), .DIA2(byte_data[2]), .DIA3(byte_data[3]), .DIA4(byte_data[4]),
    .DIA5(byte_data[5]), .DIA6(byte_data[6]), .DIA7(byte_data[7]), .DIA8(byte_data[8]),
    .CLKB(clk), .CEB(narrow_read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0),
    .CSB2(1'b0), .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(byte_read_address[0]),
    .ADB4(byte_read_address[1]), .ADB5(byte_read_address[2]), .ADB6(byte_read_address[3]),
    .ADB7(byte_read_address[4]), .ADB8(byte_read_address[5]), .ADB9(byte_read_address[6]),
    .ADB10(byte_read_address[7]), .ADB11(byte_read_address[8]), .ADB12(byte_read_address[9]),
    .ADB13(byte_read_address[10]),
    .DOB0(byte_out[0]), .DOB1(byte_out[1]), .DOB2(byte_out[2]), .DOB3(byte_out[3]), .DOB4(byte_out[4]),
    .DOB5(byte_out[5]), .DOB6(byte_out[6]), .DOB7(byte_out[7]), .DOB8(byte_out[8])
  );

  DP16KD #(.DATA_WIDTH_A(2), .DATA_WIDTH_B(2), .WRITEMODE_A("READBEFOREWRITE"),
           .WRITEMODE_B("READBEFOREWRITE"), .RESETMODE("ASYNC")) pairs (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(pair_write), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b0), .ADA1(pair_write_address[0]), .ADA2(pair_write_address[1]), .ADA3(pair_write_address[2]),
    .ADA4(pair_write_address[3]), .ADA5(pair_write_address[4]), .ADA6(pair_write_address[5]),
    .ADA7(pair_write_address[6]), .ADA8(pair_write_address[7]), .ADA9(pair_write_address[8]),
    .ADA10(pair_write_address[9]), .ADA11(pair_write_address[10]), .ADA12(pair_write_address[11]),
    .ADA13(pair_write_address[12]),
    .DIA0(pair_data[0]), .DIA1(pair_data[1]),
    .CLKB(clk), .CEB(narrow_read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0),
    .CSB2(1'b0), .ADB0(1'b0), .ADB1(pair_read_address[0]), .ADB2(pair_read_address[1]),
    .ADB3(pair_read_address[2]), .ADB4(pair_read_address[3]), .ADB5(pair_read_address[4]),
    .ADB6(pair_read_address[5]), .ADB7(pair_read_address[6]), .ADB8(pair_read_address[7]),
    .ADB9(pair_read_address[8]), .ADB10(pair_read_address[9]), .ADB11(pair_read_address[10]),
    .ADB12(pair_read_address[11]), .ADB13(pair_read_address[12]),
    .DOB0(pair_out[0]), .DOB1(pair_out[1])
  );

  // reference contents; a read in the cycle of a write to its word returns the old word
  logic [35:0] wide_store [512];
  logic [17:0] half_store [1024];
  logic [8:0]  byte_store [2048];
  logic [1:0]  pair_store [8192];

  task automatic expect_equal(input string name, input logic [35:0] seen, input logic [35:0] wanted);
    reads++;
    if (seen != wanted) begin
      errors++;
      if (errors <= 10)
        $display("%0t ps: FAIL %s reads 0x%09h, expected 0x%09h", $time, name, seen, wanted);
    end
  endtask

  initial begin
    logic [35:0] wide_expected, wide_previous;
    logic [17:0] half_expected;
    logic [8:0]  byte_expected;
    logic [1:0]  pair_expected;

    inject = $test$plusargs("inject=ram");
    foreach (wide_store[i]) wide_store[i] = '0;
    foreach (half_store[i]) half_store[i] = '0;
    foreach (byte_store[i]) byte_store[i] = '0;
    foreach (pair_store[i]) pair_store[i] = '0;
    wide_expected = '0;
    half_expected = '0;
    byte_expected = '0;
    pair_expected = '0;
    $display("dp16kd test: 20,000 cycles of random traffic on x36, x36 registered, x18, x9 and x2");

    for (int cycle = 0; cycle < 20_000; cycle++) begin
      // drive this cycle, addresses from a small range so that reads meet writes
      wide_write_address = 9'($urandom_range(0, 31));
      wide_read_address  = 9'($urandom_range(0, 31));
      wide_enables       = 4'($urandom);
      wide_data          = {$urandom, 4'($urandom)};
      wide_read_enable   = 1'($urandom);
      half_write         = 1'($urandom);
      half_enables       = 2'($urandom);
      half_write_address = 10'($urandom_range(0, 31));
      half_read_address  = 10'($urandom_range(0, 31));
      half_data          = 18'($urandom);
      byte_write         = 1'($urandom);
      byte_write_address = 11'($urandom_range(0, 63));
      byte_read_address  = 11'($urandom_range(0, 63));
      byte_data          = 9'($urandom);
      pair_write         = 1'($urandom);
      pair_write_address = 13'($urandom_range(0, 127));
      pair_read_address  = 13'($urandom_range(0, 127));
      pair_data          = 2'($urandom);
      narrow_read_enable = 1'($urandom);
      @(posedge clk);

      // reads of this edge see the words before this edge's writes
      wide_previous = wide_expected;
      if (wide_read_enable)
        wide_expected = wide_store[wide_read_address];
      if (narrow_read_enable) begin
        half_expected = half_store[half_read_address];
        byte_expected = byte_store[byte_read_address];
        pair_expected = pair_store[pair_read_address];
      end
      for (int lane = 0; lane < 4; lane++)
        if (wide_enables[lane])
          wide_store[wide_write_address][9 * lane +: 9] = wide_data[9 * lane +: 9];
      if (half_write)
        for (int lane = 0; lane < 2; lane++)
          if (half_enables[lane])
            half_store[half_write_address][9 * lane +: 9] = half_data[9 * lane +: 9];
      if (byte_write)
        byte_store[byte_write_address] = byte_data;
      if (pair_write)
        pair_store[pair_write_address] = pair_data;

      // compare after the edge; the registered block is one edge later
      #1;
      expect_equal("x36", wide_out, wide_expected ^ (inject && cycle == 1000 ? 36'd1 : 36'd0));
      expect_equal("x36 registered", wide_out_registered, wide_previous);
      expect_equal("x18", 36'(half_out), 36'(half_expected));
      expect_equal("x9", 36'(byte_out), 36'(byte_expected));
      expect_equal("x2", 36'(pair_out), 36'(pair_expected));
    end

    $display("dp16kd test: %0d reads checked, %0d wrong", reads, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
