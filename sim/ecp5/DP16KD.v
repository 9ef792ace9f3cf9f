// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off PROCASSINIT
// verilator lint_off MULTIDRIVEN
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC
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
  parameter INITVAL_00 = 320'h0, parameter INITVAL_01 = 320'h0, parameter INITVAL_02 = 320'h0, parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0, parameter INITVAL_05 = 320'h0, parameter INITVAL_06 = 320'h0, parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0, parameter INITVAL_09 = 320'h0, parameter INITVAL_0A = 320'h0, parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0, parameter INITVAL_0D = 320'h0, parameter INITVAL_0E = 320'h0, parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0, parameter INITVAL_11 = 320'h0, parameter INITVAL_12 = 320'h0, parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0, parameter INITVAL_15 = 320'h0, parameter INITVAL_16 = 320'h0, parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0, parameter INITVAL_19 = 320'h0, parameter INITVAL_1A = 320'h0, parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0, parameter INITVAL_1D = 320'h0, parameter INITVAL_1E = 320'h0, parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0, parameter INITVAL_21 = 320'h0, parameter INITVAL_22 = 320'h0, parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0, parameter INITVAL_25 = 320'h0, parameter INITVAL_26 = 320'h0, parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0, parameter INITVAL_29 = 320'h0, parameter INITVAL_2A = 320'h0, parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0, parameter INITVAL_2D = 320'h0, parameter INITVAL_2E = 320'h0, parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0, parameter INITVAL_31 = 320'h0, parameter INITVAL_32 = 320'h0, parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0, parameter INITVAL_35 = 320'h0, parameter INITVAL_36 = 320'h0, parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0, parameter INITVAL_39 = 320'h0, parameter INITVAL_3A = 320'h0, parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0, parameter INITVAL_3D = 320'h0, parameter INITVAL_3E = 320'h0, parameter INITVAL_3F = 320'h0,
  parameter integer WID = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // 1,024 words of 18 bits, 16 to an INITVAL in 20-bit slots. A 36-bit word is
  // the pair of 18-bit words at 2n (low half) and 2n + 1, written through port
  // A and read through port B, as yosys maps PDPW16KD. Narrower ports address
  // 9-bit halves, and x4, x2 and x1 use the low eight bits of a half.
  localparam [64 * 320 - 1:0] INITVALS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  localparam WIDE = DATA_WIDTH_A == 36;
  localparam ASYNC = RESETMODE == "ASYNC";

  // only the configurations yosys maps to are modelled
  initial
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
        || WIDE != (DATA_WIDTH_B == 36) || (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
        || (!WIDE && (DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 2
                      && DATA_WIDTH_A != 1 || DATA_WIDTH_B != 18 && DATA_WIDTH_B != 9 && DATA_WIDTH_B != 4
                      && DATA_WIDTH_B != 2 && DATA_WIDTH_B != 1))) begin
      $display("DP16KD model: unsupported configuration");
      $finish;
    end

  reg [17:0] memory [0:1023];
  integer n;

  initial
    for (n = 0; n < 1024; n = n + 1) memory[n] = INITVALS[(n / 16) * 320 + (n % 16) * 20 +: 18];

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  reg [17:0] out_a = 18'd0;
  reg [17:0] out_b = 18'd0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // writes land after the edge, so a read of a word that the other port
  // writes on the same edge returns the old word
  generate
    if (WIDE) begin : pseudo_dual_port
      wire [8:0] write_word = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
      wire [8:0] read_word = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};
      wire [35:0] data = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
      wire reset = ASYNC && RSTB;

      always @(posedge clock_a)
        if (CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000) begin
          if (ADA0) memory[{write_word, 1'b0}][8:0] <= data[8:0];
          if (ADA1) memory[{write_word, 1'b0}][17:9] <= data[17:9];
          if (ADA2) memory[{write_word, 1'b1}][8:0] <= data[26:18];
          if (ADA3) memory[{write_word, 1'b1}][17:9] <= data[35:27];
        end

      always @(posedge clock_b or posedge reset)
        if (RSTB) begin
          out_a <= 18'd0;
          out_b <= 18'd0;
        end else if (CEB && {CSB2, CSB1, CSB0} == 3'b000) begin
          out_a <= memory[{read_word, 1'b0}];
          out_b <= memory[{read_word, 1'b1}];
        end
    end else begin : true_dual_port
      // port a
      wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
      wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
      wire [9:0] word_a = address_a[13:4];
      wire [4:0] offset_a =
        DATA_WIDTH_A == 9 ? 9 * address_a[3] :
        DATA_WIDTH_A == 4 ? 9 * address_a[3] + 4 * address_a[2] :
        DATA_WIDTH_A == 2 ? 9 * address_a[3] + 2 * address_a[2:1] :
        DATA_WIDTH_A == 1 ? 9 * address_a[3] + address_a[2:0] : 5'd0;
      wire [17:0] lane_a = DATA_WIDTH_A == 18 ? {{9{address_a[1]}}, {9{address_a[0]}}}
                                                 : ((18'd1 << DATA_WIDTH_A) - 18'd1) << offset_a;
      wire [17:0] written_a = (memory[word_a] & ~lane_a) | ((data_a << offset_a) & lane_a);
      wire [17:0] read_mask_a = DATA_WIDTH_A == 18 ? 18'h3FFFF : (18'd1 << DATA_WIDTH_A) - 18'd1;
      wire reset_a = ASYNC && RSTA;

      always @(posedge clock_a or posedge reset_a)
        if (RSTA) out_a <= 18'd0;
        else if (CEA && {CSA2, CSA1, CSA0} == 3'b000) begin
          if (WEA) memory[word_a] <= written_a;
          if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
            out_a <= (memory[word_a] >> offset_a) & read_mask_a;
          else if (WRITEMODE_A == "WRITETHROUGH")
            out_a <= (written_a >> offset_a) & read_mask_a;
        end

      // port b
      wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
      wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
      wire [9:0] word_b = address_b[13:4];
      wire [4:0] offset_b =
        DATA_WIDTH_B == 9 ? 9 * address_b[3] :
        DATA_WIDTH_B == 4 ? 9 * address_b[3] + 4 * address_b[2] :
        DATA_WIDTH_B == 2 ? 9 * address_b[3] + 2 * address_b[2:1] :
        DATA_WIDTH_B == 1 ? 9 * address_b[3] + address_b[2:0] : 5'd0;
      wire [17:0] lane_b = DATA_WIDTH_B == 18 ? {{9{address_b[1]}}, {9{address_b[0]}}}
                                                 : ((18'd1 << DATA_WIDTH_B) - 18'd1) << offset_b;
      wire [17:0] written_b = (memory[word_b] & ~lane_b) | ((data_b << offset_b) & lane_b);
      wire [17:0] read_mask_b = DATA_WIDTH_B == 18 ? 18'h3FFFF : (18'd1 << DATA_WIDTH_B) - 18'd1;
      wire reset_b = ASYNC && RSTB;

      always @(posedge clock_b or posedge reset_b)
        if (RSTB) out_b <= 18'd0;
        else if (CEB && {CSB2, CSB1, CSB0} == 3'b000) begin
          if (WEB) memory[word_b] <= written_b;
          if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
            out_b <= (memory[word_b] >> offset_b) & read_mask_b;
          else if (WRITEMODE_B == "WRITETHROUGH")
            out_b <= (written_b >> offset_b) & read_mask_b;
        end
    end
  endgenerate

endmodule
