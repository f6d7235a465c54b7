// ECP5 DP16KD block RAM simulation model

`timescale 1ps / 1ps

module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // The array is 1,024 rows of 18 bits, the layout of INITVAL. A narrow word sits in the nine-bit
  // half of its row that address bit 3 selects, and a 36-bit word takes two rows, low half first.
  // Both ports write the array, each on its own clock
  /* verilator lint_off MULTIDRIVEN */
  logic [17:0] rows [1024];
  /* verilator lint_on MULTIDRIVEN */

  function automatic logic [319:0] init_block(input int block);
    case (block)
      0: return INITVAL_00; 1: return INITVAL_01; 2: return INITVAL_02; 3: return INITVAL_03;
      4: return INITVAL_04; 5: return INITVAL_05; 6: return INITVAL_06; 7: return INITVAL_07;
      8: return INITVAL_08; 9: return INITVAL_09; 10: return INITVAL_0A; 11: return INITVAL_0B;
      12: return INITVAL_0C; 13: return INITVAL_0D; 14: return INITVAL_0E; 15: return INITVAL_0F;
      16: return INITVAL_10; 17: return INITVAL_11; 18: return INITVAL_12; 19: return INITVAL_13;
      20: return INITVAL_14; 21: return INITVAL_15; 22: return INITVAL_16; 23: return INITVAL_17;
      24: return INITVAL_18; 25: return INITVAL_19; 26: return INITVAL_1A; 27: return INITVAL_1B;
      28: return INITVAL_1C; 29: return INITVAL_1D; 30: return INITVAL_1E; 31: return INITVAL_1F;
      32: return INITVAL_20; 33: return INITVAL_21; 34: return INITVAL_22; 35: return INITVAL_23;
      36: return INITVAL_24; 37: return INITVAL_25; 38: return INITVAL_26; 39: return INITVAL_27;
      40: return INITVAL_28; 41: return INITVAL_29; 42: return INITVAL_2A; 43: return INITVAL_2B;
      44: return INITVAL_2C; 45: return INITVAL_2D; 46: return INITVAL_2E; 47: return INITVAL_2F;
      48: return INITVAL_30; 49: return INITVAL_31; 50: return INITVAL_32; 51: return INITVAL_33;
      52: return INITVAL_34; 53: return INITVAL_35; 54: return INITVAL_36; 55: return INITVAL_37;
      56: return INITVAL_38; 57: return INITVAL_39; 58: return INITVAL_3A; 59: return INITVAL_3B;
      60: return INITVAL_3C; 61: return INITVAL_3D; 62: return INITVAL_3E; 63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  initial begin
    logic [319:0] bits;
    for (int block = 0; block < 64; block++) begin
      bits = init_block(block);
      for (int row = 0; row < 16; row++)
        rows[16 * block + row] = bits[20 * row +: 18];
    end
  end

  // pins as vectors
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  // options; a chip select code is written "0bxyz" with CS2 first
  localparam integer ASYNC_RESET   = RESETMODE == "ASYNC";
  localparam integer INVERT_A      = CLKAMUX == "INV";
  localparam integer INVERT_B      = CLKBMUX == "INV";
  localparam integer REGISTER_A    = REGMODE_A == "OUTREG";
  localparam integer REGISTER_B    = REGMODE_B == "OUTREG";
  localparam integer THROUGH_A     = WRITEMODE_A == "WRITETHROUGH";
  localparam integer THROUGH_B     = WRITEMODE_B == "WRITETHROUGH";
  localparam integer OLD_A         = WRITEMODE_A == "READBEFOREWRITE";
  localparam integer OLD_B         = WRITEMODE_B == "READBEFOREWRITE";
  localparam [2:0]   SELECT_CODE_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam [2:0]   SELECT_CODE_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  wire clock_a = INVERT_A ? ~CLKA : CLKA;
  wire clock_b = INVERT_B ? ~CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == SELECT_CODE_A;
  wire select_b = {CSB2, CSB1, CSB0} == SELECT_CODE_B;
  wire async_reset_a = ASYNC_RESET && RSTA;
  wire async_reset_b = ASYNC_RESET && RSTB;
  wire sync_reset_a = !ASYNC_RESET && RSTA;
  wire sync_reset_b = !ASYNC_RESET && RSTB;

  // read a word of the port's width at its address
  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [17:0] row;
    int base;
    row = rows[address[13:4]];
    base = address[3] ? 9 : 0;
    case (width)
      1:  return 36'(row[base + 32'(address[2:0])]);
      2:  return 36'(row[base + 2 * 32'(address[2:1]) +: 2]);
      4:  return 36'(row[base + 4 * 32'(address[2]) +: 4]);
      9:  return 36'(row[base +: 9]);
      18: return 36'(row);
      default: return {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
    endcase
  endfunction

  // a row with a narrow word or enabled bytes written into it
  function automatic logic [17:0] merge_row(input logic [17:0] row, input int width,
                                            input logic [13:0] address, input logic [17:0] data,
                                            input logic [1:0] enables);
    int base;
    base = address[3] ? 9 : 0;
    case (width)
      1:  row[base + 32'(address[2:0])] = data[0];
      2:  row[base + 2 * 32'(address[2:1]) +: 2] = data[1:0];
      4:  row[base + 4 * 32'(address[2]) +: 4] = data[3:0];
      9:  row[base +: 9] = data[8:0];
      default: begin
        if (enables[0])
          row[8:0] = data[8:0];
        if (enables[1])
          row[17:9] = data[17:9];
      end
    endcase
    return row;
  endfunction

  // Port A: writes, and reads in every width but 36
  logic [35:0] latch_a = '0;
  logic        wide_write;
  logic [9:0]  row_low, row_high;
  logic [17:0] new_low, new_high;
  logic [35:0] old_a;

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || sync_reset_a)
      latch_a <= '0;
    else if (CEA && select_a) begin
      old_a = read_word(DATA_WIDTH_A, address_a);
      if (WEA) begin
        wide_write = DATA_WIDTH_A == 36;
        row_low = wide_write ? {address_a[13:5], 1'b0} : address_a[13:4];
        row_high = {address_a[13:5], 1'b1};
        new_low = merge_row(rows[row_low], wide_write ? 18 : DATA_WIDTH_A, address_a, data_a,
                            wide_write ? address_a[1:0] : (DATA_WIDTH_A == 18 ? address_a[1:0] : 2'b11));
        new_high = merge_row(rows[row_high], 18, address_a, data_b, address_a[3:2]);
        rows[row_low] <= new_low;
        if (wide_write)
          rows[row_high] <= new_high;
        if (THROUGH_A)
          latch_a <= wide_write ? {new_high, new_low} : 36'(read_row(new_low, DATA_WIDTH_A, address_a));
        else if (OLD_A)
          latch_a <= old_a;
      end else
        latch_a <= old_a;
    end
  end

  // Port B: writes and reads, and the 36-bit read of the pseudo dual-port mode
  logic [35:0] latch_b = '0;
  logic [9:0]  row_b;
  logic [17:0] new_b;
  logic [35:0] old_b;

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || sync_reset_b)
      latch_b <= '0;
    else if (CEB && select_b) begin
      old_b = read_word(DATA_WIDTH_B, address_b);
      if (WEB && DATA_WIDTH_B != 36) begin
        row_b = address_b[13:4];
        new_b = merge_row(rows[row_b], DATA_WIDTH_B, address_b, data_b,
                          DATA_WIDTH_B == 18 ? address_b[1:0] : 2'b11);
        rows[row_b] <= new_b;
        if (THROUGH_B)
          latch_b <= 36'(read_row(new_b, DATA_WIDTH_B, address_b));
        else if (OLD_B)
          latch_b <= old_b;
      end else
        latch_b <= old_b;
    end
  end

  // the word of a row that a narrow port sees
  function automatic logic [17:0] read_row(input logic [17:0] row, input int width,
                                           input logic [13:0] address);
    int base;
    base = address[3] ? 9 : 0;
    case (width)
      1:  return 18'(row[base + 32'(address[2:0])]);
      2:  return 18'(row[base + 2 * 32'(address[2:1]) +: 2]);
      4:  return 18'(row[base + 4 * 32'(address[2]) +: 4]);
      9:  return 18'(row[base +: 9]);
      default: return row;
    endcase
  endfunction

  // Output registers. In the 36-bit read both halves follow port B's clock, enable and reset,
  // and REGMODE_A still decides for the low half on DOA (assumed).
  wire        wide_read = DATA_WIDTH_B == 36;
  wire [17:0] unregistered_a = wide_read ? latch_b[17:0] : latch_a[17:0];
  wire [17:0] unregistered_b = wide_read ? latch_b[35:18] : latch_b[17:0];
  wire        out_clock_a = wide_read ? clock_b : clock_a;
  wire        out_enable_a = wide_read ? OCEB : OCEA;
  wire        out_async_a = wide_read ? async_reset_b : async_reset_a;
  wire        out_sync_a = wide_read ? sync_reset_b : sync_reset_a;
  logic [17:0] registered_a = '0;
  logic [17:0] registered_b = '0;

  always @(posedge out_clock_a or posedge out_async_a)
    if (out_async_a || out_sync_a)
      registered_a <= '0;
    else if (out_enable_a)
      registered_a <= unregistered_a;

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b || sync_reset_b)
      registered_b <= '0;
    else if (OCEB)
      registered_b <= unregistered_b;

  wire [17:0] out_a = REGISTER_A ? registered_a : unregistered_a;
  wire [17:0] out_b = REGISTER_B ? registered_b : unregistered_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
