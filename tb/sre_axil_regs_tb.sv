// Unit testbench of the AXI4-Lite registers, with the clock divider, the reset synchronizer and a simple core model
module sre_axil_regs_tb;

  // clocks and resets
  logic clk = 1'b0;
  logic axil_rst_n = 1'b0;
  logic axil_clk;
  logic axil_phase;
  logic axil_rst_n_synced;
  logic axil_rst;

  always #5 clk = !clk;

  sre_clock_divider u_divider (
    .clk        (clk),
    .scan_en    (1'b0),
    .axil_clk   (axil_clk),
    .axil_phase (axil_phase)
  );

  sre_sync u_axil_reset_sync (
    .clk (axil_clk),
    .d   (axil_rst_n),
    .q   (axil_rst_n_synced)
  );

  assign axil_rst = !axil_rst_n_synced;

  // bus
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;

  // core side
  logic cfg_enable;
  logic [15:0] snap_rows;
  logic [7:0] snap_thresh;
  logic [89:0] snap_blur;
  logic [3:0] status_clear;
  logic kreq;
  logic kreq_write;
  logic [5:0] kreq_set;
  logic [2:0] kreq_class;
  logic [49:0] kreq_data;
  logic kdone = 1'b0;
  logic kerr = 1'b0;
  logic [49:0] kdata = '0;
  logic core_busy = 1'b0;
  logic core_in_reset = 1'b1;
  logic [3:0] status_error = '0;

  sre_axil_regs dut (
    .axil_clk       (axil_clk),
    .axil_rst       (axil_rst),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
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
    .core_in_reset  (core_in_reset),
    .status_error   (status_error)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // deterministic random numbers
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic draw(output logic [31:0] value);
    random_state = next_random(random_state);
    value = random_state;
  endtask

  // axil edge counter, read by the bench at falling edges only
  int axil_edges = 0;

  always @(posedge axil_clk) begin
    axil_edges <= axil_edges + 1;
  end

  // core model: sticky errors with set winning over clear. The clear acts only at the first core edge
  // of its two-cycle pulse, so an error in either core cycle of that axil cycle stays set.
  logic [3:0] error_set = '0;

  always @(posedge clk) begin
    status_error <= (status_error & ~(axil_phase ? 4'd0 : status_clear)) | error_set;
  end

  // core model: kernel port, 4-phase, answers after kernel_latency core cycles
  logic [49:0] kernel_memory [0:511];
  int kernel_latency = 3;
  int kernel_wait = 0;
  int kernel_answers = 0;
  int kernel_writes = 0;

  always @(posedge clk) begin
    if (!kreq) begin
      kernel_wait <= 0;
    end
    if (kreq && !kdone) begin
      if (kernel_wait + 1 >= kernel_latency) begin
        kernel_wait <= 0;
        kdone <= 1'b1;
        kernel_answers <= kernel_answers + 1;
        if (core_busy || core_in_reset) begin
          kerr <= 1'b1;
          kdata <= 50'h2_aaaa_5555_aaaa;
        end else begin
          kerr <= 1'b0;
          if (kreq_write) begin
            kernel_memory[{kreq_set, kreq_class}] <= kreq_data;
            kernel_writes <= kernel_writes + 1;
            kdata <= 50'h1_5555_aaaa_5555;
          end else begin
            kdata <= kernel_memory[{kreq_set, kreq_class}];
          end
        end
      end else begin
        kernel_wait <= kernel_wait + 1;
      end
    end else if (!kreq && kdone) begin
      kdone <= 1'b0;
      kerr <= 1'b0;
    end
  end

  // monitor: no channel ready while the domain is in reset
  always @(negedge axil_clk) begin
    if (axil_rst && (awready || wready || arready)) begin
      fail("a ready output is high while axil_rst is high");
    end
  end

  // monitor: one read and one write at a time
  always @(negedge axil_clk) begin
    if (arvalid && arready && rvalid && !rready) begin
      fail("a read taken while a read response waits");
    end
    if (awvalid && awready && bvalid && !bready) begin
      fail("a write taken while a write response waits");
    end
  end

  // monitor: kernel request fields stable while kreq is high
  logic kreq_before = 1'b0;
  logic [59:0] kreq_fields_before;

  always @(posedge clk) begin
    kreq_before <= kreq;
    kreq_fields_before <= {kreq_write, kreq_set, kreq_class, kreq_data};
    if (kreq && kreq_before && kreq_fields_before != {kreq_write, kreq_set, kreq_class, kreq_data}) begin
      fail("kernel request fields changed while kreq was high");
    end
  end

  // monitor: the response to a command never comes before kdone
  always @(negedge axil_clk) begin
    if (kreq && bvalid) begin
      fail("write response while kreq is high");
    end
  end

  // monitor: status_clear is high for exactly two core cycles
  int clear_cycles = 0;
  logic [3:0] clear_value = '0;
  int clear_pulses = 0;

  always @(posedge clk) begin
    if (status_clear != 4'd0) begin
      clear_cycles <= clear_cycles + 1;
      clear_value <= status_clear;
    end else if (clear_cycles != 0) begin
      clear_pulses <= clear_pulses + 1;
      if (clear_cycles != 2) begin
        fail($sformatf("status_clear pulse lasted %0d core cycles", clear_cycles));
      end
      clear_cycles <= 0;
    end
  end

  // monitor: axil_phase is high exactly in the core cycles that end on an axil_clk edge
  int axil_edges_at_fall = 0;
  logic phase_at_fall = 1'b0;
  logic phase_checked = 1'b0;

  always @(negedge clk) begin
    if (phase_checked && (axil_edges - axil_edges_at_fall) != (phase_at_fall ? 1 : 0)) begin
      fail("axil_phase does not announce the axil_clk edge");
    end
    phase_checked <= 1'b1;
    phase_at_fall <= axil_phase;
    axil_edges_at_fall <= axil_edges;
  end

  // write: each channel starts after its own delay in axil cycles, bready after b_delay
  int write_accept_edge = 0;
  int write_response_edge = 0;
  int read_accept_edge = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay, output logic [1:0] response);
    int cycle;
    int aw_edge;
    int w_edge;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit aw_done;
    bit w_done;
    bit finished;
    int response_edge;
    response_edge = -1;
    cycle = 0;
    aw_edge = -1;
    w_edge = -1;
    aw_fire = 0;
    w_fire = 0;
    b_fire = 0;
    aw_done = 0;
    w_done = 0;
    finished = 0;
    while (!finished) begin
      @(negedge axil_clk);
      if (aw_fire) begin
        aw_done = 1;
        awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1;
        wvalid = 1'b0;
      end
      if (b_fire) begin
        bready = 1'b0;
        finished = 1;
      end else begin
        if (!aw_done && cycle >= aw_delay) begin
          awvalid = 1'b1;
          awaddr = address;
        end
        if (!w_done && cycle >= w_delay) begin
          wvalid = 1'b1;
          wdata = data;
          wstrb = strobe;
        end
        bready = aw_done && w_done && cycle >= b_delay;
        if (bvalid && response_edge < 0) begin
          response_edge = axil_edges;
        end
        if (bvalid && !(aw_done && w_done)) begin
          fail("write response before the write was taken");
        end
        aw_fire = awvalid && awready;
        w_fire = wvalid && wready;
        b_fire = bvalid && bready;
        if (aw_fire) begin
          aw_edge = axil_edges + 1;
        end
        if (w_fire) begin
          w_edge = axil_edges + 1;
        end
        if (b_fire) begin
          response = bresp;
        end
        cycle = cycle + 1;
        if (cycle > 200) begin
          fail($sformatf("write to 0x%03x never completed", address));
          finished = 1;
          awvalid = 1'b0;
          wvalid = 1'b0;
          bready = 1'b0;
        end
      end
    end
    if (aw_edge != w_edge) begin
      fail($sformatf("address taken at edge %0d and data at edge %0d", aw_edge, w_edge));
    end
    if (aw_edge <= aw_delay || w_edge <= w_delay) begin
      fail("write taken before both channels were valid");
    end
    write_accept_edge = aw_edge;
    write_response_edge = response_edge;
  endtask

  task automatic axi_read(input logic [11:0] address, input int ar_delay, input int r_delay, output logic [31:0] data);
    int cycle;
    bit ar_fire;
    bit r_fire;
    bit ar_done;
    bit finished;
    cycle = 0;
    ar_fire = 0;
    r_fire = 0;
    ar_done = 0;
    finished = 0;
    while (!finished) begin
      @(negedge axil_clk);
      if (ar_fire) begin
        ar_done = 1;
        arvalid = 1'b0;
      end
      if (r_fire) begin
        rready = 1'b0;
        finished = 1;
      end else begin
        if (!ar_done && cycle >= ar_delay) begin
          arvalid = 1'b1;
          araddr = address;
        end
        rready = ar_done && cycle >= r_delay;
        if (rvalid && !ar_done) begin
          fail("read data before the address was taken");
        end
        ar_fire = arvalid && arready;
        r_fire = rvalid && rready;
        if (ar_fire) begin
          read_accept_edge = axil_edges + 1;
        end
        if (r_fire) begin
          data = rdata;
          if (rresp != 2'b00) begin
            fail("read response is not OKAY");
          end
        end
        cycle = cycle + 1;
        if (cycle > 200) begin
          fail($sformatf("read of 0x%03x never completed", address));
          finished = 1;
          arvalid = 1'b0;
          rready = 1'b0;
        end
      end
    end
  endtask

  // register model of the bench
  localparam int WORDS = 24;
  logic [31:0] expected [0:WORDS-1];
  logic [31:0] reset_value [0:WORDS-1];
  logic [31:0] writable [0:WORDS-1];
  logic [15:0] expected_rows;
  logic [7:0] expected_thresh;
  logic [89:0] expected_blur;

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic model_reset();
    for (int word = 0; word < WORDS; word++) begin
      expected[word] = reset_value[word];
    end
    expected_rows = 16'd1;
    expected_thresh = 8'd255;
    expected_blur = '0;
    expected_blur[40 +: 10] = 10'h100;
  endtask

  function automatic logic [89:0] model_blur();
    logic [89:0] blur;
    for (int i = 0; i < 9; i++) begin
      blur[10*i +: 10] = expected[4 + i][9:0];
    end
    return blur;
  endfunction

  task automatic model_write(input int word, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = strobe_mask(strobe) & writable[word];
    expected[word] = (expected[word] & ~mask) | (data & mask);
    if (word == 0 && strobe[0] && data[1]) begin
      expected_rows = expected[2][15:0];
      expected_thresh = expected[3][7:0];
      expected_blur = model_blur();
    end
  endtask

  function automatic logic [31:0] status_value();
    return {20'd0, status_error, 6'd0, core_in_reset, core_busy};
  endfunction

  task automatic check_read(input int word, input string what);
    logic [31:0] data;
    logic [31:0] want;
    axi_read(12'(4 * word), 0, 0, data);
    if (word == 1) begin
      want = status_value();
    end else if (word < WORDS) begin
      want = expected[word];
    end else begin
      want = '0;
    end
    if (data !== want) begin
      fail($sformatf("%s: read 0x%03x gave %08x, expected %08x", what, 4 * word, data, want));
    end
  endtask

  task automatic check_all(input string what);
    for (int word = 0; word < WORDS; word++) begin
      check_read(word, what);
    end
    check_read(1023, what);
    check_snapshot(what);
  endtask

  task automatic check_snapshot(input string what);
    if (snap_rows !== expected_rows || snap_thresh !== expected_thresh || snap_blur !== expected_blur) begin
      fail($sformatf("%s: snapshot rows %0d thresh %0d blur %x, expected %0d %0d %x", what, snap_rows, snap_thresh,
                     snap_blur, expected_rows, expected_thresh, expected_blur));
    end
    if (cfg_enable !== expected[0][0]) begin
      fail($sformatf("%s: cfg_enable is %b", what, cfg_enable));
    end
  endtask

  task automatic expect_response(input logic [1:0] response, input logic [1:0] want, input string what);
    if (response !== want) begin
      fail($sformatf("%s: response %0d, expected %0d", what, response, want));
    end
  endtask

  task automatic axil_reset(input int cycles);
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge axil_clk);
    end
    axil_rst_n = 1'b1;
    repeat (3) begin
      @(negedge axil_clk);
    end
  endtask

  initial begin
    for (int word = 0; word < WORDS; word++) begin
      reset_value[word] = '0;
      writable[word] = '0;
    end
    reset_value[2] = 32'd1;
    reset_value[3] = 32'd255;
    reset_value[8] = 32'h100;
    writable[0] = 32'h1;
    writable[2] = 32'hffff;
    writable[3] = 32'hff;
    for (int word = 4; word <= 12; word++) begin
      writable[word] = 32'h3ff;
    end
    writable[16] = 32'h73f;
    writable[17] = 32'h3fff_ffff;
    writable[18] = 32'h000f_ffff;
    for (int entry = 0; entry < 512; entry++) begin
      kernel_memory[entry] = 50'(entry * 977);
    end
    model_reset();
  end

  // watchdog
  initial begin
    #2000000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  logic [1:0] response;
  logic [31:0] data;
  logic [31:0] value;
  int word;
  int edge_before;

  initial begin
    // power-up reset with every channel offered a transfer
    repeat (4) begin
      @(negedge axil_clk);
    end
    awvalid = 1'b1;
    awaddr = 12'h008;
    wvalid = 1'b1;
    wdata = 32'h1234;
    wstrb = 4'hf;
    arvalid = 1'b1;
    araddr = 12'h008;
    repeat (10) begin
      @(negedge axil_clk);
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    axil_rst_n = 1'b1;
    repeat (3) begin
      @(negedge axil_clk);
    end
    @(negedge clk);
    core_in_reset = 1'b0;

    // reset values
    $display("reset values");
    if (kreq !== 1'b0 || status_clear !== 4'd0 || bvalid !== 1'b0 || rvalid !== 1'b0) begin
      fail("outputs not at their reset values");
    end
    check_all("reset value");

    // first access right after the synchronizer releases the domain
    $display("first access after reset");
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    repeat (8) begin
      @(negedge axil_clk);
    end
    edge_before = axil_edges;
    fork
      begin
        axil_rst_n = 1'b1;
      end
      begin
        axi_write(12'h00c, 32'h77, 4'h1, 0, 0, 0, response);
      end
    join
    model_write(3, 32'h77, 4'h1);
    if (write_accept_edge - edge_before < 3 || write_accept_edge - edge_before > 5) begin
      fail($sformatf("first write after reset taken %0d edges after release", write_accept_edge - edge_before));
    end
    check_read(3, "first write after reset");

    // all ones and all zeros
    $display("write all ones and zeros");
    for (word = 0; word < WORDS; word++) begin
      if (word != 1 && word != 19) begin
        axi_write(12'(4 * word), 32'hffff_ffff, 4'hf, 0, 0, 0, response);
        expect_response(response, 2'b00, "all ones");
        model_write(word, 32'hffff_ffff, 4'hf);
      end
    end
    axi_write(12'hffc, 32'hffff_ffff, 4'hf, 0, 0, 0, response);
    expect_response(response, 2'b00, "unused address");
    check_all("all ones");
    for (word = 0; word < WORDS; word++) begin
      if (word != 1 && word != 19) begin
        axi_write(12'(4 * word), 32'h0, 4'hf, 1, 0, 1, response);
        model_write(word, 32'h0, 4'hf);
      end
    end
    check_all("all zeros");

    // random writes with random strobes, orders and delays
    $display("random writes");
    for (int step = 0; step < 300; step++) begin
      logic [31:0] pick;
      logic [31:0] delays;
      draw(pick);
      draw(value);
      draw(delays);
      word = int'(pick[4:0]) % WORDS;
      if (word == 19) begin
        word = 18;
      end
      if (word == 1) begin
        value = value & 32'hffff_f0ff;
      end
      axi_write(12'(4 * word), value, pick[11:8], int'(delays[1:0]), int'(delays[3:2]), int'(delays[5:4]), response);
      expect_response(response, 2'b00, "random write");
      model_write(word, value, pick[11:8]);
      check_snapshot("random write");
      draw(pick);
      check_read(int'(pick[4:0]) % WORDS, "random read");
    end
    check_all("after random writes");

    // strobes per lane on the widest register
    $display("strobes");
    axi_write(12'h044, 32'h0, 4'hf, 0, 0, 0, response);
    model_write(17, 32'h0, 4'hf);
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(12'h044, 32'hffff_ffff, 4'(1 << lane), 0, 0, 0, response);
      model_write(17, 32'hffff_ffff, 4'(1 << lane));
      check_read(17, "single strobe");
    end
    axi_write(12'h020, 32'h0000_0255, 4'h2, 0, 0, 0, response);
    model_write(8, 32'h0000_0255, 4'h2);
    check_read(8, "upper lane of BLUR4");

    // AW before W and W before AW
    $display("channel order");
    axi_write(12'h008, 32'h0000_0abc, 4'hf, 0, 5, 0, response);
    model_write(2, 32'h0000_0abc, 4'hf);
    check_read(2, "AW before W");
    axi_write(12'h008, 32'h0000_0def, 4'hf, 6, 0, 3, response);
    model_write(2, 32'h0000_0def, 4'hf);
    check_read(2, "W before AW");

    // APPLY
    $display("apply");
    axi_write(12'h008, 32'h0000_0007, 4'hf, 0, 0, 0, response);
    model_write(2, 32'h0000_0007, 4'hf);
    axi_write(12'h00c, 32'h0000_0014, 4'hf, 0, 0, 0, response);
    model_write(3, 32'h0000_0014, 4'hf);
    for (word = 4; word <= 12; word++) begin
      axi_write(12'(4 * word), 32'(word * 37), 4'hf, 0, 0, 0, response);
      model_write(word, 32'(word * 37), 4'hf);
    end
    check_snapshot("before apply");
    begin
      logic [15:0] rows_before;
      int change_edge;
      rows_before = snap_rows;
      change_edge = -1;
      fork
        begin
          axi_write(12'h000, 32'h0000_0003, 4'h1, 2, 0, 0, response);
        end
        begin
          while (change_edge < 0) begin
            @(negedge axil_clk);
            if (snap_rows !== rows_before) begin
              change_edge = axil_edges;
            end
          end
        end
      join
      model_write(0, 32'h0000_0003, 4'h1);
      if (change_edge != write_accept_edge) begin
        fail($sformatf("snapshot loaded at edge %0d, write accepted at edge %0d", change_edge, write_accept_edge));
      end
    end
    check_snapshot("after apply");
    check_read(0, "CTRL after apply");
    axi_write(12'h00c, 32'h0000_0099, 4'hf, 0, 0, 0, response);
    model_write(3, 32'h0000_0099, 4'hf);
    check_snapshot("write after apply");
    axi_write(12'h000, 32'h0000_0002, 4'he, 0, 0, 0, response);
    model_write(0, 32'h0000_0002, 4'he);
    check_snapshot("apply without its lane");
    axi_write(12'h000, 32'h0000_0002, 4'h1, 0, 0, 0, response);
    model_write(0, 32'h0000_0002, 4'h1);
    check_snapshot("apply with enable cleared");

    // write 1 to clear
    $display("write 1 to clear");
    @(negedge clk);
    error_set = 4'hf;
    @(negedge clk);
    error_set = 4'h0;
    check_read(1, "errors set");
    axi_write(12'h004, 32'h0000_0500, 4'h1, 0, 0, 0, response);
    check_read(1, "clear without its lane");
    begin
      int pulses_before;
      pulses_before = clear_pulses;
      axi_write(12'h004, 32'h0000_0503, 4'h3, 0, 0, 0, response);
      repeat (2) begin
        @(negedge axil_clk);
      end
      if (clear_pulses != pulses_before + 1 || clear_value != 4'h5) begin
        fail($sformatf("clear pulse count %0d value %x", clear_pulses - pulses_before, clear_value));
      end
    end
    check_read(1, "after clear");
    if (status_error !== 4'ha) begin
      fail($sformatf("errors after clear are %x", status_error));
    end
    // a new error in both cycles of the clear pulse
    fork
      begin
        axi_write(12'h004, 32'h0000_0f00, 4'h2, 0, 0, 0, response);
      end
      begin
        @(negedge clk);
        while (status_clear == 4'd0) begin
          @(negedge clk);
        end
        error_set = 4'h1;
        @(negedge clk);
        error_set = 4'h4;
        @(negedge clk);
        error_set = 4'h0;
      end
    join
    repeat (2) begin
      @(negedge axil_clk);
    end
    if (status_error !== 4'h5) begin
      fail($sformatf("errors set during the clear are %x, expected 5", status_error));
    end
    check_read(1, "set wins");

    // STATUS live bits
    @(negedge clk);
    core_busy = 1'b1;
    check_read(1, "busy");
    @(negedge clk);
    core_in_reset = 1'b1;
    check_read(1, "in reset");
    @(negedge clk);
    core_busy = 1'b0;
    core_in_reset = 1'b0;
    check_read(1, "idle");

    // kernel commands
    $display("kernel commands");
    axi_write(12'h040, 32'h0000_0605, 4'hf, 0, 0, 0, response);
    model_write(16, 32'h0000_0605, 4'hf);
    axi_write(12'h044, 32'h1234_5678, 4'hf, 0, 0, 0, response);
    model_write(17, 32'h1234_5678, 4'hf);
    axi_write(12'h048, 32'h000a_bcde, 4'hf, 0, 0, 0, response);
    model_write(18, 32'h000a_bcde, 4'hf);
    kernel_latency = 7;
    begin
      int answers_before;
      answers_before = kernel_answers;
      axi_write(12'h04c, 32'h0000_0001, 4'h1, 0, 0, 0, response);
      expect_response(response, 2'b00, "kernel write");
      if (kernel_answers != answers_before + 1) begin
        fail("kernel write was not carried out once");
      end
      if (kernel_memory[{6'd5, 3'd6}] !== {expected[18][19:0], expected[17][29:0]}) begin
        fail($sformatf("kernel memory holds %x", kernel_memory[{6'd5, 3'd6}]));
      end
    end
    check_read(19, "KCMD reads 0");
    axi_write(12'h044, 32'h0, 4'hf, 0, 0, 0, response);
    model_write(17, 32'h0, 4'hf);
    axi_write(12'h048, 32'h0, 4'hf, 0, 0, 0, response);
    model_write(18, 32'h0, 4'hf);

    // kernel read, with a read of KDATA0 while it runs
    kernel_latency = 12;
    fork
      begin
        axi_write(12'h04c, 32'h0000_0000, 4'h1, 0, 0, 0, response);
      end
      begin
        repeat (3) begin
          @(negedge axil_clk);
        end
        if (kreq !== 1'b1 || kreq_write !== 1'b0 || kreq_set !== 6'd5 || kreq_class !== 3'd6) begin
          fail("kernel read request fields");
        end
        axi_read(12'h044, 0, 0, data);
        if (data !== 32'h0) begin
          fail($sformatf("KDATA0 during a kernel read is %08x", data));
        end
      end
    join
    expect_response(response, 2'b00, "kernel read");
    expected[17] = 32'h1234_5678 & 32'h3fff_ffff;
    expected[18] = 32'h000a_bcde;
    check_read(17, "KDATA0 after kernel read");
    check_read(18, "KDATA1 after kernel read");

    // a read of KDATA0 accepted in every cycle of a kernel read, up to its response
    axi_write(12'h040, 32'h0000_0101, 4'hf, 0, 0, 0, response);
    model_write(16, 32'h0000_0101, 4'hf);
    kernel_latency = 4;
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] old_kdata;
      logic [31:0] new_kdata;
      old_kdata = expected[17];
      new_kdata = 32'(kernel_memory[{6'd1, 3'd1}]) & 32'h3fff_ffff;
      fork
        begin
          axi_write(12'h04c, 32'h0, 4'h1, 0, 0, 0, response);
        end
        begin
          axi_read(12'h044, offset, 0, data);
        end
      join
      if (read_accept_edge <= write_response_edge && data !== old_kdata) begin
        fail($sformatf("KDATA0 read at offset %0d, edge %0d, before the response at %0d gave %08x", offset,
                       read_accept_edge, write_response_edge, data));
      end
      if (read_accept_edge > write_response_edge && data !== new_kdata) begin
        fail($sformatf("KDATA0 read at offset %0d after the response gave %08x", offset, data));
      end
      $display("  KDATA0 read at edge %0d, command at %0d, response at %0d", read_accept_edge, write_accept_edge,
               write_response_edge);
      expected[17] = new_kdata;
      expected[18] = 32'(kernel_memory[{6'd1, 3'd1}] >> 30);
      check_read(17, "KDATA0 new_kdata kernel read");
      axi_write(12'h044, 32'h0, 4'hf, 0, 0, 0, response);
      model_write(17, 32'h0, 4'hf);
    end
    axi_write(12'h040, 32'h0000_0605, 4'hf, 0, 0, 0, response);
    model_write(16, 32'h0000_0605, 4'hf);

    // SLVERR while busy and in reset
    kernel_latency = 3;
    @(negedge clk);
    core_busy = 1'b1;
    axi_write(12'h04c, 32'h0000_0000, 4'h1, 0, 0, 0, response);
    expect_response(response, 2'b10, "kernel read while busy");
    check_read(17, "KDATA0 after SLVERR");
    check_read(18, "KDATA1 after SLVERR");
    begin
      int writes_before;
      writes_before = kernel_writes;
      axi_write(12'h04c, 32'h0000_0001, 4'h1, 0, 0, 0, response);
      expect_response(response, 2'b10, "kernel write while busy");
      @(negedge clk);
      core_busy = 1'b0;
      core_in_reset = 1'b1;
      axi_write(12'h04c, 32'h0000_0001, 4'h1, 0, 0, 0, response);
      expect_response(response, 2'b10, "kernel write in core reset");
      if (kernel_writes != writes_before) begin
        fail("kernel memory written by a refused command");
      end
      @(negedge clk);
      core_in_reset = 1'b0;
    end

    // KCMD without its lane is an ordinary write
    begin
      int answers_before;
      answers_before = kernel_answers;
      axi_write(12'h04c, 32'h0000_0001, 4'he, 0, 0, 0, response);
      expect_response(response, 2'b00, "KCMD without its lane");
      repeat (10) begin
        @(negedge axil_clk);
      end
      if (kernel_answers != answers_before || kreq !== 1'b0) begin
        fail("KCMD without its lane started a command");
      end
    end

    // read and write of one register at the same edge
    $display("read and write at the same edge");
    for (word = 2; word <= 18; word++) begin
      if (word < 13 || word > 15) begin
        logic [31:0] old_value;
        old_value = expected[word];
        draw(value);
        fork
          begin
            axi_write(12'(4 * word), value, 4'hf, 0, 0, 0, response);
          end
          begin
            axi_read(12'(4 * word), 0, 0, data);
          end
        join
        model_write(word, value, 4'hf);
        if (read_accept_edge != write_accept_edge) begin
          fail($sformatf("read taken at edge %0d and write at %0d", read_accept_edge, write_accept_edge));
        end
        if (data !== old_value) begin
          fail($sformatf("read of 0x%03x at the write edge gave %08x, expected %08x", 4 * word, data, old_value));
        end
        check_read(word, "after simultaneous read and write");
      end
    end

    // responses held back by the master
    axi_write(12'h00c, 32'h0000_0042, 4'hf, 0, 0, 9, response);
    model_write(3, 32'h0000_0042, 4'hf);
    axi_read(12'h00c, 0, 7, data);
    if (data !== expected[3]) begin
      fail("read with a late rready");
    end

    // a second request waiting behind a response that the master holds back
    $display("requests behind held responses");
    begin
      int taken;
      @(negedge axil_clk);
      arvalid = 1'b1;
      araddr = 12'h008;
      rready = 1'b0;
      while (!arready) begin
        @(negedge axil_clk);
      end
      @(negedge axil_clk);
      araddr = 12'h00c;
      repeat (6) begin
        @(negedge axil_clk);
      end
      if (rvalid !== 1'b1 || rdata !== expected[2]) begin
        fail("first read response lost behind a waiting request");
      end
      rready = 1'b1;
      @(negedge axil_clk);
      rready = 1'b0;
      taken = 0;
      while (taken == 0) begin
        if (arready) begin
          taken = 1;
        end
        @(negedge axil_clk);
      end
      arvalid = 1'b0;
      while (!rvalid) begin
        @(negedge axil_clk);
      end
      if (rdata !== expected[3]) begin
        fail("second read returned the wrong register");
      end
      rready = 1'b1;
      @(negedge axil_clk);
      rready = 1'b0;

      awvalid = 1'b1;
      awaddr = 12'h008;
      wvalid = 1'b1;
      wdata = 32'h0000_1111;
      wstrb = 4'hf;
      bready = 1'b0;
      while (!awready) begin
        @(negedge axil_clk);
      end
      @(negedge axil_clk);
      model_write(2, 32'h0000_1111, 4'hf);
      awaddr = 12'h00c;
      wdata = 32'h0000_0022;
      repeat (6) begin
        @(negedge axil_clk);
      end
      if (bvalid !== 1'b1) begin
        fail("first write response lost behind a waiting request");
      end
      bready = 1'b1;
      @(negedge axil_clk);
      bready = 1'b0;
      taken = 0;
      while (taken == 0) begin
        if (awready) begin
          taken = 1;
        end
        @(negedge axil_clk);
      end
      awvalid = 1'b0;
      wvalid = 1'b0;
      model_write(3, 32'h0000_0022, 4'hf);
      while (!bvalid) begin
        @(negedge axil_clk);
      end
      bready = 1'b1;
      @(negedge axil_clk);
      bready = 1'b0;
      check_read(2, "first of two writes");
      check_read(3, "second of two writes");
    end

    // reset in the middle of transactions
    $display("reset during transactions");
    @(negedge axil_clk);
    awvalid = 1'b1;
    awaddr = 12'h008;
    arvalid = 1'b1;
    araddr = 12'h00c;
    rready = 1'b0;
    repeat (4) begin
      @(negedge axil_clk);
    end
    if (rvalid !== 1'b1) begin
      fail("read not answered before the reset test");
    end
    axil_rst_n = 1'b0;
    repeat (3) begin
      @(negedge axil_clk);
    end
    if (rvalid !== 1'b0 || bvalid !== 1'b0) begin
      fail("response still valid in reset");
    end
    awvalid = 1'b0;
    arvalid = 1'b0;
    repeat (5) begin
      @(negedge axil_clk);
    end
    axil_rst_n = 1'b1;
    repeat (3) begin
      @(negedge axil_clk);
    end
    model_reset();
    check_all("reset during write address");

    // reset while a kernel command waits for its answer
    kernel_latency = 20;
    @(negedge axil_clk);
    awvalid = 1'b1;
    awaddr = 12'h04c;
    wvalid = 1'b1;
    wdata = 32'h1;
    wstrb = 4'h1;
    while (!(awready && awvalid)) begin
      @(negedge axil_clk);
    end
    @(negedge axil_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (kreq !== 1'b1) begin
      fail("kernel command not raised");
    end
    axil_reset(8);
    if (kreq !== 1'b0 || bvalid !== 1'b0) begin
      fail("kernel command survived the reset");
    end
    model_reset();
    while (kdone) begin
      @(negedge axil_clk);
    end
    kernel_latency = 3;
    axi_write(12'h04c, 32'h0, 4'h1, 0, 0, 0, response);
    expect_response(response, 2'b00, "kernel read after reset");
    expected[17] = 32'(kernel_memory[0]) & 32'h3fff_ffff;
    expected[18] = 32'(kernel_memory[0] >> 30);
    check_all("after reset during a command");

    // reset with a write response waiting
    @(negedge axil_clk);
    awvalid = 1'b1;
    awaddr = 12'h008;
    wvalid = 1'b1;
    wdata = 32'h55;
    wstrb = 4'hf;
    while (!(awready && awvalid)) begin
      @(negedge axil_clk);
    end
    @(negedge axil_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (bvalid !== 1'b1) begin
      fail("write response missing");
    end
    axil_reset(8);
    if (bvalid !== 1'b0) begin
      fail("write response survived the reset");
    end
    model_reset();
    check_all("after reset with a response waiting");

    repeat (4) begin
      @(negedge axil_clk);
    end
    $display("errors: %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
