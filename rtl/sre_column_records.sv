// Segment and row records of the columns in the spine, one entry per advance of delay.
// Entry k holds the column that col_* held k advances ago, so every stage finds the record of its own column.
module sre_column_records
  import sre_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       reset,
  input  logic [6:0]                 column_segment,
  input  logic [29:0]                column_rows,
  output logic [6:0]                 segment [SPINE_DEPTH],
  output logic [29:0]                row_records [SPINE_DEPTH]
);

  logic stage_clk;

  sre_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  assign segment[0] = column_segment;
  assign row_records[0] = column_rows;

  // records are cleared by reset so that stale data is masked, segments are not
  always_ff @(posedge stage_clk) begin
    for (int stage = 1; stage < SPINE_DEPTH; stage++) begin
      segment[stage] <= segment[stage-1];
      if (reset) begin
        row_records[stage] <= '0;
      end else begin
        row_records[stage] <= row_records[stage-1];
      end
    end
  end

endmodule
