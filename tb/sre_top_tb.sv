// Self-checking testbench of sre_top, driven from the case files in tests/cases
module sre_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // array sizes and limits
  localparam int MAX_INPUT_BEATS = 16384;
  localparam int MAX_OUTPUT_BEATS = 16384;
  localparam int MAX_SWATHS = 256;
  localparam int PROFILES = 512;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_READS = 256;
  localparam int MAX_PRINTED_ERRORS = 40;
  localparam longint WATCHDOG_CYCLES = 600000;
  localparam int STALL_LIMIT = 20000;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ROWS = 12'h008;
  localparam logic [11:0] ADDR_THRESH = 12'h00C;
  localparam logic [11:0] ADDR_BLUR0 = 12'h010;
  localparam logic [11:0] ADDR_BLUR4 = 12'h020;
  localparam logic [11:0] ADDR_KSEL = 12'h040;
  localparam logic [11:0] ADDR_KDATA0 = 12'h044;
  localparam logic [11:0] ADDR_KDATA1 = 12'h048;
  localparam logic [11:0] ADDR_KCMD = 12'h04C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_APPLY = 32'h2;

  // sink behaviours
  localparam int SINK_READY = 0;
  localparam int SINK_HOLD = 1;
  localparam int SINK_RANDOM = 2;

  // ports
  logic clk;
  logic rst_n;
  logic axil_rst_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic [191:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic axil_phase;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .axil_phase(axil_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string case_override;
  int unsigned seed;
  real period_ns;
  real high_time;
  real low_time;
  real quarter_time;

  // case data
  logic [31:0] case_counts [5];
  logic [131:0] input_beats [MAX_INPUT_BEATS];
  logic [195:0] output_beats [MAX_OUTPUT_BEATS];
  logic [115:0] swath_config [MAX_SWATHS];
  logic [51:0] kernel [PROFILES];
  string case_name;
  int input_count;
  int output_count;
  int swath_count;
  logic [3:0] expected_errors;
  int input_swath_start [MAX_SWATHS + 1];
  int output_swath_start [MAX_SWATHS + 1];

  // bookkeeping
  longint cycle;
  longint axil_edges;
  int error_count;
  bit monitors_on;

  // signals seen just before each rising edge
  logic axil_phase_seen;
  logic s_axis_tready_seen;
  logic m_axis_tvalid_seen;
  logic m_axis_tlast_seen;
  logic m_axis_tuser_seen;
  logic [191:0] m_axis_tdata_seen;
  logic s_axil_awready_seen;
  logic s_axil_wready_seen;
  logic s_axil_bvalid_seen;
  logic [1:0] s_axil_bresp_seen;
  logic s_axil_arready_seen;
  logic s_axil_rvalid_seen;
  logic [31:0] s_axil_rdata_seen;
  logic [1:0] s_axil_rresp_seen;

  // reset windows set by the reset tasks
  bit core_reset_window;
  bit axil_reset_expected;

  // random streams, one per process
  int unsigned main_random;
  int unsigned source_random;
  int unsigned sink_random;

  function automatic int unsigned draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(draw(main_random) % (high - low + 1));
  endfunction

  // errors
  task automatic fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS)
      $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    else if (error_count == MAX_PRINTED_ERRORS + 1)
      $display("ERROR: further errors not printed");
  endtask

  task automatic give_up(string message);
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    $display("%0d errors", error_count + 1);
    $display("BENCH FAIL");
    $finish;
  endtask

  // clock
  initial begin
    int period_ps;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    quarter_time = (period_ps / 4) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    axil_phase_seen = axil_phase;
    s_axis_tready_seen = s_axis_tready;
    m_axis_tvalid_seen = m_axis_tvalid;
    m_axis_tlast_seen = m_axis_tlast;
    m_axis_tuser_seen = m_axis_tuser;
    m_axis_tdata_seen = m_axis_tdata;
    s_axil_awready_seen = s_axil_awready;
    s_axil_wready_seen = s_axil_wready;
    s_axil_bvalid_seen = s_axil_bvalid;
    s_axil_bresp_seen = s_axil_bresp;
    s_axil_arready_seen = s_axil_arready;
    s_axil_rvalid_seen = s_axil_rvalid;
    s_axil_rdata_seen = s_axil_rdata;
    s_axil_rresp_seen = s_axil_rresp;
  end

  // counters and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (axil_phase_seen)
      axil_edges <= axil_edges + 1;
    if (cycle > WATCHDOG_CYCLES)
      give_up("watchdog expired");
  end

  // wait until just after the next rising edge of axil_clk
  task automatic axil_edge();
    int count;
    count = 0;
    do begin
      @(posedge clk);
      count++;
      if (count > 8)
        give_up("axil_phase does not toggle");
    end while (!axil_phase_seen);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Stream source
  int source_index;
  int source_limit;
  int source_bubble_percent;
  int source_gap_per_mille;
  int source_gap;
  bit stall_check;
  int accepted_beats;
  int accepted_first_beats;
  longint first_accept_cycle;
  longint last_accept_cycle;
  int input_stall_cycles;
  longint first_stall_cycle;
  int source_starved_cycles;

  always @(posedge clk) begin
    bit taken;
    bit offer;
    int index;
    taken = s_axis_tvalid && s_axis_tready_seen;
    index = source_index;

    if (taken) begin
      if (accepted_beats == 0)
        first_accept_cycle <= cycle;
      last_accept_cycle <= cycle;
      accepted_beats <= accepted_beats + 1;
      if (s_axis_tuser)
        accepted_first_beats <= accepted_first_beats + 1;
      index = index + 1;
    end

    if (stall_check && s_axis_tvalid && !s_axis_tready_seen && accepted_beats > 0) begin
      if (input_stall_cycles == 0)
        first_stall_cycle <= cycle;
      input_stall_cycles <= input_stall_cycles + 1;
    end

    if (!s_axis_tvalid || taken) begin
      offer = index < source_limit;
      if (offer && source_gap > 0) begin
        source_gap <= source_gap - 1;
        offer = 0;
      end else if (offer && source_bubble_percent > 0) begin
        if (draw(source_random) % 100 < source_bubble_percent)
          offer = 0;
        if (draw(source_random) % 1000 < source_gap_per_mille)
          source_gap <= 10 + int'(draw(source_random) % 90);
      end
      if (stall_check && !offer && index < source_limit)
        source_starved_cycles <= source_starved_cycles + 1;
      if (offer) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= input_beats[index][129];
        s_axis_tlast <= input_beats[index][128];
        s_axis_tdata <= input_beats[index][127:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
    source_index <= index;
  end

  // Stream sink
  int sink_mode;
  int sink_state;
  int sink_count;
  bit sink_compare;
  int expect_index;
  int expect_end;
  int received_beats;
  longint first_output_cycle;
  longint last_output_cycle;
  longint last_progress_cycle;
  bit output_pending;
  logic [193:0] pending_beat;
  int sink_wait_percent;

  always @(posedge clk) begin
    bit taken;
    logic [195:0] expected;
    logic [195:0] got;
    string lanes;
    taken = m_axis_tvalid_seen && m_axis_tready;
    got = {2'b00, m_axis_tuser_seen, m_axis_tlast_seen, m_axis_tdata_seen};

    if (monitors_on) begin
      if (output_pending && !core_reset_window) begin
        if (!m_axis_tvalid_seen)
          fail("m_axis_tvalid fell before its beat was taken");
        else if (got[193:0] != pending_beat)
          fail("m_axis beat changed while it waited for tready");
      end
    end
    output_pending <= monitors_on && m_axis_tvalid_seen && !m_axis_tready;
    pending_beat <= got[193:0];

    if (taken && monitors_on) begin
      if (received_beats == 0)
        first_output_cycle <= cycle;
      last_output_cycle <= cycle;
      last_progress_cycle <= cycle;
      received_beats <= received_beats + 1;
      if (sink_compare) begin
        if (expect_index >= expect_end) begin
          fail($sformatf("unexpected output beat after the last expected one (tuser %0b tlast %0b)",
                         m_axis_tuser_seen, m_axis_tlast_seen));
        end else begin
          expected = output_beats[expect_index];
          if (got != expected) begin
            lanes = "";
            for (int lane = 0; lane < 16; lane++)
              if (got[12 * lane +: 12] != expected[12 * lane +: 12])
                lanes = {lanes, $sformatf(" lane%0d exp %03h got %03h", lane,
                                          expected[12 * lane +: 12], got[12 * lane +: 12])};
            fail($sformatf("%s output beat %0d mismatch: tuser/tlast exp %0b%0b got %0b%0b;%s",
                           case_name, expect_index, expected[193], expected[192], got[193], got[192], lanes));
          end
          expect_index <= expect_index + 1;
        end
      end
    end

    case (sink_mode)
      SINK_READY: m_axis_tready <= 1'b1;
      SINK_HOLD: m_axis_tready <= 1'b0;
      default: begin
        if (sink_count > 0) begin
          sink_count <= sink_count - 1;
        end else if (sink_state == 3) begin
          // receiver that waits for TVALID before TREADY
          if (m_axis_tvalid_seen) begin
            sink_state <= 0;
            sink_count <= int'(draw(sink_random) % 4);
          end
        end else if (sink_state == 0 && m_axis_tready == 1'b0) begin
          m_axis_tready <= 1'b1;
          sink_state <= 1;
          sink_count <= int'(draw(sink_random) % 24);
        end else begin
          int choice;
          choice = int'(draw(sink_random) % 100);
          if (choice < 40) begin
            m_axis_tready <= 1'b1;
            sink_state <= 1;
            sink_count <= int'(draw(sink_random) % 32);
          end else if (choice < 60) begin
            m_axis_tready <= 1'b0;
            sink_state <= 0;
            sink_count <= 0;
          end else if (choice < 72) begin
            m_axis_tready <= 1'b0;
            sink_state <= 0;
            sink_count <= 1 + int'(draw(sink_random) % 8);
          end else if (choice < 72 + sink_wait_percent) begin
            m_axis_tready <= 1'b0;
            sink_state <= 3;
            sink_count <= 0;
          end else begin
            m_axis_tready <= 1'b0;
            sink_state <= 0;
            sink_count <= 20 + int'(draw(sink_random) % 250);
          end
        end
      end
    endcase
  end

  // The port register holds the last beat while tvalid is low. A core reset may load it without raising
  // tvalid, so the beat is taken afresh inside the reset window.
  logic [193:0] held_beat;

  always @(posedge clk) begin
    logic [193:0] beat_now;
    beat_now = {m_axis_tuser_seen, m_axis_tlast_seen, m_axis_tdata_seen};
    if (monitors_on && !core_reset_window && !m_axis_tvalid_seen && beat_now !== held_beat)
      fail($sformatf("m_axis changed while tvalid was low: tuser/tlast %0b%0b data %048h, held %0b%0b %048h",
                     beat_now[193], beat_now[192], beat_now[191:0],
                     held_beat[193], held_beat[192], held_beat[191:0]));
    held_beat <= beat_now;
  end

  // handshake trace with +trace
  bit trace;

  always @(posedge clk) begin
    if (trace && axil_phase_seen) begin
      if (s_axil_awvalid && s_axil_awready_seen)
        $display("trace %0t: AW %03h", $time, s_axil_awaddr);
      if (s_axil_wvalid && s_axil_wready_seen)
        $display("trace %0t: W %08h strobe %1h", $time, s_axil_wdata, s_axil_wstrb);
      if (s_axil_bvalid_seen && s_axil_bready)
        $display("trace %0t: B %0d", $time, s_axil_bresp_seen);
      if (s_axil_arvalid && s_axil_arready_seen)
        $display("trace %0t: AR %03h", $time, s_axil_araddr);
      if (s_axil_rvalid_seen && s_axil_rready)
        $display("trace %0t: R %08h", $time, s_axil_rdata_seen);
      if (!axil_rst_n)
        $display("trace %0t: axil_rst_n low", $time);
    end
  end

  // AXI4-Lite slave checks at every axil_clk edge
  int monitor_writes_taken;
  int monitor_aw_taken;
  int monitor_w_taken;
  int monitor_responses;
  int monitor_reads_taken;
  int monitor_read_data;
  bit monitor_b_pending;
  bit monitor_r_pending;
  logic [1:0] monitor_bresp;
  logic [33:0] monitor_r_beat;

  always @(posedge clk) begin
    if (!axil_rst_n || axil_reset_expected || !monitors_on) begin
      monitor_writes_taken <= 0;
      monitor_aw_taken <= 0;
      monitor_w_taken <= 0;
      monitor_responses <= 0;
      monitor_reads_taken <= 0;
      monitor_read_data <= 0;
      monitor_b_pending <= 0;
      monitor_r_pending <= 0;
    end else if (axil_phase_seen) begin
      int aw_count;
      int w_count;
      int writes;
      int responses;
      int reads;
      int read_data;
      aw_count = monitor_aw_taken + ((s_axil_awvalid && s_axil_awready_seen) ? 1 : 0);
      w_count = monitor_w_taken + ((s_axil_wvalid && s_axil_wready_seen) ? 1 : 0);
      writes = (aw_count < w_count) ? aw_count : w_count;
      responses = monitor_responses + ((s_axil_bvalid_seen && s_axil_bready) ? 1 : 0);
      reads = monitor_reads_taken + ((s_axil_arvalid && s_axil_arready_seen) ? 1 : 0);
      read_data = monitor_read_data + ((s_axil_rvalid_seen && s_axil_rready) ? 1 : 0);
      if (s_axil_bvalid_seen && monitor_responses >= monitor_writes_taken)
        fail("BVALID without an accepted write");
      if (s_axil_rvalid_seen && monitor_read_data >= monitor_reads_taken)
        fail("RVALID without an accepted read");
      if (writes - responses > 1)
        fail("a write was taken before the previous write's response");
      if (reads - read_data > 1)
        fail("a read was taken while a read response was waiting");
      if (monitor_b_pending && (!s_axil_bvalid_seen || s_axil_bresp_seen != monitor_bresp))
        fail("write response changed before it was taken");
      if (monitor_r_pending && (!s_axil_rvalid_seen || {s_axil_rresp_seen, s_axil_rdata_seen} != monitor_r_beat))
        fail("read response changed before it was taken");
      if (s_axil_rvalid_seen && s_axil_rresp_seen != OKAY)
        fail("RRESP other than OKAY");
      if (s_axil_bvalid_seen && s_axil_bresp_seen != OKAY && s_axil_bresp_seen != SLVERR)
        fail("BRESP neither OKAY nor SLVERR");
      monitor_aw_taken <= aw_count;
      monitor_w_taken <= w_count;
      monitor_writes_taken <= writes;
      monitor_responses <= responses;
      monitor_reads_taken <= reads;
      monitor_read_data <= read_data;
      monitor_b_pending <= s_axil_bvalid_seen && !s_axil_bready;
      monitor_bresp <= s_axil_bresp_seen;
      monitor_r_pending <= s_axil_rvalid_seen && !s_axil_rready;
      monitor_r_beat <= {s_axil_rresp_seen, s_axil_rdata_seen};
    end
  end

  // Ports closed in reset. A domain's synchronized reset acts from the third
  // rising edge of its clock after the reset falls, and the domain is released
  // at the second edge after the reset rises. Each port is reported once a reset.
  int core_fall_edges;
  int core_rise_edges;
  bit [1:0] core_port_reported;
  int axil_fall_edges;
  int axil_rise_edges;
  bit [4:0] axil_port_reported;

  function automatic string reset_edge(string clock, string reset, int fall_edges, int rise_edges);
    if (rise_edges == 0)
      return $sformatf("rising edge %0d of %s after %s fell", fall_edges, clock, reset);
    return $sformatf("rising edge %0d of %s after %s rose (%0d low)", rise_edges, clock, reset, fall_edges);
  endfunction

  task automatic closed_port(string port, logic level, inout bit reported, input string where);
    if (level && !reported) begin
      fail($sformatf("%s high at %s", port, where));
      reported = 1;
    end
  endtask

  always @(posedge clk) begin
    string where;
    if (!rst_n) begin
      if (core_fall_edges == 0 || core_rise_edges > 0) begin
        core_fall_edges = 0;
        core_rise_edges = 0;
        core_port_reported = 0;
      end
      core_fall_edges++;
    end else if (core_fall_edges > 0) begin
      core_rise_edges++;
    end
    if (core_fall_edges >= 3) begin
      where = reset_edge("clk", "rst_n", core_fall_edges, core_rise_edges);
      closed_port("s_axis_tready", s_axis_tready_seen, core_port_reported[0], where);
      closed_port("m_axis_tvalid", m_axis_tvalid_seen, core_port_reported[1], where);
    end
    if (core_rise_edges == 2) begin
      core_fall_edges = 0;
      core_rise_edges = 0;
    end

    if (axil_phase_seen) begin
      if (!axil_rst_n) begin
        if (axil_fall_edges == 0 || axil_rise_edges > 0) begin
          axil_fall_edges = 0;
          axil_rise_edges = 0;
          axil_port_reported = 0;
        end
        axil_fall_edges++;
      end else if (axil_fall_edges > 0) begin
        axil_rise_edges++;
      end
      if (axil_fall_edges >= 3) begin
        where = reset_edge("axil_clk", "axil_rst_n", axil_fall_edges, axil_rise_edges);
        closed_port("AWREADY", s_axil_awready_seen, axil_port_reported[0], where);
        closed_port("WREADY", s_axil_wready_seen, axil_port_reported[1], where);
        closed_port("ARREADY", s_axil_arready_seen, axil_port_reported[2], where);
        closed_port("BVALID", s_axil_bvalid_seen, axil_port_reported[3], where);
        closed_port("RVALID", s_axil_rvalid_seen, axil_port_reported[4], where);
      end
      if (axil_rise_edges == 2) begin
        axil_fall_edges = 0;
        axil_rise_edges = 0;
      end
    end
  end

  // core cycle of the latest handshake on each AXI4-Lite request channel
  longint aw_taken_cycle;
  longint w_taken_cycle;
  longint ar_taken_cycle;

  always @(posedge clk) begin
    if (axil_phase_seen) begin
      if (s_axil_awvalid && s_axil_awready_seen)
        aw_taken_cycle <= cycle;
      if (s_axil_wvalid && s_axil_wready_seen)
        w_taken_cycle <= cycle;
      if (s_axil_arvalid && s_axil_arready_seen)
        ar_taken_cycle <= cycle;
    end
  end

  // AXI4-Lite master: lists of writes and reads carried out together
  logic [11:0] write_address [MAX_WRITES];
  logic [31:0] write_value [MAX_WRITES];
  logic [3:0] write_strobe [MAX_WRITES];
  int write_delay [MAX_WRITES];
  logic [1:0] write_response [MAX_WRITES];
  longint write_accept_edge [MAX_WRITES];
  longint write_response_edge [MAX_WRITES];
  longint write_response_cycle [MAX_WRITES];
  int write_count;
  logic [11:0] read_address [MAX_READS];
  int read_delay [MAX_READS];
  logic [31:0] read_value [MAX_READS];
  logic [1:0] read_response [MAX_READS];
  longint read_accept_edge [MAX_READS];
  int read_count;
  bit axil_random_timing;
  bit axil_abort;
  bit axil_ignore_abort;
  bit axil_aborted;

  task automatic queue_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF, int delay = 0);
    if (write_count >= MAX_WRITES)
      give_up("write list full");
    write_address[write_count] = address;
    write_value[write_count] = value;
    write_strobe[write_count] = strobe;
    write_delay[write_count] = delay;
    write_count++;
  endtask

  task automatic queue_read(logic [11:0] address, int delay = 0);
    if (read_count >= MAX_READS)
      give_up("read list full");
    read_address[read_count] = address;
    read_delay[read_count] = delay;
    read_count++;
  endtask

  // Runs the queued transfers. Valids change just after an axil_clk edge and
  // handshakes are judged at the next one. With aligned set, the caller is
  // already just after an axil_clk edge and the first transfer starts at once.
  task automatic run_axil(bit aligned = 0);
    int aw_issued;
    int w_issued;
    int aw_taken;
    int w_taken;
    int writes_taken;
    int b_taken;
    int ar_issued;
    int ar_taken;
    int r_taken;
    int aw_hold;
    int w_hold;
    int edges;
    longint start_edge;
    longint now_edge;
    aw_issued = 0;
    w_issued = 0;
    aw_taken = 0;
    w_taken = 0;
    writes_taken = 0;
    b_taken = 0;
    ar_issued = 0;
    ar_taken = 0;
    r_taken = 0;
    aw_hold = 0;
    w_hold = 0;
    edges = 0;
    axil_aborted = 0;
    if (!aligned)
      axil_edge();
    start_edge = axil_edges;
    forever begin
      // handshakes at this edge
      now_edge = axil_edges;
      if (edges > 0) begin
        if (axil_abort && !axil_ignore_abort) begin
          #(quarter_time);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_arvalid = 1'b0;
          s_axil_bready = 1'b0;
          s_axil_rready = 1'b0;
          axil_aborted = 1;
          break;
        end
        if (s_axil_awvalid && s_axil_awready_seen)
          aw_taken++;
        if (s_axil_wvalid && s_axil_wready_seen)
          w_taken++;
        while (writes_taken < aw_taken && writes_taken < w_taken) begin
          write_accept_edge[writes_taken] = now_edge;
          writes_taken++;
        end
        if (s_axil_bready && s_axil_bvalid_seen && b_taken < write_count) begin
          write_response[b_taken] = s_axil_bresp_seen;
          write_response_edge[b_taken] = now_edge;
          write_response_cycle[b_taken] = cycle;
          b_taken++;
        end
        if (s_axil_arvalid && s_axil_arready_seen) begin
          read_accept_edge[ar_taken] = now_edge;
          ar_taken++;
        end
        if (s_axil_rready && s_axil_rvalid_seen && r_taken < read_count) begin
          read_value[r_taken] = s_axil_rdata_seen;
          read_response[r_taken] = s_axil_rresp_seen;
          r_taken++;
        end
      end
      if (b_taken == write_count && r_taken == read_count)
        break;

      // Inputs change a quarter period after the edge, because Verilator
      // gives a task's non-blocking write to the flops of the same edge.
      #(quarter_time);
      if (aw_issued == aw_taken) begin
        if (aw_issued < write_count && aw_issued <= b_taken + 1 && now_edge - start_edge >= write_delay[aw_issued]) begin
          if (axil_random_timing && aw_hold == 0 && draw(main_random) % 3 == 0)
            aw_hold = 1 + int'(draw(main_random) % 3);
          if (aw_hold > 0) begin
            aw_hold--;
            s_axil_awvalid = 1'b0;
          end else begin
            s_axil_awvalid = 1'b1;
            s_axil_awaddr = write_address[aw_issued];
            aw_issued++;
          end
        end else begin
          s_axil_awvalid = 1'b0;
        end
      end
      if (w_issued == w_taken) begin
        if (w_issued < write_count && w_issued <= b_taken + 1 && now_edge - start_edge >= write_delay[w_issued]) begin
          if (axil_random_timing && w_hold == 0 && draw(main_random) % 3 == 0)
            w_hold = 1 + int'(draw(main_random) % 3);
          if (w_hold > 0) begin
            w_hold--;
            s_axil_wvalid = 1'b0;
          end else begin
            s_axil_wvalid = 1'b1;
            s_axil_wdata = write_value[w_issued];
            s_axil_wstrb = write_strobe[w_issued];
            w_issued++;
          end
        end else begin
          s_axil_wvalid = 1'b0;
        end
      end
      if (ar_issued == ar_taken) begin
        if (ar_issued < read_count && ar_issued <= r_taken && now_edge - start_edge >= read_delay[ar_issued]) begin
          s_axil_arvalid = 1'b1;
          s_axil_araddr = read_address[ar_issued];
          ar_issued++;
        end else begin
          s_axil_arvalid = 1'b0;
        end
      end
      s_axil_bready = axil_random_timing ? (draw(main_random) % 4 != 0) : 1'b1;
      s_axil_rready = axil_random_timing ? (draw(main_random) % 4 != 0) : 1'b1;

      axil_edge();
      edges++;
      if (edges > 2000 + 16 * (write_count + read_count))
        give_up($sformatf("AXI4-Lite transfers stuck: %0d of %0d writes answered, %0d of %0d reads",
                          b_taken, write_count, r_taken, read_count));
    end
    if (!axil_aborted) begin
      #(quarter_time);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
    end
  endtask

  task automatic clear_axil_lists();
    write_count = 0;
    read_count = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF,
                                logic [1:0] response = OKAY);
    clear_axil_lists();
    queue_write(address, value, strobe);
    run_axil();
    if (write_response[0] != response)
      fail($sformatf("write of %03h: response %0d, expected %0d", address, write_response[0], response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    clear_axil_lists();
    queue_read(address);
    run_axil();
    if (read_response[0] != OKAY)
      fail($sformatf("read of %03h: response %0d", address, read_response[0]));
    value = read_value[0];
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("register %03h %s reads %08h, expected %08h", address, what, value, expected));
  endtask

  // case files
  task automatic load_case(string name);
    string folder;
    int swaths;
    int first_beats;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 5; i++)
      case_counts[i] = '1;
    $readmemh({folder, "counts.hex"}, case_counts);
    for (int i = 0; i < 5; i++)
      if (case_counts[i] == '1)
        give_up({"missing or short ", folder, "counts.hex"});
    input_count = case_counts[0];
    output_count = case_counts[1];
    swath_count = case_counts[2];
    expected_errors = case_counts[3][3:0];
    if (input_count > MAX_INPUT_BEATS - 1 || output_count > MAX_OUTPUT_BEATS - 1 || swath_count > MAX_SWATHS ||
        input_count == 0 || output_count == 0 || swath_count == 0)
      give_up($sformatf("%s: counts %0d %0d %0d out of the bench's range", name, input_count, output_count, swath_count));
    if (case_counts[4] != sre_pkg::PROFILE_TAPS)
      give_up($sformatf("%s: made for PROFILE_TAPS %0d, design has %0d", name, case_counts[4], sre_pkg::PROFILE_TAPS));

    // a top digit of F marks lines the files did not fill
    input_beats[input_count - 1] = {4'hF, 128'd0};
    input_beats[input_count] = {4'hF, 128'd0};
    output_beats[output_count - 1] = {4'hF, 192'd0};
    output_beats[output_count] = {4'hF, 192'd0};
    swath_config[swath_count - 1] = {4'hF, 112'd0};
    kernel[PROFILES - 1] = {4'hF, 48'd0};
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "output.hex"}, output_beats);
    $readmemh({folder, "config.hex"}, swath_config);
    $readmemh({folder, "kernel.hex"}, kernel);
    if (input_beats[input_count - 1][131:128] == 4'hF || input_beats[input_count][131:128] != 4'hF)
      give_up({folder, "input.hex does not hold the counted beats"});
    if (output_beats[output_count - 1][195:192] == 4'hF || output_beats[output_count][195:192] != 4'hF)
      give_up({folder, "output.hex does not hold the counted beats"});
    if (swath_config[swath_count - 1][115:112] == 4'hF)
      give_up({folder, "config.hex is short"});
    if (kernel[PROFILES - 1][51:48] == 4'hF)
      give_up({folder, "kernel.hex is short"});

    // swath boundaries on both streams
    swaths = 0;
    for (int i = 0; i < input_count; i++)
      if (input_beats[i][129]) begin
        if (swaths < MAX_SWATHS)
          input_swath_start[swaths] = i;
        swaths++;
      end
    if (swaths != swath_count)
      give_up($sformatf("%s: %0d TUSER beats in input.hex, counts.hex says %0d", name, swaths, swath_count));
    input_swath_start[swath_count] = input_count;
    first_beats = 0;
    for (int i = 0; i < output_count; i++)
      if (output_beats[i][193]) begin
        if (first_beats < MAX_SWATHS)
          output_swath_start[first_beats] = i;
        first_beats++;
      end
    if (first_beats != swath_count)
      give_up($sformatf("%s: %0d TUSER beats in output.hex for %0d swaths", name, first_beats, swath_count));
    output_swath_start[swath_count] = output_count;
    $display("case %s: %0d input beats, %0d output beats, %0d swaths, errors %1h",
             name, input_count, output_count, swath_count, expected_errors);
  endtask

  // source and sink control, changed between edges
  task automatic source_set(int index, int limit);
    @(negedge clk);
    if (s_axis_tvalid && index != source_index)
      give_up("source moved while a beat was offered");
    source_index = index;
    source_limit = limit;
  endtask

  task automatic source_limit_to(int limit);
    @(negedge clk);
    source_limit = limit;
  endtask

  task automatic source_stop();
    @(negedge clk);
    source_limit = s_axis_tvalid ? source_index + 1 : source_index;
  endtask

  task automatic wait_source_idle(int limit_cycles);
    int count;
    count = 0;
    while (s_axis_tvalid || source_index < source_limit) begin
      @(posedge clk);
      count++;
      if (count > limit_cycles)
        give_up($sformatf("input beat %0d not accepted within %0d cycles", source_index, limit_cycles));
    end
  endtask

  task automatic sink_set(int mode);
    @(negedge clk);
    sink_mode = mode;
    sink_state = 0;
    sink_count = 0;
  endtask

  task automatic expect_outputs(int first, int last);
    @(negedge clk);
    sink_compare = 1;
    expect_index = first;
    expect_end = last;
  endtask

  task automatic wait_outputs(int stall_limit = STALL_LIMIT);
    @(negedge clk);
    last_progress_cycle = cycle;
    while (expect_index < expect_end) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > stall_limit)
        give_up($sformatf("%s: output stalled at beat %0d of %0d (%0d input beats taken, tvalid %0b tready %0b)",
                          case_name, expect_index, expect_end, accepted_beats, m_axis_tvalid_seen, m_axis_tready));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  task automatic wait_idle(int limit_cycles = 4000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > limit_cycles)
        give_up($sformatf("STATUS.BUSY still set %0d cycles on (STATUS %08h)", limit_cycles, status));
    end while (status[0]);
  endtask

  task automatic expect_errors(logic [3:0] errors, string what);
    logic [31:0] status;
    read_status(status);
    if (status[11:8] != errors)
      fail($sformatf("%s: STATUS error bits %1h, expected %1h (STATUS %08h)", what, status[11:8], errors, status));
  endtask

  // kernel and configuration writes
  function automatic logic [31:0] kernel_select(int profile);
    return {21'd0, 3'(profile % 8), 2'b00, 6'(profile / 8)};
  endfunction

  task automatic load_kernel();
    logic [29:0] data0;
    logic [19:0] data1;
    bit first;
    longint start;
    start = cycle;
    clear_axil_lists();
    first = 1;
    for (int profile = 0; profile < PROFILES; profile++) begin
      queue_write(ADDR_KSEL, kernel_select(profile));
      if (first || kernel[profile][29:0] != data0)
        queue_write(ADDR_KDATA0, {2'b00, kernel[profile][29:0]});
      if (first || kernel[profile][49:30] != data1)
        queue_write(ADDR_KDATA1, {12'd0, kernel[profile][49:30]});
      queue_write(ADDR_KCMD, 32'h1);
      data0 = kernel[profile][29:0];
      data1 = kernel[profile][49:30];
      first = 0;
    end
    run_axil();
    for (int i = 0; i < write_count; i++)
      if (write_response[i] != OKAY)
        fail($sformatf("kernel load: write %0d to %03h answered %0d", i, write_address[i], write_response[i]));
    $display("kernel of %s loaded in %0d cycles", case_name, cycle - start);
  endtask

  task automatic queue_config(int swath, logic [31:0] control = CTRL_ENABLE | CTRL_APPLY);
    logic [115:0] config_line;
    config_line = swath_config[swath];
    queue_write(ADDR_ROWS, {16'd0, config_line[113:98]});
    queue_write(ADDR_THRESH, {24'd0, config_line[97:90]});
    for (int i = 0; i < 9; i++)
      queue_write(ADDR_BLUR0 + 12'(4 * i), {22'd0, config_line[10 * i +: 10]});
    queue_write(ADDR_CTRL, control);
  endtask

  task automatic write_config(int swath);
    clear_axil_lists();
    queue_config(swath);
    run_axil();
    for (int i = 0; i < write_count; i++)
      if (write_response[i] != OKAY)
        fail($sformatf("configuration of swath %0d: write to %03h answered %0d", swath, write_address[i], write_response[i]));
  endtask

  // writes of every configuration register without APPLY
  logic [15:0] stray_rows;
  logic [7:0] stray_thresh;
  logic [9:0] stray_blur [9];

  task automatic write_stray_config();
    clear_axil_lists();
    stray_rows = 16'(pick(0, 65535));
    stray_thresh = 8'(pick(0, 255));
    queue_write(ADDR_ROWS, {16'd0, stray_rows});
    queue_write(ADDR_THRESH, {24'd0, stray_thresh});
    for (int i = 0; i < 9; i++) begin
      stray_blur[i] = 10'(pick(0, 1023));
      queue_write(ADDR_BLUR0 + 12'(4 * i), {22'd0, stray_blur[i]});
    end
    run_axil();
  endtask

  // Feeds swaths first to last of the loaded case, writing each swath's
  // configuration after the previous swath's first beat has been accepted and
  // before its own first beat is offered. With from_start, beats ahead of the
  // first swath are fed too. Stray writes without APPLY follow the APPLY of
  // every second swath and the start of the last swath.
  task automatic run_swaths(int first, int last, bit from_start = 0, bit stray = 0);
    int first_beats_base;
    int start;
    int stop;
    first_beats_base = accepted_first_beats;
    start = from_start ? 0 : input_swath_start[first];
    stop = (last == swath_count - 1) ? input_count : input_swath_start[last + 1];
    expect_outputs(output_swath_start[first], (last == swath_count - 1) ? output_count : output_swath_start[last + 1]);
    source_set(start, start);
    for (int swath = first; swath <= last; swath++) begin
      if (swath > first) begin
        while (accepted_first_beats < first_beats_base + swath - first)
          @(posedge clk);
      end
      write_config(swath);
      if (stray && (swath % 2 == 1))
        write_stray_config();
      source_limit_to((swath < last) ? input_swath_start[swath + 1] : stop);
    end
    if (stray) begin
      while (accepted_first_beats < first_beats_base + last - first + 1)
        @(posedge clk);
      write_stray_config();
    end
    wait_outputs();
  endtask

  // checks that no output beat follows the expected ones
  task automatic expect_quiet(int cycles);
    int beats_before;
    beats_before = received_beats;
    wait_cycles(cycles);
    if (received_beats != beats_before)
      fail($sformatf("%0d output beats after the end of the expected stream", received_beats - beats_before));
  endtask

  // Resets. Each task is called just after a rising edge of clk and asserts
  // its reset a quarter period later, for the given number of rising edges of
  // its clock. The output checks pause from assertion to the sixth edge after
  // release, and the AXI4-Lite checks start afresh at the second edge after
  // release (two-flop synchronizers).
  task automatic core_reset_pulse(int edges);
    #(quarter_time);
    rst_n = 1'b0;
    core_reset_window = 1;
    repeat (edges) @(posedge clk);
    #(quarter_time);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    core_reset_window = 0;
  endtask

  task automatic axil_reset_pulse(int edges);
    #(quarter_time);
    axil_rst_n = 1'b0;
    axil_abort = 1;
    repeat (3) axil_edge();
    @(negedge clk);
    axil_reset_expected = 1;
    repeat (edges - 3) axil_edge();
    #(quarter_time);
    axil_rst_n = 1'b1;
    axil_abort = 0;
    repeat (2) axil_edge();
    @(negedge clk);
    axil_reset_expected = 0;
    repeat (2) axil_edge();
    @(negedge clk);
  endtask

  task automatic both_resets(int core_edges, int axil_edge_count);
    fork
      core_reset_pulse(core_edges);
      axil_reset_pulse(axil_edge_count);
    join
  endtask

  // the register values that reset gives
  task automatic expect_reset_registers(string what);
    expect_register(ADDR_CTRL, 32'h0, {what, " CTRL"});
    expect_register(ADDR_ROWS, 32'h1, {what, " ROWS"});
    expect_register(ADDR_THRESH, 32'hFF, {what, " THRESH"});
    for (int i = 0; i < 9; i++)
      expect_register(ADDR_BLUR0 + 12'(4 * i), (i == 4) ? 32'h100 : 32'h0, {what, " BLUR"});
    expect_register(ADDR_KSEL, 32'h0, {what, " KSEL"});
    expect_register(ADDR_KDATA0, 32'h0, {what, " KDATA0"});
    expect_register(ADDR_KDATA1, 32'h0, {what, " KDATA1"});
    expect_register(ADDR_KCMD, 32'h0, {what, " KCMD"});
  endtask

  // reads one profile back through KCMD and compares it with the kernel
  task automatic check_profile(int profile, string what);
    clear_axil_lists();
    queue_write(ADDR_KSEL, kernel_select(profile));
    queue_write(ADDR_KCMD, 32'h0);
    queue_read(ADDR_KDATA0, 24);
    queue_read(ADDR_KDATA1, 24);
    run_axil();
    if (write_response[1] != OKAY)
      fail($sformatf("%s: KCMD read of profile %0d answered %0d", what, profile, write_response[1]));
    else if ({read_value[1][19:0], read_value[0][29:0]} != kernel[profile][49:0] ||
             read_value[0][31:30] != 0 || read_value[1][31:20] != 0)
      fail($sformatf("%s: profile %0d reads %05h_%08h, expected %013h", what, profile,
                     read_value[1], read_value[0], kernel[profile]));
  endtask

  // Every run starts with both resets from power-up
  task automatic power_up();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (40) @(posedge clk);
    #(quarter_time);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    @(negedge clk);
    monitors_on = 1;
  endtask

  // Test: workload at full rate
  task automatic test_workload();
    real pixels_per_cycle;
    longint span;
    load_case("workload");
    load_kernel();
    sink_set(SINK_READY);
    stall_check = 1;
    run_swaths(0, swath_count - 1, 1);
    stall_check = 0;
    span = last_output_cycle - first_output_cycle + 1;
    pixels_per_cycle = 16.0 * received_beats / span;
    $display("FIGURE pixels_per_cycle %0.6f", pixels_per_cycle);
    $display("FIGURE cycles %0d", last_output_cycle - first_accept_cycle + 1);
    if (received_beats != output_count || span != output_count)
      fail($sformatf("output took %0d cycles for %0d beats, not one beat a cycle", span, received_beats));
    if (input_stall_cycles != 0)
      fail($sformatf("s_axis_tready low with tvalid high in %0d cycles, first at cycle %0d",
                     input_stall_cycles, first_stall_cycle));
    if (source_starved_cycles != 0)
      fail($sformatf("the bench held back input beats for %0d cycles", source_starved_cycles));
    wait_idle();
    expect_errors(expected_errors, "workload");
    expect_quiet(100);
  endtask

  // Test: random back-pressure, bubbles, or both
  task automatic test_stream(string default_case, int bubble_percent, int wait_percent);
    load_case(case_override != "" ? case_override : default_case);
    load_kernel();
    sink_wait_percent = wait_percent;
    @(negedge clk);
    sink_mode = SINK_RANDOM;
    sink_state = 3;
    sink_count = 0;
    source_bubble_percent = bubble_percent;
    source_gap_per_mille = bubble_percent > 0 ? 8 : 0;
    run_swaths(0, swath_count - 1, 1);
    $display("%0d output beats in %0d cycles", received_beats, last_output_cycle - first_accept_cycle + 1);
    sink_set(SINK_READY);
    wait_idle();
    expect_errors(expected_errors, case_name);
    expect_quiet(100);
  endtask

  // Test: back-to-back short swaths with configuration between them
  task automatic test_short_swaths();
    load_case("short_swaths");
    load_kernel();
    sink_set(SINK_READY);
    run_swaths(0, swath_count - 1, 1, 1);
    wait_idle();
    expect_errors(expected_errors, case_name);
    expect_quiet(100);
    // the stray writes changed the registers only
    expect_register(ADDR_ROWS, {16'd0, stray_rows}, "after stray write");
    expect_register(ADDR_THRESH, {24'd0, stray_thresh}, "after stray write");
    for (int i = 0; i < 9; i++)
      expect_register(ADDR_BLUR0 + 12'(4 * i), {22'd0, stray_blur[i]}, "after stray write");
    // one more swath with the stray registers but no APPLY keeps the last snapshot
    expect_outputs(output_swath_start[swath_count - 1], output_count);
    source_set(input_swath_start[swath_count - 1], input_count);
    wait_outputs();
    wait_idle();
  endtask

  // Test: framing errors
  task automatic test_framing();
    logic [31:0] status;
    load_case("framing");
    load_kernel();
    sink_set(SINK_READY);
    run_swaths(0, swath_count - 1, 1);
    wait_idle();
    expect_quiet(100);
    expect_errors(expected_errors, case_name);
    // W1C, one bit at a time, and writes that must not clear
    write_register(ADDR_STATUS, 32'h0);
    expect_errors(expected_errors, "STATUS write of 0");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1101);
    expect_errors(expected_errors, "STATUS write with byte 1 not strobed");
    for (int bit_index = 8; bit_index < 12; bit_index++) begin
      write_register(ADDR_STATUS, 32'h1 << bit_index);
      expect_errors(expected_errors & ~(4'hF >> (11 - bit_index)), $sformatf("after clearing bit %0d", bit_index));
    end
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS %08h after clearing every error", status));
    test_clear_edge();
  endtask

  // W1C against a new error of the same kind. The trigger beat is offered with
  // the input register empty, so the framer raises its error at the edge after
  // the one that accepts it. A clear accepted at or before that edge keeps the bit.
  localparam int CLEAR_OFFSETS = 10;
  localparam string ERROR_NAMES [4] = '{"ERR_NO_TUSER", "ERR_EARLY_TUSER", "ERR_SHORT_ROW", "ERR_LONG_ROW"};

  task automatic clear_trial(int kind, int offset, inout bit [2:0] reached, inout int earliest, inout int latest);
    int trigger;
    logic [3:0] raised;
    logic [3:0] target;
    logic [3:0] expected;
    logic [31:0] status;
    longint raise_edge;
    longint write_edge;
    longint read_edge;
    string when;

    // kind 0: a beat without TUSER outside a swath, 1: TUSER and TLAST on the
    // second beat of a swath, 2: TUSER and TLAST from idle, 3: no TLAST on the
    // 128th beat of a row
    trigger = (kind == 1) ? 1 : (kind == 3) ? 127 : 0;
    for (int i = 0; i <= trigger; i++)
      input_beats[i] = {4'b0000, draw(main_random), draw(main_random), draw(main_random), draw(main_random)};
    input_beats[0][129] = (kind != 0);
    input_beats[trigger][129] = (kind == 1 || kind == 2);
    input_beats[trigger][128] = (kind == 1 || kind == 2);
    raised = (kind == 0) ? 4'b0001 : (kind == 1) ? 4'b0110 : (kind == 2) ? 4'b0100 : 4'b1000;
    target = 4'(1 << kind);

    source_set(0, trigger);
    wait_source_idle(1000);
    wait_cycles(8);

    // clear and read on offer from the second axil_clk edge, trigger beat after offset cycles
    axil_edge();
    clear_axil_lists();
    queue_write(ADDR_STATUS, {20'd0, target, 8'd0}, 4'b0010, 2);
    queue_read(ADDR_STATUS, 2);
    fork
      run_axil(1);
      begin
        repeat (offset) @(posedge clk);
        source_limit_to(trigger + 1);
      end
    join
    wait_source_idle(100);
    @(negedge clk);
    raise_edge = last_accept_cycle + 1;
    write_edge = (aw_taken_cycle > w_taken_cycle) ? aw_taken_cycle : w_taken_cycle;
    read_edge = ar_taken_cycle;
    if (write_edge == raise_edge)
      when = "at the edge that raises it";
    else
      when = $sformatf("%0d cycles %s the edge that raises it", (write_edge < raise_edge) ? raise_edge - write_edge :
                       write_edge - raise_edge, (write_edge < raise_edge) ? "before" : "after");
    if (write_edge - raise_edge < earliest)
      earliest = int'(write_edge - raise_edge);
    if (write_edge - raise_edge > latest)
      latest = int'(write_edge - raise_edge);
    case (write_edge - raise_edge)
      -2: reached[0] = 1;
      0: reached[1] = 1;
      2: reached[2] = 1;
      default: ;
    endcase

    // the read sees the error once it was raised before its edge, and the clear once that came between
    expected = 4'b0000;
    if (raise_edge < read_edge)
      expected = (raise_edge < write_edge && write_edge < read_edge) ? raised & ~target : raised;
    if (read_value[0][11:8] != expected)
      fail($sformatf("STATUS read %0d cycles from the edge that raises %s, with its clear %s: error bits %1h, %s %1h",
                     read_edge - raise_edge, ERROR_NAMES[kind], when, read_value[0][11:8], "expected", expected));
    wait_cycles(4);
    read_status(status);
    expected = (write_edge > raise_edge) ? raised & ~target : raised;
    if (status[11:8] != expected)
      fail($sformatf("clear of %s accepted %s: error bits %1h after it, expected %1h",
                     ERROR_NAMES[kind], when, status[11:8], expected));

    // A swath left open is ended by rst_n rather than run to its flush, which
    // would cost four rows of a busy engine in every trial.
    if (kind == 0) begin
      write_register(ADDR_STATUS, 32'h0000_0F00);
    end else begin
      @(posedge clk);
      core_reset_pulse(8);
    end
    expect_errors(4'b0000, "after a clear trial");
  endtask

  task automatic test_clear_edge();
    bit [2:0] reached;
    int earliest;
    int latest;
    @(negedge clk);
    sink_compare = 0;
    write_register(ADDR_ROWS, 32'h1);
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY);
    for (int kind = 0; kind < 4; kind++) begin
      reached = 3'b000;
      earliest = CLEAR_OFFSETS;
      latest = -CLEAR_OFFSETS;
      for (int offset = 0; offset < CLEAR_OFFSETS; offset++)
        clear_trial(kind, offset, reached, earliest, latest);
      $display("%s: clears accepted from %0d to %0d cycles after the edge that raises it", ERROR_NAMES[kind],
               earliest, latest);
      if (reached != 3'b111)
        fail($sformatf("%s: clears reached only %03b of two cycles after, at and two cycles before the error's edge",
                       ERROR_NAMES[kind], reached));
    end
  endtask

  // Test: edge_example and classes style runs with one case
  task automatic run_whole_case(string name);
    load_case(name);
    load_kernel();
    run_swaths(0, swath_count - 1, 1);
    wait_idle();
    expect_errors(expected_errors, name);
    expect_quiet(100);
  endtask

  // Test: rst_n and axil_rst_n alone in the middle of traffic
  task automatic test_resets();
    logic [31:0] status;
    int cut;
    int first_beats_base;
    int kernel_probe;
    load_case("workload");
    if (swath_count < 4)
      give_up("resets needs four swaths of workload");
    load_kernel();
    sink_set(SINK_READY);

    // swath 0 runs with swath 1's configuration applied behind it
    expect_outputs(0, output_swath_start[1]);
    source_set(0, 0);
    write_config(0);
    first_beats_base = accepted_first_beats;
    source_limit_to(input_swath_start[1]);
    while (accepted_first_beats == first_beats_base)
      @(posedge clk);
    write_config(1);
    cut = input_swath_start[0] + 700 + pick(0, 100);
    while (accepted_beats < cut)
      @(posedge clk);
    if (expect_index == 0)
      fail("no output before the core reset");

    // freeze the pipeline, then rst_n alone
    sink_set(SINK_HOLD);
    wait_cycles(300);
    $display("rst_n at input beat %0d, output beat %0d", source_index, expect_index);
    source_limit_to(source_index + 1 + 100);
    @(posedge clk);
    fork
      core_reset_pulse(120);
      begin
        wait_cycles(6);
        @(negedge clk);
        sink_mode = SINK_READY;
        expect_outputs(output_swath_start[1], output_swath_start[2]);
        read_status(status);
        if (!status[1])
          fail($sformatf("STATUS.RESET clear during rst_n (STATUS %08h)", status));
        if (status[11:8] != 0)
          fail($sformatf("error bits %1h during rst_n", status[11:8]));
        kernel_probe = pick(0, PROFILES - 1);
        clear_axil_lists();
        queue_write(ADDR_KSEL, kernel_select(kernel_probe));
        queue_write(ADDR_KDATA0, 32'h1555_5555);
        queue_write(ADDR_KDATA1, 32'h000A_AAAA);
        queue_write(ADDR_KCMD, 32'h1);
        run_axil();
        if (write_response[3] != SLVERR)
          fail("KCMD during rst_n not answered with SLVERR");
        if (rst_n != 1'b0)
          fail("rst_n checks ran past the reset; lengthen it");
        // a register read in the first cycle after the reset ends
        wait (rst_n == 1'b1);
        read_status(status);
      end
    join
    wait_source_idle(2000);
    wait_cycles(20);
    expect_errors(4'b0001, "tail beats after rst_n");
    check_profile(kernel_probe, "after KCMD during rst_n");
    expect_register(ADDR_CTRL, CTRL_ENABLE, "after rst_n");

    // swath 1 with the snapshot from before the reset
    source_set(input_swath_start[1], input_swath_start[2]);
    wait_outputs();
    wait_idle();
    expect_quiet(50);

    // swath 2 with axil_rst_n alone in the middle, then swath 3 waits
    write_config(2);
    expect_outputs(output_swath_start[2], output_swath_start[3]);
    first_beats_base = accepted_first_beats;
    source_set(input_swath_start[2], input_swath_start[3] + 1);
    cut = accepted_beats + 300 + pick(0, 200);
    while (accepted_beats < cut)
      @(posedge clk);
    axil_edge();
    fork
      axil_reset_pulse(10);
      begin
        // valid address and data held through the reset
        repeat (4) axil_edge();
        axil_ignore_abort = 1;
        clear_axil_lists();
        queue_read(ADDR_ROWS);
        queue_write(ADDR_THRESH, 32'h5A);
        run_axil(1);
        axil_ignore_abort = 0;
        if (read_value[0] != 32'h1 || write_response[0] != OKAY)
          fail($sformatf("access held through axil_rst_n: ROWS %08h, write response %0d", read_value[0], write_response[0]));
      end
    join
    wait_outputs();
    wait_idle();
    wait_cycles(300);
    if (accepted_first_beats != first_beats_base + 1)
      fail("a swath started after axil_rst_n cleared ENABLE");
    if (!s_axis_tvalid)
      fail("the first beat of swath 3 is not offered");
    expect_register(ADDR_THRESH, 32'h5A, "written after axil_rst_n");
    expect_errors(4'b0001, "after axil_rst_n");

    // an access in the first cycle after axil_rst_n ends
    axil_edge();
    fork
      axil_reset_pulse(8);
      begin
        wait (axil_rst_n == 1'b0);
        wait (axil_rst_n == 1'b1);
        clear_axil_lists();
        queue_read(ADDR_THRESH);
        queue_write(ADDR_ROWS, 32'h3);
        run_axil();
        if (read_value[0] != 32'hFF || write_response[0] != OKAY)
          fail($sformatf("access after axil_rst_n: THRESH %08h, write response %0d", read_value[0], write_response[0]));
      end
    join
    expect_register(ADDR_ROWS, 32'h3, "written after axil_rst_n");
    write_register(ADDR_ROWS, 32'h1);
    expect_reset_registers("after axil_rst_n");
    if (accepted_first_beats != first_beats_base + 1)
      fail("a swath started while ENABLE was clear");

    // re-program and continue with swath 3
    expect_outputs(output_swath_start[3], output_count);
    write_config(3);
    source_limit_to(input_count);
    wait_outputs();
    wait_idle();
    expect_quiet(100);
    expect_errors(4'b0001, "end of resets");
    write_register(ADDR_STATUS, 32'h100);
    expect_errors(4'b0000, "after W1C");
  endtask

  // Test: resets at their minimum length across a KCMD transfer
  task automatic reset_trial(int kind, int offset, int profile);
    int chaos;
    logic [31:0] status;
    chaos = pick(0, 3);
    if (chaos == 1 || chaos == 2) begin
      // traffic through the trial
      int start;
      int stop;
      start = (chaos == 1) ? input_swath_start[pick(0, swath_count - 1)] : input_swath_start[0] + 1 + pick(0, 60);
      if (!s_axis_tvalid)
        stop = start + pick(20, 1200);
        source_set(start, (stop < input_count) ? stop : input_count);
      @(negedge clk);
      sink_mode = SINK_RANDOM;
      source_bubble_percent = pick(0, 40);
      wait_cycles(pick(0, 3) == 0 ? pick(600, 1500) : pick(0, 300));
    end else if (chaos == 3) begin
      axil_random_timing = 1;
      clear_axil_lists();
      queue_write(ADDR_ROWS, pick(1, 3));
      queue_write(ADDR_THRESH, pick(0, 255));
      queue_write(ADDR_BLUR0 + 12'(4 * pick(0, 8)), pick(0, 1023));
      queue_write(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY);
      queue_read(ADDR_STATUS);
      run_axil();
      axil_random_timing = 0;
    end

    // the swept transfer rewrites one profile with its own value
    clear_axil_lists();
    queue_write(ADDR_KSEL, kernel_select(profile));
    queue_write(ADDR_KDATA0, {2'b00, kernel[profile][29:0]});
    queue_write(ADDR_KDATA1, {12'd0, kernel[profile][49:30]});
    run_axil();
    axil_edge();
    clear_axil_lists();
    queue_write(ADDR_KCMD, 32'h1);
    fork
      run_axil(1);
      begin
        repeat (offset) @(posedge clk);
        case (kind)
          0: core_reset_pulse(8);
          1: axil_reset_pulse(8);
          default: both_resets(8, 8);
        endcase
      end
    join

    // settle: stop traffic, let the held beat in, clean up a swath left open
    source_stop();
    sink_set(SINK_READY);
    source_bubble_percent = 0;
    if (kind != 0) begin
      expect_register(ADDR_CTRL, 32'h0, "after axil_rst_n");
      expect_register(ADDR_KDATA0, 32'h0, "after axil_rst_n");
      expect_register(ADDR_ROWS, 32'h1, "after axil_rst_n");
      write_register(ADDR_CTRL, CTRL_ENABLE);
    end else begin
      if (axil_aborted || (write_response[0] != OKAY && write_response[0] != SLVERR))
        fail("KCMD across rst_n did not complete");
      expect_register(ADDR_KSEL, kernel_select(profile), "after rst_n");
      expect_register(ADDR_KDATA0, {2'b00, kernel[profile][29:0]}, "after rst_n");
    end
    wait_source_idle(1000);
    wait_cycles(20);
    read_status(status);
    if (status[1])
      fail("STATUS.RESET still set after the reset");
    if (status[0]) begin
      @(posedge clk);
      core_reset_pulse(10);
      wait_cycles(4);
    end
    check_profile(profile, $sformatf("reset kind %0d offset %0d", kind, offset));
    check_profile((profile & ~3) | ((profile + 1) & 3), $sformatf("neighbour, reset kind %0d offset %0d", kind, offset));
  endtask

  task automatic test_reset_min();
    int transfer_cycles;
    int profile;
    int final_swath;
    load_case("short_swaths");
    load_kernel();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    sink_set(SINK_READY);

    // length of one KCMD write in core cycles
    profile = pick(0, PROFILES - 1);
    clear_axil_lists();
    queue_write(ADDR_KSEL, kernel_select(profile));
    queue_write(ADDR_KDATA0, {2'b00, kernel[profile][29:0]});
    queue_write(ADDR_KDATA1, {12'd0, kernel[profile][49:30]});
    queue_write(ADDR_KCMD, 32'h1);
    run_axil();
    transfer_cycles = int'(write_response_cycle[3] - write_response_cycle[2]);
    $display("KCMD write takes %0d core cycles", transfer_cycles);
    if (transfer_cycles > 40)
      transfer_cycles = 40;

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= transfer_cycles; offset++)
        reset_trial(kind, offset, pick(0, PROFILES - 1));

    // both resets together, then a short swath from a clean start
    source_stop();
    wait_source_idle(1000);
    @(posedge clk);
    both_resets(8, 8);
    wait_cycles(4);
    expect_errors(4'b0000, "after both resets");
    expect_reset_registers("after both resets");
    final_swath = swath_count > 1 ? 1 : 0;
    expect_quiet(20);
    expect_outputs(output_swath_start[final_swath], output_swath_start[final_swath + 1]);
    write_config(final_swath);
    source_set(input_swath_start[final_swath], input_swath_start[final_swath + 1]);
    wait_outputs();
    wait_idle();
    expect_quiet(100);
  endtask

  // Test: resets that cut transfers
  // A master that keeps each request on offer until it is taken, for the cases around axil_rst_n
  logic [11:0] held_write_address;
  logic [31:0] held_write_data;
  logic [11:0] held_read_address;
  int held_aw_edge;
  int held_w_edge;
  int held_ar_edge;
  int held_b_edge;
  int held_r_edge;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  bit [63:0] held_bvalid;
  bit [63:0] held_rvalid;

  // Runs from just after an axil_clk edge (edge 0) to a quarter period after
  // edge `edges`. The write and the read go on offer in the cycle after their
  // edge (-1 for none), and BREADY and RREADY are high from the cycle after
  // ready_edge. Everything is withdrawn at the end.
  task automatic held_run(int edges, int write_edge, int read_edge, int ready_edge);
    held_aw_edge = -1;
    held_w_edge = -1;
    held_ar_edge = -1;
    held_b_edge = -1;
    held_r_edge = -1;
    held_bvalid = '0;
    held_rvalid = '0;
    for (int edge_index = 0; edge_index <= edges; edge_index++) begin
      if (edge_index > 0) begin
        axil_edge();
        if (s_axil_awvalid && s_axil_awready_seen)
          held_aw_edge = edge_index;
        if (s_axil_wvalid && s_axil_wready_seen)
          held_w_edge = edge_index;
        if (s_axil_arvalid && s_axil_arready_seen)
          held_ar_edge = edge_index;
        held_bvalid[edge_index] = s_axil_bvalid_seen;
        held_rvalid[edge_index] = s_axil_rvalid_seen;
        if (s_axil_bvalid_seen && s_axil_bready && held_b_edge < 0) begin
          held_b_edge = edge_index;
          held_bresp = s_axil_bresp_seen;
        end
        if (s_axil_rvalid_seen && s_axil_rready && held_r_edge < 0) begin
          held_r_edge = edge_index;
          held_rdata = s_axil_rdata_seen;
        end
      end
      #(quarter_time);
      if (held_aw_edge >= 0 || edge_index == edges)
        s_axil_awvalid = 1'b0;
      if (held_w_edge >= 0 || edge_index == edges)
        s_axil_wvalid = 1'b0;
      if (held_ar_edge >= 0 || edge_index == edges)
        s_axil_arvalid = 1'b0;
      if (edge_index == write_edge && edge_index < edges) begin
        s_axil_awaddr = held_write_address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = held_write_data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
      end
      if (edge_index == read_edge && edge_index < edges) begin
        s_axil_araddr = held_read_address;
        s_axil_arvalid = 1'b1;
      end
      s_axil_bready = ready_edge >= 0 && edge_index >= ready_edge && edge_index < edges;
      s_axil_rready = s_axil_bready;
    end
  endtask

  localparam int CUT_SWATHS = 8;

  // rst_n in the middle of one-row swaths at full rate, with m_axis_tready held high
  task automatic core_cut_trial();
    int cut;
    bit busy;
    int first_beats;
    int beats_out;
    source_set(0, 128 * CUT_SWATHS);
    cut = accepted_beats + 450 + pick(0, 200);
    while (accepted_beats < cut)
      @(posedge clk);
    busy = 1;
    fork
      core_reset_pulse(8);
      begin
        repeat (2) begin
          @(posedge clk);
          busy &= s_axis_tready_seen && m_axis_tvalid_seen;
        end
        @(posedge clk);
        source_stop();
        first_beats = accepted_first_beats;
        beats_out = received_beats;
      end
    join
    if (!busy)
      fail({"s_axis_tready or m_axis_tvalid low at the first two edges after rst_n fell, ",
            "so the case does not test them"});
    wait_source_idle(2000);
    wait_idle();
    wait_cycles(32);

    // both FIFOs were dropped, so only a swath started after the release gives output
    if (accepted_first_beats == first_beats && received_beats != beats_out)
      fail($sformatf("%0d output beats after rst_n, with no swath started since", received_beats - beats_out));
    write_register(ADDR_STATUS, 32'h0000_0F00);
  endtask

  // axil_rst_n with both responses waiting, then with requests on offer across it
  task automatic axil_cut_trials();
    logic [31:0] value;

    held_write_address = ADDR_ROWS;
    held_write_data = 32'h0000_0005;
    held_read_address = ADDR_THRESH;
    axil_edge();
    held_run(6, 0, 0, -1);
    if (held_aw_edge < 0 || held_w_edge < 0 || held_ar_edge < 0 || !held_bvalid[6] || !held_rvalid[6])
      give_up("write of ROWS and read of THRESH did not leave both responses waiting");
    axil_edge();
    fork
      axil_reset_pulse(8);
      held_run(16, -1, -1, 2);
    join
    if (!held_bvalid[1] || !held_bvalid[2] || !held_rvalid[1] || !held_rvalid[2])
      fail("BVALID or RVALID low at the first two axil_clk edges after axil_rst_n fell");
    if (held_b_edge >= 0)
      fail($sformatf("write response taken at axil_clk edge %0d after axil_rst_n fell", held_b_edge));
    if (held_r_edge >= 0)
      fail($sformatf("read response taken at axil_clk edge %0d after axil_rst_n fell", held_r_edge));
    expect_register(ADDR_ROWS, 32'h1, "after a write cut by axil_rst_n");

    // Edges count from the fall. An eight-edge reset releases the domain at edge 10.
    for (int offer = 0; offer < 5; offer++) begin
      int write_taken;
      held_write_data = 32'h0000_0100 + offer;
      axil_edge();
      fork
        axil_reset_pulse(8);
        held_run(24, offer, offer, 0);
      join
      write_taken = (held_aw_edge > held_w_edge) ? held_aw_edge : held_w_edge;
      if (held_aw_edge < 0 || held_w_edge < 0 || held_ar_edge < 0) begin
        fail($sformatf("write or read offered after axil_clk edge %0d of axil_rst_n never taken", offer));
      end else begin
        if (write_taken <= 2 && held_b_edge > 2)
          fail($sformatf("write taken at axil_clk edge %0d after axil_rst_n fell answered at edge %0d", write_taken,
                         held_b_edge));
        if (write_taken > 10 && (held_b_edge <= write_taken || held_bresp != OKAY))
          fail($sformatf("write taken at axil_clk edge %0d after axil_rst_n fell answered at edge %0d with %0d",
                         write_taken, held_b_edge, held_bresp));
        if (held_ar_edge <= 2 && held_r_edge > 2)
          fail($sformatf("read taken at axil_clk edge %0d after axil_rst_n fell answered at edge %0d", held_ar_edge,
                         held_r_edge));
        if (held_ar_edge > 10 && (held_r_edge <= held_ar_edge || held_rdata != 32'hFF))
          fail($sformatf("read of THRESH taken at axil_clk edge %0d after axil_rst_n fell returned %08h at edge %0d",
                         held_ar_edge, held_rdata, held_r_edge));
        read_register(ADDR_ROWS, value);
        if (value != ((write_taken > 10) ? held_write_data : 32'h1))
          fail($sformatf("ROWS reads %08h after a write taken at axil_clk edge %0d after axil_rst_n fell", value,
                         write_taken));
      end
    end
  endtask

  // A KCMD offered as axil_rst_n falls, held until the slave takes it. Only the
  // addressed profile of the set may change, and only with a write.
  localparam int CUT_SET = 14;

  task automatic read_profile(int profile, output logic [49:0] data);
    logic [31:0] low;
    logic [31:0] high;
    write_register(ADDR_KSEL, kernel_select(profile));
    write_register(ADDR_KCMD, 32'h0);
    read_register(ADDR_KDATA0, low);
    read_register(ADDR_KDATA1, high);
    data = {high[19:0], low[29:0]};
  endtask

  int cut_kept_old;
  int cut_took_new;

  task automatic kernel_cut_trial(int cut_class, bit write_command, int delay);
    logic [49:0] fresh;
    logic [49:0] data;
    int base;
    base = 8 * CUT_SET;

    // old profiles, class 4 as given
    for (int class_index = 0; class_index < 8; class_index++) begin
      if (class_index == 4)
        kernel[base + 4] = {2'b00, 20'hE_7216, 30'h233D_2AC3};
      else
        kernel[base + class_index] = {2'b00, 50'({draw(main_random), draw(main_random)}) | 50'h1};
      clear_axil_lists();
      queue_write(ADDR_KSEL, kernel_select(base + class_index));
      queue_write(ADDR_KDATA0, {2'b00, kernel[base + class_index][29:0]});
      queue_write(ADDR_KDATA1, {12'd0, kernel[base + class_index][49:30]});
      queue_write(ADDR_KCMD, 32'h1);
      run_axil();
      if (write_response[3] != OKAY)
        fail($sformatf("KCMD write of profile %0d answered %0d", base + class_index, write_response[3]));
    end
    do
      fresh = 50'({draw(main_random), draw(main_random)}) | 50'h1;
    while (fresh == kernel[base + cut_class][49:0]);
    write_register(ADDR_KSEL, kernel_select(base + cut_class));
    write_register(ADDR_KDATA0, {2'b00, fresh[29:0]});
    write_register(ADDR_KDATA1, {12'd0, fresh[49:30]});

    held_write_address = ADDR_KCMD;
    held_write_data = {31'd0, write_command};
    axil_edge();
    fork
      begin
        wait_cycles(delay);
        axil_reset_pulse(8);
      end
      held_run(24, 0, -1, 0);
    join
    if (delay == 0) begin
      if (held_aw_edge != 2 || held_w_edge != 2)
        fail($sformatf("KCMD taken at axil_clk edges %0d and %0d after axil_rst_n fell, not at the second, %s",
                       held_aw_edge, held_w_edge, "so the case does not test a cut command"));
      if (held_b_edge >= 0)
        fail($sformatf("KCMD cut by axil_rst_n answered at axil_clk edge %0d", held_b_edge));
    end
    expect_register(ADDR_KDATA0, 32'h0, "after a KCMD cut by axil_rst_n");
    expect_register(ADDR_KDATA1, 32'h0, "after a KCMD cut by axil_rst_n");

    for (int class_index = 0; class_index < 8; class_index++) begin
      read_profile(base + class_index, data);
      if (write_command && class_index == cut_class && data == kernel[base + class_index][49:0])
        cut_kept_old++;
      if (data == kernel[base + class_index][49:0])
        continue;
      if (write_command && class_index == cut_class && data == fresh) begin
        kernel[base + class_index] = {2'b00, fresh};
        cut_took_new++;
        continue;
      end
      fail($sformatf("class %0d of set %0d reads %05h_%08h after a KCMD %s of class %0d cut by axil_rst_n %0d %s%05h_%08h%s",
                     class_index, CUT_SET, data[49:30], data[29:0], write_command ? "write" : "read", cut_class, delay,
                     "cycles after it was offered, expected ", kernel[base + class_index][49:30],
                     kernel[base + class_index][29:0], (write_command && class_index == cut_class) ?
                     $sformatf(" or %05h_%08h", fresh[49:30], fresh[29:0]) : ""));
    end
  endtask

  task automatic test_reset_cuts();
    // one-row swaths of random coverage
    for (int i = 0; i < 128 * CUT_SWATHS; i++)
      input_beats[i] = {2'b00, i % 128 == 0, i % 128 == 127, draw(main_random), draw(main_random), draw(main_random),
                        draw(main_random)};
    sink_set(SINK_READY);
    write_register(ADDR_ROWS, 32'h1);
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_APPLY);
    for (int trial = 0; trial < 3; trial++)
      core_cut_trial();

    axil_cut_trials();

    cut_kept_old = 0;
    cut_took_new = 0;
    for (int delay = 0; delay < 4; delay++)
      for (int step = 0; step < 8; step++)
        kernel_cut_trial((step + 7) % 8, 1, delay);
    for (int cut_class = 0; cut_class < 8; cut_class++)
      kernel_cut_trial(cut_class, 0, 0);
    $display("KCMD writes cut by axil_rst_n: %0d left the old profile, %0d wrote the new one", cut_kept_old,
             cut_took_new);
  endtask

  // Test: registers
  logic [31:0] register_model [20];
  logic [31:0] register_mask [20];

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        merged[8 * lane +: 8] = value[8 * lane +: 8];
    return merged;
  endfunction

  task automatic check_register_model(string what);
    for (int i = 2; i < 20; i++)
      if (register_mask[i] != 0)
        expect_register(12'(4 * i), register_model[i], what);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped [12];
    int profiles [8];
    logic [49:0] profile_data [8];
    int busy_profile;
    int slverr_count;
    int okay_count;
    logic [31:0] old_value;

    // reset values
    expect_register(ADDR_STATUS, 32'h0, "at reset");
    expect_reset_registers("at reset");

    // masks, byte strobes and reserved bits of ROWS to KDATA1
    for (int i = 0; i < 20; i++) begin
      register_model[i] = 0;
      register_mask[i] = 0;
    end
    register_mask[2] = 32'h0000_FFFF;
    register_mask[3] = 32'h0000_00FF;
    for (int i = 4; i < 13; i++)
      register_mask[i] = 32'h0000_03FF;
    register_mask[16] = 32'h0000_073F;
    register_mask[17] = 32'h3FFF_FFFF;
    register_mask[18] = 32'h000F_FFFF;
    for (int i = 2; i < 19; i++)
      if (register_mask[i] != 0) begin
        write_register(12'(4 * i), 32'hFFFF_FFFF);
        expect_register(12'(4 * i), register_mask[i], "all ones written");
        write_register(12'(4 * i), 32'h0);
        expect_register(12'(4 * i), 32'h0, "zero written");
        for (int strobe = 0; strobe < 16; strobe++) begin
          value = draw(main_random);
          old_value = register_model[i];
          write_register(12'(4 * i), value, 4'(strobe));
          register_model[i] = strobe_merge(old_value, value, 4'(strobe)) & register_mask[i];
          expect_register(12'(4 * i), register_model[i], $sformatf("strobe %1h", strobe));
        end
      end

    // CTRL and KCMD
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0, "bit 0 clear written");
    write_register(ADDR_CTRL, 32'h0000_0001, 4'b1110);
    expect_register(ADDR_CTRL, 32'h0, "byte 0 not strobed");
    write_register(ADDR_CTRL, 32'h0000_0003);
    expect_register(ADDR_CTRL, 32'h1, "APPLY reads 0");
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "after all ones written");

    // unmapped addresses read 0, ignore writes and answer OKAY
    unmapped[0] = 12'h034;
    unmapped[1] = 12'h038;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h050;
    unmapped[4] = 12'h054;
    unmapped[5] = 12'h07C;
    unmapped[6] = 12'h0FC;
    unmapped[7] = 12'h108;
    unmapped[8] = 12'h44C;
    unmapped[9] = 12'h808;
    unmapped[10] = 12'hF40;
    unmapped[11] = 12'hFFC;
    for (int i = 0; i < 12; i++) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped");
    end
    check_register_model("after writes to unmapped addresses");
    expect_register(ADDR_CTRL, 32'h0, "after writes to unmapped addresses");

    // kernel write and read-back, including the class 3 to 4 boundary
    profiles[0] = 0;
    profiles[1] = PROFILES - 1;
    profiles[2] = 8 * 17 + 3;
    profiles[3] = 8 * 17 + 4;
    profiles[4] = 8 * 17 + 0;
    profiles[5] = 8 * 17 + 7;
    profiles[6] = 8 * 40 + 2;
    profiles[7] = 8 * 63 + 5;
    for (int i = 0; i < 8; i++) begin
      profile_data[i] = {draw(main_random), draw(main_random)};
      kernel[profiles[i]] = {2'b00, profile_data[i]};
      clear_axil_lists();
      queue_write(ADDR_KSEL, kernel_select(profiles[i]));
      queue_write(ADDR_KDATA0, {2'b00, profile_data[i][29:0]});
      queue_write(ADDR_KDATA1, {12'd0, profile_data[i][49:30]});
      queue_write(ADDR_KCMD, 32'h1);
      run_axil();
      if (write_response[3] != OKAY)
        fail($sformatf("KCMD write of profile %0d answered %0d", profiles[i], write_response[3]));
    end
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_KDATA0, draw(main_random));
      write_register(ADDR_KDATA1, draw(main_random));
      check_profile(profiles[i], "read-back");
    end

    // KCMD acts only if its byte lane is written
    write_register(ADDR_KSEL, kernel_select(profiles[2]));
    write_register(ADDR_KDATA0, 32'h0);
    write_register(ADDR_KDATA1, 32'h0);
    write_register(ADDR_KCMD, 32'hFFFF_FF01, 4'b1110);
    check_profile(profiles[2], "KCMD without byte 0");
    expect_register(ADDR_KCMD, 32'h0, "KCMD");

    // read and write of one register at the same edge
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] new_value;
      address = (i == 0) ? ADDR_THRESH : (i == 1) ? ADDR_ROWS : (i == 2) ? ADDR_BLUR0 + 12'd12 :
                (i == 3) ? ADDR_KSEL : (i == 4) ? ADDR_KDATA1 : ADDR_KDATA0;
      mask = register_mask[address / 4];
      read_register(address, old_value);
      new_value = draw(main_random) & mask;
      if (new_value == old_value)
        new_value = ~old_value & mask;
      clear_axil_lists();
      queue_write(address, new_value);
      queue_read(address, (i < 3) ? 0 : i - 3);
      run_axil();
      if (read_accept_edge[0] <= write_accept_edge[0]) begin
        if (read_value[0] != old_value)
          fail($sformatf("read of %03h with a write at or after it returned %08h, expected %08h",
                         address, read_value[0], old_value));
      end else if (read_value[0] != new_value) begin
        fail($sformatf("read of %03h after a write returned %08h, expected %08h", address, read_value[0], new_value));
      end
      if (read_accept_edge[0] != write_accept_edge[0])
        $display("note: read and write of %03h accepted %0d axil edges apart", address,
                 read_accept_edge[0] - write_accept_edge[0]);
    end

    // a KDATA read while a KCMD read is in progress returns the value before it
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] marker;
      marker = draw(main_random) & 32'h3FFF_FFFF;
      if (marker == {2'b00, kernel[profiles[delay]][29:0]})
        marker = ~marker & 32'h3FFF_FFFF;
      write_register(ADDR_KSEL, kernel_select(profiles[delay]));
      write_register(ADDR_KDATA0, marker);
      clear_axil_lists();
      queue_write(ADDR_KCMD, 32'h0);
      queue_read(ADDR_KDATA0, delay);
      run_axil();
      if (read_accept_edge[0] < write_response_edge[0] && read_value[0] != marker)
        fail($sformatf("KDATA0 read during a KCMD read returned %08h, expected %08h", read_value[0], marker));
      if (read_accept_edge[0] > write_response_edge[0] && read_value[0] != {2'b00, kernel[profiles[delay]][29:0]})
        fail($sformatf("KDATA0 read after a KCMD read returned %08h", read_value[0]));
    end

    // single_swath: KCMD while busy, then ENABLE cleared during the swath
    load_case("single_swath");
    load_kernel();
    sink_set(SINK_READY);
    expect_outputs(0, output_count);
    source_set(0, 0);
    write_config(0);
    source_limit_to(input_count);
    while (accepted_first_beats == 0)
      @(posedge clk);
    write_register(ADDR_CTRL, 32'h0);
    busy_profile = pick(0, PROFILES - 1);
    write_register(ADDR_KSEL, kernel_select(busy_profile));
    write_register(ADDR_KDATA0, 32'h2AAA_AAAA);
    write_register(ADDR_KDATA1, 32'h0005_5555);
    read_status(status);
    if (!status[0])
      fail("STATUS.BUSY clear during a swath");
    write_register(ADDR_KCMD, 32'h1, 4'hF, SLVERR);
    write_register(ADDR_KCMD, 32'h0, 4'hF, SLVERR);
    expect_register(ADDR_KDATA0, 32'h2AAA_AAAA, "after KCMD while busy");
    expect_register(ADDR_KDATA1, 32'h0005_5555, "after KCMD while busy");
    wait_outputs();
    wait_idle();
    check_profile(busy_profile, "after KCMD while busy");
    expect_errors(expected_errors, case_name);

    // the engine stays stopped: the next first beat waits
    load_case("edge_example");
    source_set(0, 1);
    wait_cycles(300);
    if (!s_axis_tvalid || accepted_first_beats != 1)
      fail("first beat accepted with ENABLE clear");

    // edge_example, its kernel loaded while the beat waits
    load_kernel();
    if (accepted_first_beats != 1)
      fail("first beat accepted during a kernel load with ENABLE clear");
    expect_outputs(0, output_count);
    write_config(0);
    source_limit_to(input_count);
    wait_outputs();
    wait_idle();
    expect_errors(expected_errors, case_name);
    expect_quiet(50);

    // KCMD read against the first beat of a swath, swept over a few cycles
    slverr_count = 0;
    okay_count = 0;
    for (int offset = 0; offset < 16; offset += 2) begin
      logic [31:0] marker;
      int base;
      int profile;
      marker = 32'h1234_5678 + offset;
      profile = pick(0, PROFILES - 1);
      write_register(ADDR_KSEL, kernel_select(profile));
      write_register(ADDR_KDATA0, marker);
      expect_outputs(0, output_count);
      base = accepted_first_beats;
      axil_edge();
      fork
        begin
          clear_axil_lists();
          queue_write(ADDR_KCMD, 32'h0);
          run_axil(1);
        end
        begin
          repeat (offset) @(posedge clk);
          source_set(0, input_count);
        end
      join
      expect_register(ADDR_KDATA0, (write_response[0] == OKAY) ? {2'b00, kernel[profile][29:0]} : marker,
                      "KCMD read against a first beat");
      if (write_response[0] == OKAY)
        okay_count++;
      else
        slverr_count++;
      wait_outputs();
      wait_idle();
    end
    $display("KCMD against a first beat: %0d OKAY, %0d SLVERR", okay_count, slverr_count);
    expect_quiet(50);
  endtask

  // run selection
  initial begin
    error_count = 0;
    cycle = 0;
    axil_edges = 0;
    monitors_on = 0;
    core_reset_window = 0;
    axil_reset_expected = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_port_reported = 0;
    axil_fall_edges = 0;
    axil_rise_edges = 0;
    axil_port_reported = 0;
    aw_taken_cycle = 0;
    w_taken_cycle = 0;
    ar_taken_cycle = 0;
    source_index = 0;
    source_limit = 0;
    source_bubble_percent = 0;
    source_gap_per_mille = 0;
    source_gap = 0;
    stall_check = 0;
    accepted_beats = 0;
    accepted_first_beats = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    input_stall_cycles = 0;
    first_stall_cycle = 0;
    source_starved_cycles = 0;
    sink_mode = SINK_HOLD;
    sink_state = 0;
    sink_count = 0;
    sink_compare = 0;
    sink_wait_percent = 10;
    expect_index = 0;
    expect_end = 0;
    received_beats = 0;
    first_output_cycle = 0;
    last_output_cycle = 0;
    last_progress_cycle = 0;
    output_pending = 0;
    pending_beat = '0;
    write_count = 0;
    read_count = 0;
    axil_random_timing = 0;
    axil_abort = 0;
    axil_ignore_abort = 0;
    axil_aborted = 0;
    axil_phase_seen = 0;
    s_axis_tready_seen = 0;
    m_axis_tvalid_seen = 0;
    s_axil_awready_seen = 0;
    s_axil_wready_seen = 0;
    s_axil_bvalid_seen = 0;
    s_axil_arready_seen = 0;
    s_axil_rvalid_seen = 0;
    monitor_writes_taken = 0;
    monitor_aw_taken = 0;
    monitor_w_taken = 0;
    monitor_responses = 0;
    monitor_reads_taken = 0;
    monitor_read_data = 0;
    monitor_b_pending = 0;
    monitor_r_pending = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_override))
      case_override = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    main_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    source_random = 32'h85EB_CA6B ^ (seed * 32'h0001_0003);
    sink_random = 32'hC2B2_AE35 ^ (seed * 32'h0300_0001);
    if (main_random == 0) main_random = 1;
    if (source_random == 0) source_random = 1;
    if (sink_random == 0) sink_random = 1;
    $display("test %s, seed %0d", test_name, seed);

    power_up();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_stream("workload", 0, seed % 2 == 0 ? 20 : 8);
      "bubbles": test_stream("workload", 30, 8);
      "short_swaths": test_short_swaths();
      "framing": test_framing();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "registers": test_registers();
      "reset_cuts": test_reset_cuts();
      "classes": begin
        sink_wait_percent = 12;
        @(negedge clk);
        sink_mode = SINK_RANDOM;
        run_whole_case("classes");
      end
      default: give_up({"unknown test ", test_name});
    endcase

    $display("%0d output beats received, %0d input beats accepted, %0d cycles", received_beats, accepted_beats, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
