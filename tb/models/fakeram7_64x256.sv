// Simulation model of the fakeram7_64x256 macro. Read data is defined only from a read edge to the
// next edge, so every other edge (write, or ce_in low in scan shift) replaces rd_out with a pattern
// from a xorshift generator mixed with the address. A design that relies on held read data then fails.
module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input [5:0] addr_in,
   input we_in,
   input [255:0] wd_in,
   input clk,
   input ce_in
);

  reg [255:0] memory [0:63];
  reg [63:0] noise;
  integer word;

  function automatic [63:0] xorshift(input [63:0] value);
    reg [63:0] next;
    begin
      next = value;
      next = next ^ (next << 13);
      next = next ^ (next >> 7);
      next = next ^ (next << 17);
      xorshift = next;
    end
  endfunction

  function automatic [255:0] expand(input [63:0] seed);
    reg [63:0] first;
    reg [63:0] second;
    reg [63:0] third;
    reg [63:0] fourth;
    begin
      first = xorshift(seed);
      second = xorshift(first);
      third = xorshift(second);
      fourth = xorshift(third);
      expand = {fourth, third, second, first};
    end
  endfunction

  // unwritten words and the first read data are garbage as well, the same in every simulator
  initial begin
    noise = 64'h9e37_79b9_7f4a_7c15;
    for (word = 0; word < 64; word = word + 1) begin
      memory[word] = expand(noise ^ 64'(word));
    end
    rd_out = expand(~noise);
  end

  always @(posedge clk) begin
    noise <= xorshift(noise);
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= expand(noise ^ {58'd0, addr_in});
    end
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
