// Cell stand-ins for netlist simulation

// tristate buffer left by synth_ecp5 for the MDIO pins
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);
  assign Y = E ? A : 1'bz;
endmodule

// DELAYG adds only pad delay, which a cycle-based run leaves out
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = "DELAY0"
) (
  input  A,
  output Z
);
  assign Z = A;
endmodule

// IDDRX1F, timed like the simulation branch of l0tp_ddr_in
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);
  reg rise_sample, fall_sample;

  always @(posedge SCLK) rise_sample <= D;
  always @(negedge SCLK) fall_sample <= D;

  always @(posedge SCLK) begin
    Q0 <= rise_sample;
    Q1 <= fall_sample;
  end
endmodule

// ODDRX1F, timed like the simulation branch of l0tp_ddr_out
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  reg rise_hold, fall_hold;

  always @(posedge SCLK) begin
    rise_hold <= D0;
    fall_hold <= D1;
  end

  assign Q = SCLK ? rise_hold : fall_hold;
endmodule

// DP16KD in the modes that synth_ecp5 uses: 9, 18 and 36 bits, no output
// register, chip selects decoded as 0b000, both clocks on their rising edge
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] doa, dob;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // refuse any mode that this stand-in does not model
  initial begin
    if (!(DATA_WIDTH_A inside {9, 18, 36}) || !(DATA_WIDTH_B inside {9, 18, 36}) ||
        (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36) || REGMODE_A != "NOREG" ||
        REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD stand-in: unsupported mode %0d/%0d %s %s %s %s",
             DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, CLKAMUX, CLKBMUX);
  end

  // Hold the array as 1024 rows of 18 bits, the layout of the INITVAL
  // parameters. A 9-bit word is half a row, a 36-bit word two rows.
  reg [17:0] rows [0:1023];

  task automatic load_init(input integer group, input [319:0] value);
    for (integer i = 0; i < 16; i = i + 1)
      rows[group * 16 + i] = value[i * 20 +: 18];
  endtask

  initial begin
    load_init(0, INITVAL_00);
    load_init(1, INITVAL_01);
    load_init(2, INITVAL_02);
    load_init(3, INITVAL_03);
    load_init(4, INITVAL_04);
    load_init(5, INITVAL_05);
    load_init(6, INITVAL_06);
    load_init(7, INITVAL_07);
    load_init(8, INITVAL_08);
    load_init(9, INITVAL_09);
    load_init(10, INITVAL_0A);
    load_init(11, INITVAL_0B);
    load_init(12, INITVAL_0C);
    load_init(13, INITVAL_0D);
    load_init(14, INITVAL_0E);
    load_init(15, INITVAL_0F);
    load_init(16, INITVAL_10);
    load_init(17, INITVAL_11);
    load_init(18, INITVAL_12);
    load_init(19, INITVAL_13);
    load_init(20, INITVAL_14);
    load_init(21, INITVAL_15);
    load_init(22, INITVAL_16);
    load_init(23, INITVAL_17);
    load_init(24, INITVAL_18);
    load_init(25, INITVAL_19);
    load_init(26, INITVAL_1A);
    load_init(27, INITVAL_1B);
    load_init(28, INITVAL_1C);
    load_init(29, INITVAL_1D);
    load_init(30, INITVAL_1E);
    load_init(31, INITVAL_1F);
    load_init(32, INITVAL_20);
    load_init(33, INITVAL_21);
    load_init(34, INITVAL_22);
    load_init(35, INITVAL_23);
    load_init(36, INITVAL_24);
    load_init(37, INITVAL_25);
    load_init(38, INITVAL_26);
    load_init(39, INITVAL_27);
    load_init(40, INITVAL_28);
    load_init(41, INITVAL_29);
    load_init(42, INITVAL_2A);
    load_init(43, INITVAL_2B);
    load_init(44, INITVAL_2C);
    load_init(45, INITVAL_2D);
    load_init(46, INITVAL_2E);
    load_init(47, INITVAL_2F);
    load_init(48, INITVAL_30);
    load_init(49, INITVAL_31);
    load_init(50, INITVAL_32);
    load_init(51, INITVAL_33);
    load_init(52, INITVAL_34);
    load_init(53, INITVAL_35);
    load_init(54, INITVAL_36);
    load_init(55, INITVAL_37);
    load_init(56, INITVAL_38);
    load_init(57, INITVAL_39);
    load_init(58, INITVAL_3A);
    load_init(59, INITVAL_3B);
    load_init(60, INITVAL_3C);
    load_init(61, INITVAL_3D);
    load_init(62, INITVAL_3E);
    load_init(63, INITVAL_3F);
  end

  function automatic [35:0] read_word(input integer width, input [13:0] address);
    reg [9:0] row;
    case (width)
      9: begin
        row = address[13:4];
        read_word = {27'h0, address[3] ? rows[row][17:9] : rows[row][8:0]};
      end
      18:      read_word = {18'h0, rows[address[13:4]]};
      default: read_word = {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
    endcase
  endfunction

  // Write with nonblocking assignments, so that a read of the other port
  // at the same edge returns the old word.
  task automatic write_word(input integer width, input [13:0] address, input [35:0] data);
    reg [9:0] row;
    case (width)
      9: begin
        row = address[13:4];
        if (address[3]) rows[row][17:9] <= data[8:0];
        else            rows[row][8:0]  <= data[8:0];
      end
      18: begin
        if (address[0]) rows[address[13:4]][8:0]  <= data[8:0];
        if (address[1]) rows[address[13:4]][17:9] <= data[17:9];
      end
      default: begin
        if (address[0]) rows[{address[13:5], 1'b0}][8:0]  <= data[8:0];
        if (address[1]) rows[{address[13:5], 1'b0}][17:9] <= data[17:9];
        if (address[2]) rows[{address[13:5], 1'b1}][8:0]  <= data[26:18];
        if (address[3]) rows[{address[13:5], 1'b1}][17:9] <= data[35:27];
      end
    endcase
  endtask

  // In 36-bit mode port A only writes and port B only reads, across both
  // data buses.
  localparam WIDE = DATA_WIDTH_A == 36;

  wire [35:0] write_a = WIDE ? {dib, dia} : {18'h0, dia};
  wire        chip_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        chip_b = {CSB2, CSB1, CSB0} == 3'b000;
  reg  [17:0] out_a;
  reg  [35:0] out_b;

  assign doa = WIDE ? out_b[17:0] : out_a;
  assign dob = WIDE ? out_b[35:18] : out_b[17:0];

  task automatic port_a();
    if (RSTA) begin
      out_a <= 18'h0;
    end else if (CEA && chip_a) begin
      if (WEA) write_word(DATA_WIDTH_A, ada, write_a);
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") out_a <= 18'(read_word(DATA_WIDTH_A, ada));
      else if (WRITEMODE_A == "WRITETHROUGH")        out_a <= write_a[17:0];
    end
  endtask

  task automatic port_b();
    if (RSTB) begin
      out_b <= 36'h0;
    end else if (CEB && chip_b) begin
      if (WEB && !WIDE) write_word(DATA_WIDTH_B, adb, {18'h0, dib});
      if (!WEB || WIDE || WRITEMODE_B == "READBEFOREWRITE") out_b <= read_word(DATA_WIDTH_B, adb);
      else if (WRITEMODE_B == "WRITETHROUGH")                 out_b <= {18'h0, dib};
    end
  endtask

  // take the output reset with or without the clock
  if (RESETMODE == "ASYNC") begin : g_async
    always @(posedge CLKA or posedge RSTA) port_a();
    always @(posedge CLKB or posedge RSTB) port_b();
  end else begin : g_sync
    always @(posedge CLKA) port_a();
    always @(posedge CLKB) port_b();
  end
endmodule
