// Output FIFO of eight beats and the m_axis ports.
// The oldest beat sits in a port register that drives m_axis directly, and up to seven more wait in a ring
// with a read and a write pointer. m_axis_tready arrives late from outside, so it only reaches the port
// register's clock-gate enable, the pointers, the level and tvalid, never a data select or a ring slot's gate.
// The level is decoded for the advance decision together with a registered m_axis_tready.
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
  localparam int RING = DEPTH - 1;
  localparam int BEAT_BITS = LANES * INTENSITY_BITS + 2;

  logic [3:0] level;
  logic port_valid;
  logic push;
  logic pop;

  // The synchronized reset acts one edge after the valid flop was loaded, so it also closes the port
  // at that edge. That edge clears the level anyway.
  assign m_axis_tvalid = port_valid & !core_rst;

  assign push = push_advance & out_valid;
  assign pop = port_valid & m_axis_tready;

  // A beat goes straight to the port register when the ring is empty and the port is free.
  logic [BEAT_BITS-1:0] beat_in;
  logic ring_holds;
  logic port_free;
  logic port_load;
  logic ring_read;
  logic ring_write;

  assign beat_in = {out_first, out_last, out_data};
  assign ring_holds = (level > 4'd1);
  assign port_free = !port_valid | m_axis_tready;
  assign port_load = port_free & (ring_holds | push);
  assign ring_read = port_free & ring_holds;
  assign ring_write = push & !(port_free & !ring_holds);

  // ring
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [BEAT_BITS-1:0] ring [RING];

  // Every push writes the slot under the write pointer, which is free whenever a push is allowed. When the
  // beat goes straight to the port register the pointer stays, and the copy in the slot is never read.
  for (genvar k = 0; k < RING; k++) begin : slot
    logic slot_clk;

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [BEAT_BITS-1:0] beat_q;

    always_ff @(posedge slot_clk) begin
      beat_q <= beat_in;
    end

    assign ring[k] = beat_q;
  end

  function automatic logic [2:0] next_slot(logic [2:0] pointer);
    return (pointer == 3'(RING - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // port register
  logic port_clk;
  logic [BEAT_BITS-3:0] port_data;

  sre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ring_holds ? ring[read_pointer][BEAT_BITS-3:0] : beat_in[BEAT_BITS-3:0];
  end

  // TUSER and TLAST are cleared by reset, so they are never unknown at the port.
  logic [1:0] port_flags;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_flags <= 2'b00;
    end else if (port_load) begin
      port_flags <= ring_holds ? ring[read_pointer][BEAT_BITS-1:BEAT_BITS-2] : beat_in[BEAT_BITS-1:BEAT_BITS-2];
    end
  end

  assign m_axis_tuser = port_flags[1];
  assign m_axis_tlast = port_flags[0];
  assign m_axis_tdata = port_data;

  // level and pointers
  logic [3:0] level_next;

  assign level_next = level + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      level <= 4'd0;
      port_valid <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      level <= level_next;
      port_valid <= (level_next != 4'd0);
      if (ring_read) begin
        read_pointer <= next_slot(read_pointer);
      end
      if (ring_write) begin
        write_pointer <= next_slot(write_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_ready <= m_axis_tready;
  end

  assign out_empty = !port_valid;
  assign out_below_7 = (level < 4'd7);
  assign out_at_7 = (level == 4'd7);

  // The decision leaves room for every advance in flight.
  no_overflow : assert property (
    @(posedge clk) disable iff (core_rst)
    push && !pop |-> level != 4'd8
  );

  // The ring pointers meet exactly when the ring is empty or full.
  ring_pointers : assert property (
    @(posedge clk) disable iff (core_rst)
    (read_pointer == write_pointer) == ((level < 4'd2) || (level == 4'd8))
  );

  // The freeze rule holds level + advance in flight + registered tready to 3 at most, so at most two beats wait
  // in the ring and out_at_7 never rises. Checked as an induction step that reset also enters.
  level_bound : assert property (
    @(posedge clk)
    core_rst || ((port_valid == (level != 4'd0)) && (level + push_advance + out_ready <= 3))
    |=> (port_valid == (level != 4'd0)) && (level + push_advance + out_ready <= 3)
  );

endmodule
