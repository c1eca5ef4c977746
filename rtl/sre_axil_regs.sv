// AXI4-Lite slave holding the configuration, the snapshot, the status view and the kernel command.
// Both write ready flops rise together once address and data are both valid, so a write takes effect
// at the one edge where it is accepted, and the next write waits until its response has been taken.
// A KCMD write raises kreq and holds its response until the core answers on kdone. Read data is
// taken from the registers as they stood before the accepting edge.
module sre_axil_regs
  import sre_pkg::*;
(
  input  logic                      axil_clk,
  input  logic                      axil_rst,

  // write channels, the byte offset in address bits 1:0 is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  output logic [1:0]                s_axil_bresp,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,

  // read channels
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,

  // configuration to the core
  output logic                      cfg_enable,
  output logic [15:0]               snap_rows,
  output logic [7:0]                snap_thresh,
  output logic [RWIN_BLUR_BITS-1:0] snap_blur,
  output logic [3:0]                status_clear,

  // kernel command
  output logic                      kreq,
  output logic                      kreq_write,
  output logic [5:0]                kreq_set,
  output logic [2:0]                kreq_class,
  output logic [49:0]               kreq_data,
  input  logic                      kdone,
  input  logic                      kerr,
  input  logic [49:0]               kdata,

  // status from the core
  input  logic                      core_busy,
  input  logic                      core_in_reset,
  input  logic [3:0]                status_error
);

  // word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ROWS = 10'h002;
  localparam logic [9:0] ADDR_THRESH = 10'h003;
  localparam logic [9:0] ADDR_BLUR0 = 10'h004;
  localparam logic [9:0] ADDR_KSEL = 10'h010;
  localparam logic [9:0] ADDR_KDATA0 = 10'h011;
  localparam logic [9:0] ADDR_KDATA1 = 10'h012;
  localparam logic [9:0] ADDR_KCMD = 10'h013;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [COEF_BITS-1:0] BLUR_CENTRE_RESET = 10'h100;

  // registers
  logic [15:0] rows;
  logic [7:0] thresh;
  logic [8:0][COEF_BITS-1:0] blur;
  logic [5:0] ksel_set;
  logic [2:0] ksel_class;
  logic [29:0] kdata0;
  logic [19:0] kdata1;

  // write acceptance
  logic write_ready;
  logic write_response;
  logic write_fire;
  logic [9:0] write_word;
  logic [31:0] write_mask;

  // No write is taken while kdone is still high. After axil_rst cuts a command short, the core's late
  // kdone would otherwise be taken as the answer to the next KCMD.
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      write_ready <= 1'b0;
    end else if (write_ready) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_response && !kreq && !kdone;
    end
  end

  // The synchronized reset acts one edge after the ready and valid flops were loaded, so it also
  // closes every channel at that edge.
  assign s_axil_awready = write_ready && !axil_rst;
  assign s_axil_wready = write_ready && !axil_rst;
  assign write_fire = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[8*lane +: 8] = {8{s_axil_wstrb[lane]}};
    end
  end

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [31:0] mask);
    merge = (old_value & ~mask) | (new_value & mask);
  endfunction

  // command decode
  logic apply_write;
  logic kcmd_write;
  logic clear_write;

  assign apply_write = write_fire && write_word == ADDR_CTRL && s_axil_wstrb[0] && s_axil_wdata[1];
  assign kcmd_write = write_fire && write_word == ADDR_KCMD && s_axil_wstrb[0];
  assign clear_write = write_fire && write_word == ADDR_STATUS && s_axil_wstrb[1];

  // register values after the byte lanes of a write
  logic ctrl_written;
  logic [15:0] rows_written;
  logic [7:0] thresh_written;
  logic [5:0] ksel_set_written;
  logic [2:0] ksel_class_written;
  logic [29:0] kdata0_written;
  logic [19:0] kdata1_written;
  logic [8:0][COEF_BITS-1:0] blur_written;

  assign ctrl_written = s_axil_wstrb[0] ? s_axil_wdata[0] : cfg_enable;
  assign rows_written = 16'(merge({16'd0, rows}, s_axil_wdata, write_mask));
  assign thresh_written = 8'(merge({24'd0, thresh}, s_axil_wdata, write_mask));
  assign ksel_set_written = 6'(merge({26'd0, ksel_set}, s_axil_wdata, write_mask));
  assign ksel_class_written = 3'(merge({21'd0, ksel_class, 8'd0}, s_axil_wdata, write_mask) >> 8);
  assign kdata0_written = 30'(merge({2'd0, kdata0}, s_axil_wdata, write_mask));
  assign kdata1_written = 20'(merge({12'd0, kdata1}, s_axil_wdata, write_mask));

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      blur_written[i] = COEF_BITS'(merge({{(32-COEF_BITS){1'b0}}, blur[i]}, s_axil_wdata, write_mask));
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      cfg_enable <= 1'b0;
      rows <= 16'd1;
      thresh <= 8'd255;
      for (int i = 0; i < 9; i++) begin
        blur[i] <= (i == 4) ? BLUR_CENTRE_RESET : '0;
      end
      ksel_set <= '0;
      ksel_class <= '0;
    end else if (write_fire) begin
      if (write_word == ADDR_CTRL) begin
        cfg_enable <= ctrl_written;
      end
      if (write_word == ADDR_ROWS) begin
        rows <= rows_written;
      end
      if (write_word == ADDR_THRESH) begin
        thresh <= thresh_written;
      end
      for (int i = 0; i < 9; i++) begin
        if (write_word == ADDR_BLUR0 + 10'(i)) begin
          blur[i] <= blur_written[i];
        end
      end
      if (write_word == ADDR_KSEL) begin
        ksel_set <= ksel_set_written;
        ksel_class <= ksel_class_written;
      end
    end
  end

  // kernel data, written by software or by the answer to a read command
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      kdata0 <= '0;
      kdata1 <= '0;
    end else if (kreq && kdone && !kreq_write && !kerr) begin
      kdata0 <= kdata[29:0];
      kdata1 <= kdata[49:30];
    end else if (write_fire && write_word == ADDR_KDATA0) begin
      kdata0 <= kdata0_written;
    end else if (write_fire && write_word == ADDR_KDATA1) begin
      kdata1 <= kdata1_written;
    end
  end

  // configuration snapshot
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      snap_rows <= 16'd1;
      snap_thresh <= 8'd255;
      for (int i = 0; i < 9; i++) begin
        snap_blur[COEF_BITS*i +: COEF_BITS] <= (i == 4) ? BLUR_CENTRE_RESET : '0;
      end
    end else if (apply_write) begin
      snap_rows <= rows;
      snap_thresh <= thresh;
      snap_blur <= blur;
    end
  end

  // error clear pulse
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      status_clear <= '0;
    end else if (clear_write) begin
      status_clear <= s_axil_wdata[11:8];
    end else begin
      status_clear <= '0;
    end
  end

  // kernel request, held until the core answers
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      kreq <= 1'b0;
    end else if (kcmd_write) begin
      kreq <= 1'b1;
    end else if (kdone) begin
      kreq <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (kcmd_write) begin
      kreq_write <= s_axil_wdata[0];
    end
  end

  // The core takes these when the command starts.
  assign kreq_set = ksel_set;
  assign kreq_class = ksel_class;
  assign kreq_data = {kdata1, kdata0};

  // write response
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      write_response <= 1'b0;
    end else if (kreq && kdone) begin
      write_response <= 1'b1;
    end else if (write_fire && !kcmd_write) begin
      write_response <= 1'b1;
    end else if (s_axil_bready) begin
      write_response <= 1'b0;
    end
  end

  assign s_axil_bvalid = write_response && !axil_rst;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (kreq && kdone) begin
      s_axil_bresp <= kerr ? RESP_SLVERR : RESP_OKAY;
    end else if (write_fire) begin
      s_axil_bresp <= RESP_OKAY;
    end
  end

  // read acceptance, one read at a time
  logic read_ready;
  logic read_response;
  logic read_fire;
  logic [9:0] read_word;
  logic [31:0] read_value;

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      read_ready <= 1'b0;
    end else if (read_ready) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid && !read_response;
    end
  end

  assign s_axil_arready = read_ready && !axil_rst;
  assign read_fire = s_axil_arready && s_axil_arvalid;
  assign read_word = s_axil_araddr[11:2];

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (read_word)
      ADDR_CTRL: begin
        read_value[0] = cfg_enable;
      end
      ADDR_STATUS: begin
        read_value[0] = core_busy;
        read_value[1] = core_in_reset;
        read_value[11:8] = status_error;
      end
      ADDR_ROWS: begin
        read_value[15:0] = rows;
      end
      ADDR_THRESH: begin
        read_value[7:0] = thresh;
      end
      ADDR_KSEL: begin
        read_value[5:0] = ksel_set;
        read_value[10:8] = ksel_class;
      end
      ADDR_KDATA0: begin
        read_value[29:0] = kdata0;
      end
      ADDR_KDATA1: begin
        read_value[19:0] = kdata1;
      end
      default: begin
        for (int i = 0; i < 9; i++) begin
          if (read_word == ADDR_BLUR0 + 10'(i)) begin
            read_value[COEF_BITS-1:0] = blur[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      read_response <= 1'b0;
    end else if (read_fire) begin
      read_response <= 1'b1;
    end else if (s_axil_rready) begin
      read_response <= 1'b0;
    end
  end

  assign s_axil_rvalid = read_response && !axil_rst;

  always_ff @(posedge axil_clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = RESP_OKAY;

endmodule
