`timescale 1ns/1ps
// AXI4 master handshake rules at the ports of Bayonne-ME.
module axi_checker
  import bayonne_bench_pkg::*;
(
  input  logic         clk,
  input  logic         checking,
  input  logic         aresetn,
  input  logic         settled,       // no reset pin has moved for a while
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rready
);

  logic active;
  logic reset_seen = 1'b0;

  // The interconnect reset lets the port drop VALID at once.
  always @(posedge clk) begin
    reset_seen <= !aresetn;
  end
  assign active = checking && aresetn && !reset_seen;

  // VALID HELD UNTIL READY
  aw_held: assert property (@(posedge clk) disable iff (!active)
    awvalid && !awready |=> awvalid && $stable({awid, awaddr, awlen, awqos}))
    else bench_error("AXI: AW withdrawn or changed before AWREADY");

  w_held: assert property (@(posedge clk) disable iff (!active)
    wvalid && !wready |=> wvalid && $stable({wdata, wstrb, wlast}))
    else bench_error("AXI: W withdrawn or changed before WREADY");

  ar_held: assert property (@(posedge clk) disable iff (!active)
    arvalid && !arready |=> arvalid && $stable({arid, araddr, arlen, arqos}))
    else bench_error("AXI: AR withdrawn or changed before ARREADY");

  // RESPONSE CHANNELS ALWAYS TAKEN
  responses_taken: assert property (@(posedge clk) disable iff (!active || !settled)
    bready && rready)
    else bench_error("AXI: BREADY or RREADY low outside reset");

  // QOS FROM THE REGISTER
  always @(posedge clk) begin
    if (active && qos_expected >= 0) begin
      if (awvalid && awready && awqos != 4'(qos_expected)) begin
        bench_error($sformatf("AXI: AWQOS %0d, QOS register gives %0d", awqos, qos_expected & 15));
      end
      if (arvalid && arready && arqos != 4'(qos_expected >> 4)) begin
        bench_error($sformatf("AXI: ARQOS %0d, QOS register gives %0d", arqos, qos_expected >> 4));
      end
    end
  end

  // QUIET IN INTERCONNECT RESET
  always @(posedge clk) begin
    if (checking && !aresetn && reset_seen && (awvalid || wvalid || arvalid)) begin
      bench_error("AXI: VALID high during the interconnect reset");
    end
  end

endmodule
