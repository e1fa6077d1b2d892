// Control outputs from reset flops, except res_valid behind a clock gate that reset closes and ahb_hresp left undriven.
module bayonne_me (
  input          clk_core,
  input          fwd_clk,
  input          hclk,
  input          core_rst_n,
  input          fwd_rst_n,
  input          hrst_n,
  input  [10:0]  link_lane0,
  input  [10:0]  link_lane1,
  input          axi_aresetn,
  output [3:0]   axi_awid,
  output [39:0]  axi_awaddr,
  output [7:0]   axi_awlen,
  output [3:0]   axi_awqos,
  output         axi_awvalid,
  input          axi_awready,
  output [127:0] axi_wdata,
  output [15:0]  axi_wstrb,
  output         axi_wlast,
  output         axi_wvalid,
  input          axi_wready,
  input  [3:0]   axi_bid,
  input  [1:0]   axi_bresp,
  input          axi_bvalid,
  output         axi_bready,
  output [3:0]   axi_arid,
  output [39:0]  axi_araddr,
  output [7:0]   axi_arlen,
  output [3:0]   axi_arqos,
  output         axi_arvalid,
  input          axi_arready,
  input  [3:0]   axi_rid,
  input  [127:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast,
  input          axi_rvalid,
  output         axi_rready,
  output         res_valid,
  input          res_ready,
  output [63:0]  res_data,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  output         irq,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  wire tie_high;
  wire core_rst;
  wire start;
  wire start_next;
  wire core_gated;
  wire valid_next;
  wire ready_next;

  TIEHIx1_ASAP7_75t_R u_tie (.H(tie_high));
  INVx1_ASAP7_75t_R u_core_rst (.Y(core_rst), .A(core_rst_n));

  // GATED RESULT VALID
  // The gate's enable is not ORed with the reset, so the first reset edge
  // closes the gate and res_valid is never reset.
  OR2x2_ASAP7_75t_R u_start_next (.Y(start_next), .A(core_rst), .B(tie_high));
  DFFHQNx1_ASAP7_75t_R u_start (.QN(start), .D(start_next), .CLK(clk_core));
  ICGx1_ASAP7_75t_R u_gate (.GCLK(core_gated), .ENA(start), .SE(scan_en), .CLK(clk_core));
  OR2x2_ASAP7_75t_R u_valid_next (.Y(valid_next), .A(core_rst), .B(tie_high));
  DFFHQNx1_ASAP7_75t_R u_res_valid (.QN(res_valid), .D(valid_next), .CLK(core_gated));

  // AXI4 CONTROLS
  DFFHQNx1_ASAP7_75t_R u_awvalid (.QN(axi_awvalid), .D(tie_high), .CLK(clk_core));
  DFFHQNx1_ASAP7_75t_R u_wvalid (.QN(axi_wvalid), .D(tie_high), .CLK(clk_core));
  DFFHQNx1_ASAP7_75t_R u_arvalid (.QN(axi_arvalid), .D(tie_high), .CLK(clk_core));
  INVx1_ASAP7_75t_R u_ready_next (.Y(ready_next), .A(axi_aresetn));
  DFFHQNx1_ASAP7_75t_R u_bready (.QN(axi_bready), .D(ready_next), .CLK(clk_core));
  DFFHQNx1_ASAP7_75t_R u_rready (.QN(axi_rready), .D(ready_next), .CLK(clk_core));

  // AHB-LITE CONTROLS
  // ahb_hresp is left undriven.
  DFFHQNx1_ASAP7_75t_R u_irq (.QN(irq), .D(tie_high), .CLK(hclk));
  BUFx2_ASAP7_75t_R u_hreadyout (.Y(ahb_hreadyout), .A(tie_high));

endmodule
