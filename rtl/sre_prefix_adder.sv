// Kogge-Stone adder, sum modulo 2^WIDTH
module sre_prefix_adder #(
  parameter int WIDTH = 23
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];

  // bit generate and propagate
  assign generate_bit[0] = a & b;
  assign propagate_bit[0] = a ^ b;

  // prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (i >= SPAN) begin : combine
        assign generate_bit[level+1][i] = generate_bit[level][i] | (propagate_bit[level][i] & generate_bit[level][i-SPAN]);
        assign propagate_bit[level+1][i] = propagate_bit[level][i] & propagate_bit[level][i-SPAN];
      end else begin : pass
        assign generate_bit[level+1][i] = generate_bit[level][i];
        assign propagate_bit[level+1][i] = propagate_bit[level][i];
      end
    end
  end

  // sum bits
  assign sum[0] = propagate_bit[0][0];
  assign sum[WIDTH-1:1] = propagate_bit[0][WIDTH-1:1] ^ generate_bit[LEVELS][WIDTH-2:0];

endmodule
