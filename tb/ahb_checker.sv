`timescale 1ns/1ps
// AHB-Lite slave response rules of the register port.
module ahb_checker
  import bayonne_bench_pkg::*;
(
  input  logic        hclk,
  input  logic        checking,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp
);

  typedef enum int {
    PHASE_NONE,
    PHASE_READ,
    PHASE_WRITE
  } phase_t;

  // TWO-CYCLE ERROR RESPONSE
  error_second: assert property (@(posedge hclk) disable iff (!checking)
    hresp && !hreadyout |=> hresp && hreadyout)
    else bench_error("AHB: ERROR response not completed in its second cycle");

  phase_t phase;
  int waits = 0;
  bit error_first = 1'b0;               // first cycle of an ERROR response seen

  always @(posedge hclk) begin
    if (!checking) begin
      phase = PHASE_NONE;
      waits = 0;
      error_first = 1'b0;
    end else begin
      if (hreadyout === 1'bx || hresp === 1'bx) begin
        bench_error("AHB: HREADYOUT or HRESP unknown");
      end

      // RESPONSE OF THE DATA PHASE
      if (phase == PHASE_NONE) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          bench_error($sformatf("AHB: IDLE data phase answered with HREADYOUT %b HRESP %b", hreadyout, hresp));
        end
      end else if (hreadyout !== 1'b1) begin
        if (hresp === 1'b1) begin
          if (error_first) begin
            bench_error("AHB: ERROR response longer than two cycles");
          end
          error_first = 1'b1;
        end else if (error_first) begin
          bench_error("AHB: ERROR response withdrawn after its first cycle");
        end
        waits++;
      end else begin
        if (hresp === 1'b1) begin
          if (!error_first) begin
            bench_error("AHB: ERROR response without its first cycle");
          end
        end else begin
          if (error_first) begin
            bench_error("AHB: ERROR response ended with OKAY");
          end
          if (phase == PHASE_READ && waits != 1) begin
            bench_error($sformatf("AHB: read took %0d wait states", waits));
          end
          if (phase == PHASE_WRITE && waits != 0) begin
            bench_error($sformatf("AHB: write took %0d wait states", waits));
          end
        end
      end

      // NEXT DATA PHASE
      if (hready === 1'b1) begin
        if (hsel && htrans[1]) begin
          phase = hwrite ? PHASE_WRITE : PHASE_READ;
        end else begin
          phase = PHASE_NONE;
        end
        waits = 0;
        error_first = 1'b0;
      end
    end
  end

endmodule
