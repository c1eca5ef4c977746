// Output register: the sixteen intensities of one rendered column with the record of its row
module sre_pixel_collect
  import sre_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              advance,
  input  logic                              reset,
  input  logic [INTENSITY_BITS-1:0]         rendered [LANES],
  input  logic [6:0]                        segment,
  input  logic                              row_valid,
  input  logic                              row_first,
  output logic [LANES*INTENSITY_BITS-1:0]   out_data,
  output logic                              out_valid,
  output logic                              out_first,
  output logic                              out_last
);

  logic stage_clk;

  sre_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_data[INTENSITY_BITS*lane +: INTENSITY_BITS] <= rendered[lane];
    end
    out_first <= row_first && (segment == 7'd0);
    out_last <= segment == 7'd127;
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= row_valid;
    end
  end

endmodule
