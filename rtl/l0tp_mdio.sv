// MDIO management master

module l0tp_mdio #(
  // local_clk cycles in each half of MDC: 26 gives 125 MHz / 52, 2.40 MHz,
  // at most 2.41 MHz with the oscillator 100 ppm fast (clause 22: 2.5 MHz)
  parameter int HALF_PERIOD = 26
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  reg_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);
  localparam int COUNT_BITS = $clog2(HALF_PERIOD);

  logic [63:0]           command;
  logic [62:0]           frame;
  logic [5:0]            bit_index;
  logic [COUNT_BITS-1:0] phase_count;
  logic                  reading, phase_done;
  logic                  mdio_sync;

  // build preamble, start, opcode, addresses, turnaround and data
  assign command = {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, reg_address,
                    read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};

  l0tp_sync #(.RESET_VALUE(1'b1)) u_in (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy        <= 1'b0;
      frame       <= '0;
      bit_index   <= '0;
      phase_count <= '0;
      phase_done  <= 1'b0;
      reading     <= 1'b0;
      read_data   <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_oe     <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy        <= 1'b1;
        reading     <= read;
        frame       <= command[62:0];
        bit_index   <= '0;
        phase_count <= '0;
        phase_done  <= 1'b0;
        mdio_out    <= command[63];
        mdio_oe     <= 1'b1;
      end
    // flag the last cycle of a half period one cycle ahead
    end else if (!phase_done) begin
      phase_count <= phase_count + 1'b1;
      phase_done  <= phase_count == COUNT_BITS'(HALF_PERIOD - 2);
    end else begin
      phase_count <= '0;
      phase_done  <= 1'b0;
      mdc         <= ~mdc;
      if (!mdc) begin
        // take read data at the rising edge, as driven after the previous one
        if (reading && bit_index >= 6'd48) read_data <= {read_data[14:0], mdio_sync};
      end else if (bit_index == 6'd63) begin
        busy     <= 1'b0;
        mdio_out <= 1'b1;
        mdio_oe  <= 1'b0;
      end else begin
        // drive the next bit at the falling edge
        bit_index <= bit_index + 1'b1;
        frame     <= {frame[61:0], 1'b1};
        mdio_out  <= frame[62];
        mdio_oe   <= !(reading && bit_index >= 6'd45);
      end
    end
endmodule
