// Dadda column compression of a column-packed bit matrix down to two rows.
// Column k enters as HEIGHTS[k] bits in bits[offset(k) +: height(k)], with offsets in column order. Each
// stage brings every column down to the next smaller Dadda height (2, 3, 4, 6, 9, 13, ...) with full and
// half adders, working from the least significant column up so that carries count against the column
// they land in. The schedule is worked out by constant functions, and CUT_LEVEL lists the levels
// (0 = input, STAGES = final two rows) that are registered, one clock in cut_clk for each, in list order.
module sre_dadda_tree #(
  parameter int WIDTH = 23,
  parameter int HEIGHT_BITS = 12,
  parameter logic [WIDTH*HEIGHT_BITS-1:0] HEIGHTS = '0,
  parameter int INPUT_BITS = 1,
  parameter int CUTS = 1,
  parameter logic [CUTS*8-1:0] CUT_LEVEL = '0
) (
  input  logic [CUTS-1:0]       cut_clk,
  input  logic [INPUT_BITS-1:0] bits,
  output logic [WIDTH-1:0]      row_a,
  output logic [WIDTH-1:0]      row_b
);

  function automatic int initial_height(int column);
    return int'(HEIGHTS[column*HEIGHT_BITS +: HEIGHT_BITS]);
  endfunction

  function automatic int tallest_column();
    int tallest;
    tallest = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (initial_height(column) > tallest) begin
        tallest = initial_height(column);
      end
    end
    return tallest;
  endfunction

  // number of Dadda heights below the tallest column
  function automatic int stage_count();
    int limit;
    int count;
    limit = 2;
    count = 0;
    while (limit < tallest_column()) begin
      count++;
      limit = limit * 3 / 2;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();
  localparam int TABLE_BITS = (STAGES + 1) * WIDTH * HEIGHT_BITS;

  // table kinds
  localparam int TABLE_HEIGHT = 0;
  localparam int TABLE_FULL = 1;
  localparam int TABLE_HALF = 2;

  // Replays the whole reduction once and returns, for every level and column, the height there or the
  // number of full or half adders that the stage from that level places in the column.
  function automatic logic [TABLE_BITS-1:0] reduction_table(int kind);
    logic [TABLE_BITS-1:0] table_bits;
    int target [STAGES+1];
    int height [WIDTH];
    int carries;
    int excess;
    int full;
    int half;
    target[STAGES] = 2;
    for (int stage = STAGES - 1; stage >= 0; stage--) begin
      target[stage] = (stage == STAGES - 1) ? 2 : target[stage+1] * 3 / 2;
    end
    table_bits = '0;
    for (int k = 0; k < WIDTH; k++) begin
      height[k] = initial_height(k);
    end
    for (int level = 0; level <= STAGES; level++) begin
      carries = 0;
      for (int k = 0; k < WIDTH; k++) begin
        excess = height[k] + carries - target[level];
        full = (level < STAGES && excess > 0) ? excess / 2 : 0;
        half = (level < STAGES && excess > 0) ? excess % 2 : 0;
        case (kind)
          TABLE_HEIGHT: table_bits[(level*WIDTH+k)*HEIGHT_BITS +: HEIGHT_BITS] = HEIGHT_BITS'(height[k]);
          TABLE_FULL: table_bits[(level*WIDTH+k)*HEIGHT_BITS +: HEIGHT_BITS] = HEIGHT_BITS'(full);
          default: table_bits[(level*WIDTH+k)*HEIGHT_BITS +: HEIGHT_BITS] = HEIGHT_BITS'(half);
        endcase
        height[k] = height[k] + carries - 2 * full - half;
        carries = full + half;
      end
    end
    return table_bits;
  endfunction

  localparam logic [TABLE_BITS-1:0] HEIGHT_TABLE = reduction_table(TABLE_HEIGHT);
  localparam logic [TABLE_BITS-1:0] FULL_TABLE = reduction_table(TABLE_FULL);
  localparam logic [TABLE_BITS-1:0] HALF_TABLE = reduction_table(TABLE_HALF);

  function automatic int height_at(int level, int column);
    return int'(HEIGHT_TABLE[(level*WIDTH+column)*HEIGHT_BITS +: HEIGHT_BITS]);
  endfunction

  function automatic int full_at(int level, int column);
    return int'(FULL_TABLE[(level*WIDTH+column)*HEIGHT_BITS +: HEIGHT_BITS]);
  endfunction

  function automatic int half_at(int level, int column);
    return int'(HALF_TABLE[(level*WIDTH+column)*HEIGHT_BITS +: HEIGHT_BITS]);
  endfunction

  // first bit of column in the level vector; column WIDTH gives the level's size
  function automatic int offset_at(int level, int column);
    int offset;
    offset = 0;
    for (int k = 0; k < column; k++) begin
      offset += height_at(level, k);
    end
    return offset;
  endfunction

  // first carry slot that the stage from level fills in column
  function automatic int carry_slot(int level, int column);
    return offset_at(level + 1, column) + height_at(level, column) - 2 * full_at(level, column) - half_at(level, column);
  endfunction

  // position of level in the cut list, or -1
  function automatic int cut_index(int level);
    int index;
    index = -1;
    for (int cut = 0; cut < CUTS; cut++) begin
      if (int'(CUT_LEVEL[cut*8 +: 8]) == level) begin
        index = cut;
      end
    end
    return index;
  endfunction

  // levels
  for (genvar level = 0; level <= STAGES; level++) begin : level_bits
    localparam int TOTAL = offset_at(level, WIDTH);
    localparam int CUT = cut_index(level);

    logic [TOTAL-1:0] arriving;
    logic [TOTAL-1:0] settled;

    if (CUT >= 0) begin : cut
      always_ff @(posedge cut_clk[CUT]) begin
        settled <= arriving;
      end
    end else begin : through
      assign settled = arriving;
    end
  end

  assign level_bits[0].arriving = bits;

  // stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : reduce
    for (genvar column = 0; column < WIDTH; column++) begin : column_cells
      localparam int HEIGHT = height_at(stage, column);
      localparam int FULL = full_at(stage, column);
      localparam int HALF = half_at(stage, column);
      localparam int KEPT = HEIGHT - 3 * FULL - 2 * HALF;
      localparam int SOURCE = offset_at(stage, column);
      localparam int TARGET = offset_at(stage + 1, column);
      localparam int CARRY_TARGET = (column + 1 < WIDTH) ? carry_slot(stage, column + 1) : 0;

      // bits left alone
      for (genvar i = 0; i < KEPT; i++) begin : kept
        assign level_bits[stage+1].arriving[TARGET+i] = level_bits[stage].settled[SOURCE+3*FULL+2*HALF+i];
      end

      // full adders
      for (genvar i = 0; i < FULL; i++) begin : full_adder
        logic in_a;
        logic in_b;
        logic in_c;
        assign in_a = level_bits[stage].settled[SOURCE+3*i];
        assign in_b = level_bits[stage].settled[SOURCE+3*i+1];
        assign in_c = level_bits[stage].settled[SOURCE+3*i+2];
        assign level_bits[stage+1].arriving[TARGET+KEPT+i] = in_a ^ in_b ^ in_c;
        if (column + 1 < WIDTH) begin : carry
          assign level_bits[stage+1].arriving[CARRY_TARGET+i] = (in_a & in_b) | (in_c & (in_a ^ in_b));
        end
      end

      // half adders
      for (genvar i = 0; i < HALF; i++) begin : half_adder
        logic in_a;
        logic in_b;
        assign in_a = level_bits[stage].settled[SOURCE+3*FULL+2*i];
        assign in_b = level_bits[stage].settled[SOURCE+3*FULL+2*i+1];
        assign level_bits[stage+1].arriving[TARGET+KEPT+FULL+i] = in_a ^ in_b;
        if (column + 1 < WIDTH) begin : carry
          assign level_bits[stage+1].arriving[CARRY_TARGET+FULL+i] = in_a & in_b;
        end
      end
    end
  end

  // final two rows
  for (genvar column = 0; column < WIDTH; column++) begin : rows
    localparam int HEIGHT = height_at(STAGES, column);
    localparam int SOURCE = offset_at(STAGES, column);
    if (HEIGHT >= 1) begin : first
      assign row_a[column] = level_bits[STAGES].settled[SOURCE];
    end else begin : first_empty
      assign row_a[column] = 1'b0;
    end
    if (HEIGHT >= 2) begin : second
      assign row_b[column] = level_bits[STAGES].settled[SOURCE+1];
    end else begin : second_empty
      assign row_b[column] = 1'b0;
    end
  end

endmodule
