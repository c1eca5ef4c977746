// Five shadow sets of THRESH and BLUR0..8, one for each swath tag.
// A set is loaded from the configuration snapshot when a swath's first beat is accepted, and read by tag.
module sre_shadow_config
  import sre_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  // load at a swath's first beat
  input  logic                      load,
  input  logic [2:0]                load_tag,
  input  logic [7:0]                snap_thresh,
  input  logic [RWIN_BLUR_BITS-1:0] snap_blur,

  // read by tag
  input  logic [2:0]                shadow_tag,
  output logic [7:0]                shadow_thresh,
  output logic [RWIN_BLUR_BITS-1:0] shadow_blur
);

  localparam int SETS = 5;

  logic [7:0] thresh [SETS];
  logic [RWIN_BLUR_BITS-1:0] blur [SETS];

  for (genvar k = 0; k < SETS; k++) begin : set
    logic set_clk;

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & (load_tag == k)),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    logic [7:0] thresh_q;
    logic [RWIN_BLUR_BITS-1:0] blur_q;

    always_ff @(posedge set_clk) begin
      thresh_q <= snap_thresh;
      blur_q <= snap_blur;
    end

    assign thresh[k] = thresh_q;
    assign blur[k] = blur_q;
  end

  // Tags 5 to 7 never occur and read set 0.
  always_comb begin
    shadow_thresh = thresh[0];
    shadow_blur = blur[0];
    for (int k = 1; k < SETS; k++) begin
      if (shadow_tag == 3'(k)) begin
        shadow_thresh = thresh[k];
        shadow_blur = blur[k];
      end
    end
  end

endmodule
