// Kernel sets: one set a word, classes 0-3 in u_ker_lo and 4-7 in u_ker_hi.
// While the engine runs, both banks are read at every advance for the set of the column that enters the
// render window next, and the taps in use are registered in a west and an east copy. While it is idle, the
// kernel port owns the banks.
module sre_kernel_memory
  import sre_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        memory_centre,
  input  logic                        advance_west,
  input  logic                        advance_east,
  input  logic [5:0]                  read_address,
  input  logic                        kmem_access,
  input  logic                        kmem_write,
  input  logic                        kmem_hi,
  input  logic [5:0]                  kmem_address,
  input  logic [255:0]                kmem_write_data,
  output logic [255:0]                kmem_read_data,
  output logic [KSET_BITS-1:0]        kset_west,
  output logic [KSET_BITS-1:0]        kset_east
);

  localparam int CLASS_FIELD = 5 * COEF_BITS;

  // bank access
  logic enable_lo;
  logic enable_hi;
  logic [5:0] address;
  logic [255:0] read_lo;
  logic [255:0] read_hi;

  assign enable_lo = memory_centre || (kmem_access && !kmem_hi);
  assign enable_hi = memory_centre || (kmem_access && kmem_hi);
  assign address = kmem_access ? kmem_address : read_address;

  sre_sram u_ker_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_lo),
    .write      (kmem_write && kmem_access),
    .address    (address),
    .write_data (kmem_write_data),
    .read_data  (read_lo)
  );

  sre_sram u_ker_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable_hi),
    .write      (kmem_write && kmem_access),
    .address    (address),
    .write_data (kmem_write_data),
    .read_data  (read_hi)
  );

  // bank last used by the kernel port
  logic access_clk;
  logic read_from_hi;

  sre_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (kmem_access),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    read_from_hi <= kmem_hi;
  end

  assign kmem_read_data = read_from_hi ? read_hi : read_lo;

  // taps in use, t = TAP_FIRST + i stored at 10(t+2)
  logic [KSET_BITS-1:0] taps;

  always_comb begin
    for (int class_index = 0; class_index < 8; class_index++) begin
      for (int tap = 0; tap < PROFILE_TAPS; tap++) begin
        if (class_index < 4) begin
          taps[COEF_BITS*(class_index*PROFILE_TAPS+tap) +: COEF_BITS] = read_lo[CLASS_FIELD*class_index + COEF_BITS*(TAP_FIRST+tap+2) +: COEF_BITS];
        end else begin
          taps[COEF_BITS*(class_index*PROFILE_TAPS+tap) +: COEF_BITS] = read_hi[CLASS_FIELD*(class_index-4) + COEF_BITS*(TAP_FIRST+tap+2) +: COEF_BITS];
        end
      end
    end
  end

  // west and east copies
  logic west_clk;
  logic east_clk;

  sre_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (advance_west),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  sre_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (advance_east),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    kset_west <= taps;
  end

  always_ff @(posedge east_clk) begin
    kset_east <= taps;
  end

endmodule
