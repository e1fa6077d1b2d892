// Single-port 256 x 128 SRAM wrapper.
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata   // valid in the cycle after a read
);

  // CLOCK GATE
  // The macro is clocked only in cycles that access it. It holds no state
  // that a reset clears, so the enable takes no reset term.
  logic gclk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
