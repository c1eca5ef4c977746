// Core side of the kernel commands.
// A command is carried out only while the engine is idle and no beat waits in the input register or enters
// the input FIFO, else it is answered at once with an error. A read takes the profile from the
// ker SRAM into kdata, and a write reads the word, replaces the profile and writes the word back. kdone follows
// the four-phase handshake with kreq, and in reset every request gets an error.
module sre_kernel_port
  import sre_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  logic          core_rst,

  // command from the register domain
  input  logic          kreq,
  input  logic          kreq_write,
  input  logic [5:0]    kreq_set,
  input  logic [2:0]    kreq_class,
  input  logic [49:0]   kreq_data,
  output logic          kdone,
  output logic          kerr,
  output logic [49:0]   kdata,

  // interlock
  input  logic          engine_idle,
  input  logic          input_busy,
  output logic          kernel_busy,
  output logic          kernel_busy_next,

  // ker SRAM port
  output logic          kmem_access,
  output logic          kmem_write,
  output logic          kmem_hi,
  output logic [5:0]    kmem_address,
  output logic [255:0]  kmem_write_data,
  input  logic [255:0]  kmem_read_data
);

  localparam int PROFILE_BITS = 50;
  localparam int WORD_BITS = 4 * PROFILE_BITS;

  typedef enum logic [1:0] {
    READ_EDGE,
    READ_DATA,
    WRITE_EDGE
  } step_t;

  step_t step;
  logic access;
  logic request;
  logic start;

  // command as taken at its start
  logic command_write;
  logic [1:0] command_slot;
  logic [PROFILE_BITS-1:0] command_data;

  assign request = kreq & !kdone & !kernel_busy;
  assign start = request & !core_rst & engine_idle & !input_busy;
  assign kernel_busy_next = start | kernel_busy;

  // profile in the word read
  logic [PROFILE_BITS-1:0] profile_read;
  logic [WORD_BITS-1:0] word_merged;

  assign profile_read = kmem_read_data[PROFILE_BITS*command_slot +: PROFILE_BITS];

  // We replace the profile through one fixed slice per class rather than a part-select at command_slot.
  // Yosys turns that part-select write into a shift by a negative amount, and its netlist then selects
  // below bit 0 of command_data, which a simulator takes as out of range and fills with X.
  always_comb begin
    word_merged = kmem_read_data[WORD_BITS-1:0];
    for (int slot = 0; slot < 4; slot++) begin
      if (command_slot == 2'(slot)) begin
        word_merged[PROFILE_BITS*slot +: PROFILE_BITS] = command_data;
      end
    end
  end

  // command steps
  always_ff @(posedge clk) begin
    if (core_rst) begin
      kernel_busy <= 1'b0;
      access <= 1'b0;
      kmem_write <= 1'b0;
      kdone <= kreq;
      kerr <= !(kdone & !kerr);
    end else begin
      if (start) begin
        kernel_busy <= 1'b1;
        access <= 1'b1;
        kmem_write <= 1'b0;
        step <= READ_EDGE;
      end else if (request) begin
        kdone <= 1'b1;
        kerr <= 1'b1;
      end else if (kdone & !kreq) begin
        kdone <= 1'b0;
      end

      if (kernel_busy) begin
        case (step)
          READ_EDGE: begin
            access <= 1'b0;
            step <= READ_DATA;
          end
          READ_DATA: begin
            if (command_write) begin
              access <= 1'b1;
              kmem_write <= 1'b1;
              step <= WRITE_EDGE;
            end else begin
              kernel_busy <= 1'b0;
              kdone <= 1'b1;
              kerr <= 1'b0;
            end
          end
          default: begin
            access <= 1'b0;
            kmem_write <= 1'b0;
            kernel_busy <= 1'b0;
            kdone <= 1'b1;
            kerr <= 1'b0;
          end
        endcase
      end
    end
  end

  // The register domain's reset can clear KSEL and KDATA while a command runs, so a command takes
  // everything it reads or writes when it starts.
  always_ff @(posedge clk) begin
    if (start) begin
      kmem_hi <= kreq_class[2];
      kmem_address <= kreq_set;
      command_slot <= kreq_class[1:0];
      command_write <= kreq_write;
      command_data <= kreq_data;
    end
  end

  // A reset that arrives with an access pending cancels its SRAM edge, so the error it reports is true.
  assign kmem_access = access & !core_rst;

  // read data and the merged word
  logic read_done;
  logic merge;
  logic kdata_clk;
  logic merge_clk;

  assign read_done = kernel_busy & (step == READ_DATA) & !command_write & !core_rst;
  assign merge = kernel_busy & (step == READ_DATA) & command_write & !core_rst;

  sre_clock_gate u_kdata_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (kdata_clk)
  );

  sre_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge kdata_clk) begin
    kdata <= profile_read;
  end

  always_ff @(posedge merge_clk) begin
    kmem_write_data[WORD_BITS-1:0] <= word_merged;
  end

  // Bits 255 to 200 of a kernel word are always written as 0.
  assign kmem_write_data[255:WORD_BITS] = '0;

endmodule
