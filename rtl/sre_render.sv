// Render datapath: the weighted sum S of one pixel, rounded and saturated to an intensity.
// Every term is an unsigned 8-bit value times a signed 10-bit coefficient: the nine blur products and one
// scatter product for each window position, whose coefficient is the profile tap picked by the class found
// there. All products go into one Dadda tree as Baugh-Wooley partial products, following "Faster and
// Energy-Efficient Signed Multipliers" (Ramkumar and Kittur), sections 2 and 3, and a Kogge-Stone adder
// closes the sum. Registers sit at the tree levels in CUT_LEVEL, one rank_clk for each.
module sre_render
  import sre_pkg::*;
(
  input  logic [TILE_PIX_DEPTH-3:0]   rank_clk,
  input  logic [WINDOW_BITS-1:0]      coverage,
  input  logic [RWIN_ORIENT_BITS-1:0] orient,
  input  logic [RWIN_BLUR_BITS-1:0]   blur,
  input  logic [KSET_BITS-1:0]        taps,
  output logic [INTENSITY_BITS-1:0]   intensity
);

  // sum format: |S| < 2^22
  localparam int SUM_BITS = 23;
  localparam int ROUND_SHIFT = 4;
  localparam int PRODUCTS = 9 + POSITIONS;
  localparam int TAP_CENTRE = -TAP_FIRST;

  // Baugh-Wooley correction for every product, with the rounding half folded in
  localparam logic [SUM_BITS-1:0] SIGN_CORRECTION = SUM_BITS'((2 ** PIXEL_BITS - 1) * 2 ** (COEF_BITS - 1));
  localparam logic [SUM_BITS-1:0] ROUNDING = SUM_BITS'(2 ** (ROUND_SHIFT - 1));
  localparam logic [SUM_BITS-1:0] CORRECTION = ROUNDING - SUM_BITS'(PRODUCTS) * SIGN_CORRECTION;

  // tree shape
  localparam int HEIGHT_BITS = 12;
  localparam int STAGE_CUTS = TILE_PIX_DEPTH - 2;

  function automatic int first_row(int column);
    return (column > COEF_BITS - 1) ? column - (COEF_BITS - 1) : 0;
  endfunction

  function automatic int last_row(int column);
    return (column < PIXEL_BITS - 1) ? column : PIXEL_BITS - 1;
  endfunction

  // partial product bits of one product in column
  function automatic int product_height(int column);
    return (last_row(column) >= first_row(column)) ? last_row(column) - first_row(column) + 1 : 0;
  endfunction

  function automatic int column_height(int column);
    return PRODUCTS * product_height(column) + int'(CORRECTION[column]);
  endfunction

  function automatic int column_offset(int column);
    int offset;
    offset = 0;
    for (int k = 0; k < column; k++) begin
      offset += column_height(k);
    end
    return offset;
  endfunction

  function automatic logic [SUM_BITS*HEIGHT_BITS-1:0] column_heights();
    logic [SUM_BITS*HEIGHT_BITS-1:0] heights;
    for (int column = 0; column < SUM_BITS; column++) begin
      heights[column*HEIGHT_BITS +: HEIGHT_BITS] = HEIGHT_BITS'(column_height(column));
    end
    return heights;
  endfunction

  localparam int MATRIX_BITS = column_offset(SUM_BITS);

  // Registers after Dadda stages 3, 7 and 11. The first stage also carries the tap selection and the
  // fanout of every operand bit, so it reduces least.
  localparam logic [STAGE_CUTS*8-1:0] CUT_LEVEL = {8'd11, 8'd7, 8'd3};

  // operands
  logic [PIXEL_BITS-1:0] multiplicand [PRODUCTS];
  logic [COEF_BITS-1:0] coefficient [PRODUCTS];

  // blur window
  for (genvar i = 0; i < 9; i++) begin : blur_term
    assign multiplicand[i] = coverage[PIXEL_BITS*i +: PIXEL_BITS];
    assign coefficient[i] = blur[COEF_BITS*i +: COEF_BITS];
  end

  // tap selection
  for (genvar k = 0; k < POSITIONS; k++) begin : scatter_term
    localparam int DISTANCE = (k == 0) ? 0 : (k - 1) / 8 + 1;
    localparam int DIRECTION = (k == 0) ? 0 : (k - 1) % 8;
    localparam int OPPOSITE = (DIRECTION + 4) % 8;

    logic [CLASS_BITS-1:0] class_code;
    assign class_code = orient[ORIENT_BITS*k+STRENGTH_BITS +: CLASS_BITS];
    assign multiplicand[9+k] = orient[ORIENT_BITS*k +: STRENGTH_BITS];

    if (k == 0) begin : centre
      logic [COEF_BITS-1:0] centre_tap [8];
      for (genvar c = 0; c < 8; c++) begin : per_class
        assign centre_tap[c] = taps[COEF_BITS*(c*PROFILE_TAPS+TAP_CENTRE) +: COEF_BITS];
      end
      assign coefficient[9+k] = centre_tap[class_code];
    end else begin : ring
      logic [COEF_BITS-1:0] behind;
      logic [COEF_BITS-1:0] ahead;

      // class DIRECTION reaches here with tap -DISTANCE
      if (-DISTANCE >= TAP_FIRST) begin : behind_tap
        assign behind = (class_code == CLASS_BITS'(DIRECTION)) ? taps[COEF_BITS*(DIRECTION*PROFILE_TAPS-DISTANCE-TAP_FIRST) +: COEF_BITS] : '0;
      end else begin : behind_none
        assign behind = '0;
      end

      // the opposite class reaches here with tap +DISTANCE
      if (DISTANCE <= TAP_LAST) begin : ahead_tap
        assign ahead = (class_code == CLASS_BITS'(OPPOSITE)) ? taps[COEF_BITS*(OPPOSITE*PROFILE_TAPS+DISTANCE-TAP_FIRST) +: COEF_BITS] : '0;
      end else begin : ahead_none
        assign ahead = '0;
      end

      assign coefficient[9+k] = behind | ahead;
    end
  end

  // partial products, sign row inverted
  logic [MATRIX_BITS-1:0] matrix;

  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    for (genvar i = 0; i < PIXEL_BITS; i++) begin : row
      for (genvar j = 0; j < COEF_BITS; j++) begin : bit_cell
        localparam int COLUMN = i + j;
        localparam int SLOT = column_offset(COLUMN) + p * product_height(COLUMN) + i - first_row(COLUMN);
        if (j == COEF_BITS - 1) begin : sign
          assign matrix[SLOT] = ~(multiplicand[p][i] & coefficient[p][j]);
        end else begin : magnitude
          assign matrix[SLOT] = multiplicand[p][i] & coefficient[p][j];
        end
      end
    end
  end

  // correction row
  for (genvar column = 0; column < SUM_BITS; column++) begin : correction
    if (CORRECTION[column]) begin : one
      assign matrix[column_offset(column) + PRODUCTS * product_height(column)] = 1'b1;
    end
  end

  // compression and final adder
  logic [SUM_BITS-1:0] row_a;
  logic [SUM_BITS-1:0] row_b;
  logic [SUM_BITS-1:0] rounded;

  sre_dadda_tree #(
    .WIDTH       (SUM_BITS),
    .HEIGHT_BITS (HEIGHT_BITS),
    .HEIGHTS     (column_heights()),
    .INPUT_BITS  (MATRIX_BITS),
    .CUTS        (STAGE_CUTS),
    .CUT_LEVEL   (CUT_LEVEL)
  ) u_tree (
    .cut_clk (rank_clk),
    .bits    (matrix),
    .row_a   (row_a),
    .row_b   (row_b)
  );

  sre_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_adder (
    .a   (row_a),
    .b   (row_b),
    .sum (rounded)
  );

  // saturation
  logic negative;
  logic overflow;
  assign negative = rounded[SUM_BITS-1];
  assign overflow = |rounded[SUM_BITS-2:ROUND_SHIFT+INTENSITY_BITS];

  always_comb begin
    if (negative) begin
      intensity = '0;
    end else if (overflow) begin
      intensity = '1;
    end else begin
      intensity = rounded[ROUND_SHIFT +: INTENSITY_BITS];
    end
  end

endmodule
