// AXI4-Lite clock: clk divided by two through a clock gate, never reset.
module sre_clock_divider (
  input  logic clk,
  input  logic scan_en,
  output logic axil_clk,
  output logic axil_phase
);

  logic toggle;

  // The toggle has no reset, so its phase after power-up is arbitrary and in four-state simulation it
  // starts as X. We write it as an if rather than an inversion so that the X becomes 1 at the first
  // edge. This X is expected and is the only one in the block.
  always_ff @(posedge clk) begin
    if (toggle) begin
      toggle <= 1'b0;
    end else begin
      toggle <= 1'b1;
    end
  end

  assign axil_phase = toggle;

  sre_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

endmodule
