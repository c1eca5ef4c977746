// Input side of the stream: a two-beat input register, the framer, the 8-beat input FIFO and s_axis_tready.
// Accepted beats wait in the input register with the configuration snapshot of their acceptance edge, so the
// port reaches only that register and the counts behind s_axis_tready. The framer takes beats from it and turns
// them into whole rows of 128 beats: it pads short rows with zero beats, drops the tail of long rows and ends a
// swath after ROWS rows or at an early TUSER, whose beat it holds until the padding is written. Each FIFO entry
// carries its beat with the first, last-of-swath and tag flags. The sequencer takes entries at its decision
// (take) and reads them into the input stage one edge later (pop), so the FIFO keeps two counts: entries not
// yet taken (avail) and entries not yet popped (level).
module sre_stream_in
  import sre_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  core_rst,

  // configuration and status
  input  logic                  cfg_enable,
  input  logic [15:0]           snap_rows,
  input  logic [7:0]            snap_thresh,
  input  logic [RWIN_BLUR_BITS-1:0] snap_blur,
  input  logic [3:0]            status_clear,
  output logic [3:0]            status_error,

  // stream
  input  logic [LANES*PIXEL_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tuser,

  // kernel access running at the next cycle
  input  logic                  kernel_busy_next,

  // sequencer side
  input  logic                  take,
  input  logic                  pop,
  output logic                  avail,
  output logic                  take_last,
  output logic [LANES*PIXEL_BITS-1:0] head_data,
  output logic                  head_zero,
  output logic                  head_first,
  output logic [2:0]            head_tag,
  output logic                  input_busy,

  // shadow configuration load
  output logic                  shadow_load,
  output logic [2:0]            shadow_load_tag,
  output logic [7:0]            shadow_load_thresh,
  output logic [RWIN_BLUR_BITS-1:0] shadow_load_blur
);

  localparam int DEPTH = 8;
  localparam int DATA_BITS = LANES * PIXEL_BITS;
  localparam int SNAP_BITS = 16 + 8 + RWIN_BLUR_BITS;
  localparam int STAGED_BITS = 2 + DATA_BITS + SNAP_BITS;

  // input register
  // A slot is written at every edge at which the ready flop is high, whether or not a beat comes, so its
  // clock gate sees only flops. The slot under the write pointer is always free then.
  logic [1:0] staged;
  logic [1:0] staged_next;
  logic staged_write;
  logic staged_read;
  logic port_accept;
  logic port_ready;
  logic [STAGED_BITS-1:0] staged_beat [2];

  // The synchronized reset acts one edge after the ready flop was loaded, so it also closes the port
  // at that edge.
  assign s_axis_tready = port_ready & !core_rst;

  assign port_accept = s_axis_tvalid & s_axis_tready;

  for (genvar k = 0; k < 2; k++) begin : staging
    logic slot_clk;

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_ready & (staged_write == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [STAGED_BITS-1:0] beat_q;

    always_ff @(posedge slot_clk) begin
      beat_q <= {s_axis_tuser, s_axis_tlast, s_axis_tdata, snap_rows, snap_thresh, snap_blur};
    end

    assign staged_beat[k] = beat_q;
  end

  // beat offered to the framer
  logic beat_valid;
  logic beat_user;
  logic beat_last;
  logic [DATA_BITS-1:0] beat_data;
  logic [15:0] beat_rows;

  assign beat_valid = (staged != 2'd0);
  assign {beat_user, beat_last, beat_data, beat_rows, shadow_load_thresh, shadow_load_blur} = staged_beat[staged_read];

  // framer state
  logic in_swath;
  logic [6:0] beat_count;
  logic [15:0] rows_left;
  logic pad;
  logic pad_ends_swath;
  logic hold;
  logic discard;
  logic [2:0] tag;
  logic [DATA_BITS-1:0] hold_data;
  logic hold_last;

  // FIFO state
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] take_pointer;
  logic [3:0] level;
  logic [3:0] untaken;
  logic fifo_full;

  assign fifo_full = level[3];

  // accepted beat
  logic accept;
  logic mid_row;
  logic start_now;
  logic hold_now;
  logic data_now;

  logic take_ready;

  assign accept = beat_valid & take_ready;
  assign mid_row = in_swath & (beat_count != 7'd0);
  assign start_now = accept & beat_user & !mid_row;
  assign hold_now = accept & beat_user & mid_row;
  assign data_now = accept & !beat_user & in_swath & !discard;

  // FIFO writes
  logic write_first;
  logic write_hold;
  logic write_pad;
  logic write_tlast;
  logic row_end;
  logic swath_end;
  logic short_row;
  logic long_row;
  logic [2:0] next_tag;
  logic fifo_write;

  assign write_hold = hold & !pad & !fifo_full;
  assign write_pad = pad & !fifo_full;
  assign write_first = start_now | write_hold;
  assign fifo_write = write_first | data_now | write_pad;
  assign write_tlast = hold ? hold_last : beat_last;

  assign row_end = (data_now | write_pad) & (beat_count == 7'd127);
  assign swath_end = row_end & ((write_pad & pad_ends_swath) | (rows_left == 16'd0));
  assign short_row = write_tlast & (write_first | (data_now & (beat_count != 7'd127)));
  assign long_row = data_now & (beat_count == 7'd127) & !beat_last;
  assign next_tag = (tag == 3'd4) ? 3'd0 : tag + 3'd1;

  // framer
  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_swath <= 1'b0;
      beat_count <= 7'd0;
      pad <= 1'b0;
      pad_ends_swath <= 1'b0;
      hold <= 1'b0;
      discard <= 1'b0;
      tag <= 3'd0;
    end else begin
      if (write_first) begin
        in_swath <= 1'b1;
        tag <= next_tag;
      end else if (swath_end) begin
        in_swath <= 1'b0;
      end

      if (write_first) begin
        beat_count <= 7'd1;
      end else if (fifo_write) begin
        beat_count <= beat_count + 7'd1;
      end

      if (short_row | hold_now) begin
        pad <= 1'b1;
      end else if (row_end & write_pad) begin
        pad <= 1'b0;
      end

      if (hold_now) begin
        pad_ends_swath <= 1'b1;
      end else if (row_end & write_pad) begin
        pad_ends_swath <= 1'b0;
      end

      if (hold_now) begin
        hold <= 1'b1;
      end else if (write_hold) begin
        hold <= 1'b0;
      end

      if (long_row) begin
        discard <= 1'b1;
      end else if (accept & (beat_user | beat_last)) begin
        discard <= 1'b0;
      end
    end
  end

  // The early TUSER beat belongs to the next swath, so its ROWS is the one staged with it.
  always_ff @(posedge clk) begin
    if (accept & beat_user) begin
      rows_left <= beat_rows - 16'd1;
    end else if (row_end & !swath_end) begin
      rows_left <= rows_left - 16'd1;
    end
  end

  assign shadow_load = accept & beat_user;
  assign shadow_load_tag = next_tag;

  // held beat
  logic hold_clk;

  sre_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_now),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= beat_data;
    hold_last <= beat_last;
  end

  // FIFO storage, one clock gate an entry
  logic [DATA_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_zero;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_last;
  logic [2:0] entry_tag [DEPTH];
  logic [DATA_BITS-1:0] write_data;

  assign write_data = hold ? hold_data : beat_data;

  for (genvar k = 0; k < DEPTH; k++) begin : entry
    logic entry_clk;

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write & (write_pointer == k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [DATA_BITS-1:0] data_q;
    logic zero_q;
    logic first_q;
    logic last_q;
    logic [2:0] tag_q;

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
      zero_q <= write_pad;
      first_q <= write_first;
      last_q <= swath_end;
      tag_q <= write_first ? next_tag : tag;
    end

    assign entry_data[k] = data_q;
    assign entry_zero[k] = zero_q;
    assign entry_first[k] = first_q;
    assign entry_last[k] = last_q;
    assign entry_tag[k] = tag_q;
  end

  // pointers and counts
  logic [3:0] level_next;

  assign level_next = level + {3'd0, fifo_write} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      take_pointer <= 3'd0;
      level <= 4'd0;
      untaken <= 4'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (take) begin
        take_pointer <= take_pointer + 3'd1;
      end
      level <= level_next;
      untaken <= untaken + {3'd0, fifo_write} - {3'd0, take};
    end
  end

  assign avail = (untaken != 4'd0);
  assign take_last = entry_last[take_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_zero = entry_zero[read_pointer];
  assign head_first = entry_first[read_pointer];
  assign head_tag = entry_tag[read_pointer];

  // Readiness looks one edge ahead. The framer takes a staged beat whenever the FIFO keeps a free entry
  // after this edge and it is not padding, holding or stopped by a kernel access. ENABLE only closes the
  // port, and while it is clear the register takes one beat at a time, so that no beat is accepted past the
  // end of the running swath, or past the discarded tail of its last row if that row is long.
  logic in_swath_next;
  logic pad_next;
  logic hold_next;
  logic discard_next;
  logic take_ready_next;

  assign in_swath_next = write_first | (in_swath & !swath_end);
  assign pad_next = short_row | hold_now | (pad & !(row_end & write_pad));
  assign hold_next = hold_now | (hold & !write_hold);
  assign discard_next = long_row | (discard & !(accept & (beat_user | beat_last)));
  assign take_ready_next = !core_rst
                           & (level_next != 4'd8)
                           & !pad_next
                           & !hold_next
                           & !kernel_busy_next;
  assign staged_next = staged + {1'b0, port_accept} - {1'b0, accept};

  always_ff @(posedge clk) begin
    take_ready <= take_ready_next;
    port_ready <= take_ready_next
                     & (in_swath_next | discard_next | cfg_enable)
                     & (cfg_enable ? (staged_next != 2'd2) : (staged_next == 2'd0));
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      staged <= 2'd0;
      staged_write <= 1'b0;
      staged_read <= 1'b0;
    end else begin
      staged <= staged_next;
      if (port_accept) begin
        staged_write <= !staged_write;
      end
      if (accept) begin
        staged_read <= !staged_read;
      end
    end
  end

  // A kernel access starts only with no beat in the register or entering the FIFO. A beat accepted at
  // the access's first edge waits in the register until the access ends, which keeps the port off
  // the kernel port's flops.
  assign input_busy = beat_valid | fifo_write;

  // sticky errors, a new error wins over its clear
  logic [3:0] error_set;

  assign error_set[0] = accept & !beat_user & !in_swath & !discard;
  assign error_set[1] = accept & beat_user & in_swath;
  assign error_set[2] = accept & beat_last & (beat_user | (in_swath & !discard & (beat_count != 7'd127)));
  assign error_set[3] = long_row;

  // The clear comes one core edge after the AXI4-Lite edge that took the write, so it must spare an
  // error raised at that edge, which no read accepted there could have shown.
  logic [3:0] error_raised;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_raised <= 4'd0;
      status_error <= 4'd0;
    end else begin
      error_raised <= error_set;
      status_error <= error_set | (status_error & ~(status_clear & ~error_raised));
    end
  end

endmodule
