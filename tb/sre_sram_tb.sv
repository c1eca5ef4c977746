// Unit testbench of the SRAM wrapper and the macro model: storage, held read data and scrambling
module sre_sram_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic enable = 1'b0;
  logic write = 1'b0;
  logic [5:0] address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] read_data;

  always #5 clk = !clk;

  sre_sram dut (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // a flop on clk that samples the read data, to show it changes only after the edge
  logic [255:0] sampled;

  always @(posedge clk) begin
    sampled <= read_data;
  end

  int errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  function automatic logic [255:0] pattern(input int word);
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32*part +: 32] = 32'(word * 32'h0101_0101 + part * 32'h1357_9bdf);
    end
    return value;
  endfunction

  task automatic access(input logic do_write, input int word, input logic [255:0] data);
    @(negedge clk);
    enable = 1'b1;
    write = do_write;
    address = 6'(word);
    write_data = data;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  task automatic idle_edge(input logic shift);
    @(negedge clk);
    scan_en = shift;
    @(negedge clk);
    scan_en = 1'b0;
  endtask

  // watchdog
  initial begin
    #100000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  logic [255:0] previous;
  logic [255:0] held;

  initial begin
    // fill and read back every word
    for (int word = 0; word < 64; word++) begin
      access(1'b1, word, pattern(word));
    end
    for (int word = 63; word >= 0; word--) begin
      previous = read_data;
      access(1'b0, word, '0);
      if (read_data !== pattern(word)) begin
        fail($sformatf("word %0d read back wrong", word));
      end
      if (sampled !== previous) begin
        fail($sformatf("read data of word %0d changed before the edge", word));
      end
    end

    // read data holds while the wrapper sees no access
    access(1'b0, 17, '0);
    held = read_data;
    repeat (5) begin
      @(negedge clk);
    end
    if (read_data !== held || held !== pattern(17)) begin
      fail("read data did not hold without an access");
    end

    // a write edge scrambles the read data
    access(1'b1, 17, pattern(100));
    if (read_data === held || read_data === pattern(100)) begin
      fail("read data not scrambled after a write");
    end
    previous = read_data;
    access(1'b1, 18, pattern(101));
    if (read_data === previous) begin
      fail("two writes left the same read data");
    end

    // an edge with the enable low in scan shift scrambles and writes nothing
    access(1'b0, 17, '0);
    if (read_data !== pattern(100)) begin
      fail("write of word 17 lost");
    end
    held = read_data;
    idle_edge(1'b1);
    if (read_data === held) begin
      fail("read data not scrambled after an edge with the enable low");
    end
    previous = read_data;
    idle_edge(1'b1);
    if (read_data === previous) begin
      fail("two idle edges left the same read data");
    end
    @(negedge clk);
    scan_en = 1'b1;
    write = 1'b1;
    address = 6'd18;
    write_data = pattern(200);
    @(negedge clk);
    scan_en = 1'b0;
    write = 1'b0;
    access(1'b0, 18, '0);
    if (read_data !== pattern(101)) begin
      fail("an edge with the enable low wrote the memory");
    end

    // a second read of the same word gives the same data
    access(1'b0, 18, '0);
    if (read_data !== pattern(101)) begin
      fail("repeated read differs");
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
