// Southport-SRE top: reset synchronizers, the AXI4-Lite clock and registers, stream control, the spine
// datapath around the twelve SRAMs, and the sixteen tiles. Lanes 0-3 and 12-15 take the west copies of the
// broadcast registers, lanes 4-11 the east copies.
module sre_top
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axil_rst_n,

  // coverage stream
  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tuser,

  // intensity stream
  output logic [191:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic          m_axis_tuser,

  // AXI4-Lite, on axil_clk
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          axil_phase,

  // scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // clocks and resets
  logic axil_clk;
  logic core_rst_n;
  logic axil_rst_n_sync;
  logic core_rst;
  logic axil_rst;

  sre_clock_divider u_clock_divider (
    .clk        (clk),
    .scan_en    (scan_en),
    .axil_clk   (axil_clk),
    .axil_phase (axil_phase)
  );

  sre_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sre_sync u_axil_rst_sync (
    .clk (axil_clk),
    .d   (axil_rst_n),
    .q   (axil_rst_n_sync)
  );

  assign core_rst = !core_rst_n;
  assign axil_rst = !axil_rst_n_sync;

  // registers
  logic cfg_enable;
  logic [15:0] snap_rows;
  logic [7:0] snap_thresh;
  logic [RWIN_BLUR_BITS-1:0] snap_blur;
  logic [3:0] status_clear;
  logic kreq;
  logic kreq_write;
  logic [5:0] kreq_set;
  logic [2:0] kreq_class;
  logic [49:0] kreq_data;
  logic kdone;
  logic kerr;
  logic [49:0] kdata;
  logic core_busy;
  logic [3:0] status_error;

  // The W1C pulse lasts one axil_clk cycle, two core cycles. It is applied at the first core edge only,
  // so that an error raised at the second is kept.
  logic [3:0] status_clear_once;
  assign status_clear_once = axil_phase ? 4'b0000 : status_clear;

  sre_axil_regs u_axil_regs (
    .axil_clk       (axil_clk),
    .axil_rst       (axil_rst),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_enable     (cfg_enable),
    .snap_rows      (snap_rows),
    .snap_thresh    (snap_thresh),
    .snap_blur      (snap_blur),
    .status_clear   (status_clear),
    .kreq           (kreq),
    .kreq_write     (kreq_write),
    .kreq_set       (kreq_set),
    .kreq_class     (kreq_class),
    .kreq_data      (kreq_data),
    .kdone          (kdone),
    .kerr           (kerr),
    .kdata          (kdata),
    .core_busy      (core_busy),
    .core_in_reset  (core_rst),
    .status_error   (status_error)
  );

  // stream control
  logic [3:0] adv_stage;
  logic [15:0] adv_tile;
  logic [2:0] adv_mem;
  // The west and east stage groups hold no resettable state, so their reset copies are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] core_rst_stage;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*PIXEL_BITS-1:0] col_data;
  logic [6:0] col_seg;
  logic [29:0] col_rows;
  logic [LANES*INTENSITY_BITS-1:0] out_data;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic [2:0] shadow_tag;
  logic [7:0] shadow_thresh;
  logic [RWIN_BLUR_BITS-1:0] shadow_blur;
  logic kmem_access;
  logic kmem_write;
  logic kmem_hi;
  logic [5:0] kmem_address;
  logic [255:0] kmem_write_data;
  logic [255:0] kmem_read_data;

  sre_stream_control u_stream_control (
    .clk             (clk),
    .scan_en         (scan_en),
    .core_rst        (core_rst),
    .cfg_enable      (cfg_enable),
    .snap_rows       (snap_rows),
    .snap_thresh     (snap_thresh),
    .snap_blur       (snap_blur),
    .status_clear    (status_clear_once),
    .kreq            (kreq),
    .kreq_write      (kreq_write),
    .kreq_set        (kreq_set),
    .kreq_class      (kreq_class),
    .kreq_data       (kreq_data),
    .core_busy       (core_busy),
    .status_error    (status_error),
    .kdone           (kdone),
    .kerr            (kerr),
    .kdata           (kdata),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .adv_stage       (adv_stage),
    .adv_tile        (adv_tile),
    .adv_mem         (adv_mem),
    .core_rst_stage  (core_rst_stage),
    .col_data        (col_data),
    .col_seg         (col_seg),
    .col_rows        (col_rows),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_last        (out_last),
    .shadow_tag      (shadow_tag),
    .shadow_thresh   (shadow_thresh),
    .shadow_blur     (shadow_blur),
    .kmem_access     (kmem_access),
    .kmem_write      (kmem_write),
    .kmem_hi         (kmem_hi),
    .kmem_address    (kmem_address),
    .kmem_write_data (kmem_write_data),
    .kmem_read_data  (kmem_read_data)
  );

  // Spine stage numbers count advances after col_* took the column: the gradient window is centred on
  // stage 3, the tiles' classification of a column is on cls_out from stage CLASSIFIED, and the render
  // window is centred on stage RENDER_CENTRE. The windows register the masks of their centre column from
  // the records one stage earlier.
  localparam int GRAD_CENTRE = 3;
  localparam int CLASSIFIED = TILE_CLS_DEPTH + 3;
  localparam int RENDER_CENTRE = CLASSIFIED + 2;

  // column records
  logic [6:0] segment [SPINE_DEPTH];
  logic [29:0] row_records [SPINE_DEPTH];

  sre_column_records u_column_records (
    .clk            (clk),
    .scan_en        (scan_en),
    .advance        (adv_stage[1]),
    .reset          (core_rst_stage[1]),
    .column_segment (col_seg),
    .column_rows    (col_rows),
    .segment        (segment),
    .row_records    (row_records)
  );

  // coverage
  logic [4:0][LANES*PIXEL_BITS-1:0] coverage_rows;
  logic [GRAD_BITS-1:0] grad_cov [LANES];
  logic [WINDOW_BITS-1:0] rwin_cov [LANES];

  sre_coverage_buffer u_coverage_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (adv_stage[0]),
    .memory_west   (adv_mem[0]),
    .memory_east   (adv_mem[2]),
    .column_data   (col_data),
    .read_segment  (col_seg),
    .write_segment (segment[1]),
    .rows          (coverage_rows)
  );

  sre_coverage_window u_coverage_window (
    .clk            (clk),
    .scan_en        (scan_en),
    .advance        (adv_stage[1]),
    .rows           (coverage_rows),
    .grad_segment   (segment[GRAD_CENTRE-1]),
    .grad_record    (row_records[GRAD_CENTRE-1]),
    .render_segment (segment[RENDER_CENTRE-1]),
    .render_record  (row_records[RENDER_CENTRE-1]),
    .grad_cov       (grad_cov),
    .rwin_cov       (rwin_cov)
  );

  // orientation
  logic [ORIENT_BITS-1:0] cls_out [LANES];
  logic [4:0][LANES*ORIENT_BITS-1:0] orient_rows;
  logic [RWIN_ORIENT_BITS-1:0] rwin_orient [LANES];
  logic [RWIN_BLUR_BITS-1:0] blur_west;
  logic [RWIN_BLUR_BITS-1:0] blur_east;

  sre_orient_buffer u_orient_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance_west  (adv_stage[0]),
    .advance_east  (adv_stage[2]),
    .memory_west   (adv_mem[0]),
    .memory_centre (adv_mem[1]),
    .memory_east   (adv_mem[2]),
    .read_segment  (segment[CLASSIFIED-1]),
    .write_segment (segment[CLASSIFIED]),
    .classified    (cls_out),
    .rows          (orient_rows)
  );

  // shadow set of the render centre row of the column that reaches the tile outputs next
  assign shadow_tag = row_records[CLASSIFIED-1][15 +: 3];

  sre_orient_window u_orient_window (
    .clk            (clk),
    .scan_en        (scan_en),
    .advance_west   (adv_stage[0]),
    .advance_centre (adv_stage[1]),
    .advance_east   (adv_stage[2]),
    .rows           (orient_rows),
    .next_record    (row_records[CLASSIFIED]),
    .render_segment (segment[RENDER_CENTRE-1]),
    .shadow_thresh  (shadow_thresh),
    .shadow_blur    (shadow_blur),
    .rwin_orient    (rwin_orient),
    .blur_west      (blur_west),
    .blur_east      (blur_east)
  );

  // kernel sets
  logic [KSET_BITS-1:0] kset_west;
  logic [KSET_BITS-1:0] kset_east;

  sre_kernel_memory u_kernel_memory (
    .clk             (clk),
    .scan_en         (scan_en),
    .memory_centre   (adv_mem[1]),
    .advance_west    (adv_stage[0]),
    .advance_east    (adv_stage[2]),
    .read_address    (segment[RENDER_CENTRE-2][6:1]),
    .kmem_access     (kmem_access),
    .kmem_write      (kmem_write),
    .kmem_hi         (kmem_hi),
    .kmem_address    (kmem_address),
    .kmem_write_data (kmem_write_data),
    .kmem_read_data  (kmem_read_data),
    .kset_west       (kset_west),
    .kset_east       (kset_east)
  );

  // output register
  logic [INTENSITY_BITS-1:0] pix_out [LANES];

  sre_pixel_collect u_pixel_collect (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (adv_stage[3]),
    .reset     (core_rst_stage[3]),
    .rendered  (pix_out),
    .segment   (segment[SPINE_DEPTH-1]),
    .row_valid (row_records[SPINE_DEPTH-1][15+4]),
    .row_first (row_records[SPINE_DEPTH-1][15+3]),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last)
  );

  // tiles, lanes 0-7 north from west to east, 15-8 south
  sre_tile u_tile_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0]),
    .adv         (adv_tile[0]),
    .grad_cov    (grad_cov[0]),
    .rwin_cov    (rwin_cov[0]),
    .rwin_orient (rwin_orient[0]),
    .rwin_blur   (blur_west),
    .kset_taps   (kset_west),
    .scan_out    (scan_out[0]),
    .cls_out     (cls_out[0]),
    .pix_out     (pix_out[0])
  );

  sre_tile u_tile_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1]),
    .adv         (adv_tile[1]),
    .grad_cov    (grad_cov[1]),
    .rwin_cov    (rwin_cov[1]),
    .rwin_orient (rwin_orient[1]),
    .rwin_blur   (blur_west),
    .kset_taps   (kset_west),
    .scan_out    (scan_out[1]),
    .cls_out     (cls_out[1]),
    .pix_out     (pix_out[1])
  );

  sre_tile u_tile_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2]),
    .adv         (adv_tile[2]),
    .grad_cov    (grad_cov[2]),
    .rwin_cov    (rwin_cov[2]),
    .rwin_orient (rwin_orient[2]),
    .rwin_blur   (blur_west),
    .kset_taps   (kset_west),
    .scan_out    (scan_out[2]),
    .cls_out     (cls_out[2]),
    .pix_out     (pix_out[2])
  );

  sre_tile u_tile_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3]),
    .adv         (adv_tile[3]),
    .grad_cov    (grad_cov[3]),
    .rwin_cov    (rwin_cov[3]),
    .rwin_orient (rwin_orient[3]),
    .rwin_blur   (blur_west),
    .kset_taps   (kset_west),
    .scan_out    (scan_out[3]),
    .cls_out     (cls_out[3]),
    .pix_out     (pix_out[3])
  );

  sre_tile u_tile_4 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4]),
    .adv         (adv_tile[4]),
    .grad_cov    (grad_cov[4]),
    .rwin_cov    (rwin_cov[4]),
    .rwin_orient (rwin_orient[4]),
    .rwin_blur   (blur_east),
    .kset_taps   (kset_east),
    .scan_out    (scan_out[4]),
    .cls_out     (cls_out[4]),
    .pix_out     (pix_out[4])
  );

  sre_tile u_tile_5 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5]),
    .adv         (adv_tile[5]),
    .grad_cov    (grad_cov[5]),
    .rwin_cov    (rwin_cov[5]),
    .rwin_orient (rwin_orient[5]),
    .rwin_blur   (blur_east),
    .kset_taps   (kset_east),
    .scan_out    (scan_out[5]),
    .cls_out     (cls_out[5]),
    .pix_out     (pix_out[5])
  );

  sre_tile u_tile_6 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6]),
    .adv         (adv_tile[6]),
    .grad_cov    (grad_cov[6]),
    .rwin_cov    (rwin_cov[6]),
    .rwin_orient (rwin_orient[6]),
    .rwin_blur   (blur_east),
    .kset_taps   (kset_east),
    .scan_out    (scan_out[6]),
    .cls_out     (cls_out[6]),
    .pix_out     (pix_out[6])
  );

  sre_tile u_tile_7 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7]),
    .adv         (adv_tile[7]),
    .grad_cov    (grad_cov[7]),
    .rwin_cov    (rwin_cov[7]),
    .rwin_orient (rwin_orient[7]),
    .rwin_blur   (blur_east),
    .kset_taps   (kset_east),
    .scan_out    (scan_out[7]),
    .cls_out     (cls_out[7]),
    .pix_out     (pix_out[7])
  );

  sre_tile u_tile_8 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8]),
    .adv         (adv_tile[8]),
    .grad_cov    (grad_cov[8]),
    .rwin_cov    (rwin_cov[8]),
    .rwin_orient (rwin_orient[8]),
    .rwin_blur   (blur_east),
    .kset_taps   (kset_east),
    .scan_out    (scan_out[8]),
    .cls_out     (cls_out[8]),
    .pix_out     (pix_out[8])
  );

  sre_tile u_tile_9 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9]),
    .adv         (adv_tile[9]),
    .grad_cov    (grad_cov[9]),
    .rwin_cov    (rwin_cov[9]),
    .rwin_orient (rwin_orient[9]),
    .rwin_blur   (blur_east),
    .kset_taps   (kset_east),
    .scan_out    (scan_out[9]),
    .cls_out     (cls_out[9]),
    .pix_out     (pix_out[9])
  );

  sre_tile u_tile_10 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[10]),
    .adv         (adv_tile[10]),
    .grad_cov    (grad_cov[10]),
    .rwin_cov    (rwin_cov[10]),
    .rwin_orient (rwin_orient[10]),
    .rwin_blur   (blur_east),
    .kset_taps   (kset_east),
    .scan_out    (scan_out[10]),
    .cls_out     (cls_out[10]),
    .pix_out     (pix_out[10])
  );

  sre_tile u_tile_11 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11]),
    .adv         (adv_tile[11]),
    .grad_cov    (grad_cov[11]),
    .rwin_cov    (rwin_cov[11]),
    .rwin_orient (rwin_orient[11]),
    .rwin_blur   (blur_east),
    .kset_taps   (kset_east),
    .scan_out    (scan_out[11]),
    .cls_out     (cls_out[11]),
    .pix_out     (pix_out[11])
  );

  sre_tile u_tile_12 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12]),
    .adv         (adv_tile[12]),
    .grad_cov    (grad_cov[12]),
    .rwin_cov    (rwin_cov[12]),
    .rwin_orient (rwin_orient[12]),
    .rwin_blur   (blur_west),
    .kset_taps   (kset_west),
    .scan_out    (scan_out[12]),
    .cls_out     (cls_out[12]),
    .pix_out     (pix_out[12])
  );

  sre_tile u_tile_13 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13]),
    .adv         (adv_tile[13]),
    .grad_cov    (grad_cov[13]),
    .rwin_cov    (rwin_cov[13]),
    .rwin_orient (rwin_orient[13]),
    .rwin_blur   (blur_west),
    .kset_taps   (kset_west),
    .scan_out    (scan_out[13]),
    .cls_out     (cls_out[13]),
    .pix_out     (pix_out[13])
  );

  sre_tile u_tile_14 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[14]),
    .adv         (adv_tile[14]),
    .grad_cov    (grad_cov[14]),
    .rwin_cov    (rwin_cov[14]),
    .rwin_orient (rwin_orient[14]),
    .rwin_blur   (blur_west),
    .kset_taps   (kset_west),
    .scan_out    (scan_out[14]),
    .cls_out     (cls_out[14]),
    .pix_out     (pix_out[14])
  );

  sre_tile u_tile_15 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15]),
    .adv         (adv_tile[15]),
    .grad_cov    (grad_cov[15]),
    .rwin_cov    (rwin_cov[15]),
    .rwin_orient (rwin_orient[15]),
    .rwin_blur   (blur_west),
    .kset_taps   (kset_west),
    .scan_out    (scan_out[15]),
    .cls_out     (cls_out[15]),
    .pix_out     (pix_out[15])
  );

endmodule
