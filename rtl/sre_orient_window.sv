// Orientation part of the render window: class and strength of rows r-5 to r-1 around the render column,
// with the swath's blur coefficients. A column is masked when it enters the window (row records of its own
// centre row, then the edge test against THRESH of that row's set), so every later copy of it is already
// clean. Only the row ends are applied on the way to the tile ports.
module sre_orient_window
  import sre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  advance_west,
  input  logic                                  advance_centre,
  input  logic                                  advance_east,
  input  logic [4:0][LANES*ORIENT_BITS-1:0]     rows,
  input  logic [29:0]                           next_record,
  input  logic [6:0]                            render_segment,
  input  logic [7:0]                            shadow_thresh,
  input  logic [RWIN_BLUR_BITS-1:0]             shadow_blur,
  output logic [RWIN_ORIENT_BITS-1:0]           rwin_orient [LANES],
  output logic [RWIN_BLUR_BITS-1:0]             blur_west,
  output logic [RWIN_BLUR_BITS-1:0]             blur_east
);

  localparam int ROW_BITS = LANES * ORIENT_BITS;

  logic centre_clk;
  logic west_clk;
  logic east_clk;

  sre_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (advance_centre),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  sre_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  sre_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // Shadow set of the column that enters the window at the next advance. The blur follows it through two
  // more stages so that the copies hold the set of the window's centre column. THRESH has a copy per die
  // half because it reaches the edge test of every lane.
  logic [7:0] thresh_west;
  logic [7:0] thresh_east;
  logic [RWIN_BLUR_BITS-1:0] blur_next;
  logic [RWIN_BLUR_BITS-1:0] blur_middle;

  always_ff @(posedge centre_clk) begin
    blur_next <= shadow_blur;
    blur_middle <= blur_next;
  end

  always_ff @(posedge west_clk) begin
    thresh_west <= shadow_thresh;
    blur_west <= blur_middle;
  end

  always_ff @(posedge east_clk) begin
    thresh_east <= shadow_thresh;
    blur_east <= blur_middle;
  end

  // edge test and row masks of the entering column, window row w is row r-5+w
  logic [4:0][ROW_BITS-1:0] entering;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [ORIENT_BITS-1:0] pixel;
        logic kept;
        logic [7:0] thresh;
        pixel = rows[4-row][ORIENT_BITS*lane +: ORIENT_BITS];
        kept = next_record[5*(5-row)+4] && (next_record[5*(5-row) +: 3] == next_record[15 +: 3]);
        thresh = (lane >= 4 && lane < 12) ? thresh_east : thresh_west;
        entering[row][ORIENT_BITS*lane +: ORIENT_BITS] = (kept && pixel[STRENGTH_BITS-1:0] >= thresh) ? pixel : '0;
      end
    end
  end

  // window columns: next (east), centre and the last two lanes of the west column
  logic [4:0][ROW_BITS-1:0] orient_next;
  logic [4:0][ROW_BITS-1:0] orient_centre;
  logic [4:0][2*ORIENT_BITS-1:0] orient_west;

  always_ff @(posedge centre_clk) begin
    orient_next <= entering;
    orient_centre <= orient_next;
    for (int row = 0; row < 5; row++) begin
      orient_west[row] <= orient_centre[row][ROW_BITS-2*ORIENT_BITS +: 2*ORIENT_BITS];
    end
  end

  // row ends of the column that becomes the centre, lanes -2 to 17 at index 0 to 19
  logic west_end;
  logic east_end;
  logic [ORIENT_BITS-1:0] orient_pixel [5][LANES+4];

  always_ff @(posedge centre_clk) begin
    west_end <= render_segment == 7'd0;
    east_end <= render_segment == 7'd127;
  end

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int side = 0; side < 2; side++) begin
        orient_pixel[row][side] = west_end ? '0 : orient_west[row][ORIENT_BITS*side +: ORIENT_BITS];
        orient_pixel[row][LANES+2+side] = east_end ? '0 : orient_next[row][ORIENT_BITS*side +: ORIENT_BITS];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        orient_pixel[row][lane+2] = orient_centre[row][ORIENT_BITS*lane +: ORIENT_BITS];
      end
    end
  end

  // scatter positions: 0 is the centre, 1 + 8(m-1) + u lies m steps along direction u
  localparam int STEP_X [8] = '{1, 1, 0, -1, -1, -1, 0, 1};
  localparam int STEP_Y [8] = '{0, 1, 1, 1, 0, -1, -1, -1};

  function automatic int offset_x(int position);
    return (position == 0) ? 0 : ((position - 1) / 8 + 1) * STEP_X[(position - 1) % 8];
  endfunction

  function automatic int offset_y(int position);
    return (position == 0) ? 0 : ((position - 1) / 8 + 1) * STEP_Y[(position - 1) % 8];
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        rwin_orient[lane][ORIENT_BITS*position +: ORIENT_BITS] = orient_pixel[2+offset_y(position)][lane+2+offset_x(position)];
      end
    end
  end

endmodule
