// Record FIFO memory

module l0tp_trigger_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH_BITS = 9
) (
  input  logic                  clk,
  input  logic                  write,
  input  logic [DEPTH_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read,
  input  logic [DEPTH_BITS-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);
  logic [WIDTH-1:0] mem [1 << DEPTH_BITS];

  always_ff @(posedge clk)
    if (write) mem[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read) read_data <= mem[read_address];
endmodule
