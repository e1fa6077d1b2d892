// Two-clock 128 x 64 sample ring wrapper: writes on wclk, reads on rclk.
module ring_ram_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,   // valid in the cycle after a read
  input  logic        scan_en
);

  // CLOCK GATES
  // Each port is clocked in its own domain only in cycles that access it.
  logic wgclk;
  logic rgclk;

  clock_gate u_write_gate (
    .clk     (wclk),
    .en      (wen),
    .test_en (scan_en),
    .gclk    (wgclk)
  );

  clock_gate u_read_gate (
    .clk     (rclk),
    .en      (ren),
    .test_en (scan_en),
    .gclk    (rgclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wgclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rgclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
