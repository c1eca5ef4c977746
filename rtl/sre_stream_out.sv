// Output FIFO of eight beats and the m_axis ports.
// The FIFO shifts towards entry 0 on every pop, so the ports come straight from the flops of entry 0 and
// m_axis_tvalid from its own flop. The level is decoded for the advance decision together with a registered
// m_axis_tready.
module sre_stream_out
  import sre_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             core_rst,

  // output register of the spine, pushed at an advance
  input  logic                             push_advance,
  input  logic [LANES*INTENSITY_BITS-1:0]  out_data,
  input  logic                             out_valid,
  input  logic                             out_first,
  input  logic                             out_last,

  // stream
  output logic [LANES*INTENSITY_BITS-1:0]  m_axis_tdata,
  output logic                             m_axis_tvalid,
  input  logic                             m_axis_tready,
  output logic                             m_axis_tlast,
  output logic                             m_axis_tuser,

  // for the decision
  output logic                             out_ready,
  output logic                             out_empty,
  output logic                             out_below_7,
  output logic                             out_at_7
);

  localparam int DEPTH = 8;
  localparam int BEAT_BITS = LANES * INTENSITY_BITS + 2;

  logic [3:0] level;
  logic push;
  logic pop;

  assign push = push_advance & out_valid;
  assign pop = m_axis_tvalid & m_axis_tready;

  // storage, entry 0 at the ports
  logic [BEAT_BITS-1:0] entry [DEPTH + 1];
  logic [BEAT_BITS-1:0] beat_in;

  assign beat_in = {out_first, out_last, out_data};
  assign entry[DEPTH] = beat_in;

  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic slot_clk;
    logic load;
    logic fill;

    assign load = (pop & (level > k)) | (push & (level == k));
    assign fill = push & (pop ? (level == k + 1) : (level == k));

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [BEAT_BITS-1:0] beat_q;

    always_ff @(posedge slot_clk) begin
      beat_q <= fill ? beat_in : entry[k + 1];
    end

    assign entry[k] = beat_q;
  end

  assign m_axis_tuser = entry[0][BEAT_BITS-1];
  assign m_axis_tlast = entry[0][BEAT_BITS-2];
  assign m_axis_tdata = entry[0][BEAT_BITS-3:0];

  // level
  logic [3:0] level_next;

  assign level_next = level + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      level <= 4'd0;
      m_axis_tvalid <= 1'b0;
    end else begin
      level <= level_next;
      m_axis_tvalid <= (level_next != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    out_ready <= m_axis_tready;
  end

  assign out_empty = !m_axis_tvalid;
  assign out_below_7 = (level < 4'd7);
  assign out_at_7 = (level == 4'd7);

  // The decision leaves room for every advance in flight.
  no_overflow : assert property (
    @(posedge clk) disable iff (core_rst)
    push && !pop |-> level != 4'd8
  );

endmodule
