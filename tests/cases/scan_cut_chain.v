// Eight short scan chains, of which chain 3 is cut, chain 5 has an extra inverter and chain 6 is one flop short of its report.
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

  wire tie_low;
  wire core_gated;

  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
  ICGx1_ASAP7_75t_R u_gate (.GCLK(core_gated), .ENA(tie_low), .SE(scan_en), .CLK(clk_core));

  // CHAIN 0
  wire [3:0] chain0_q;
  SDFHx1_ASAP7_75t_R chain0_flop0 (.QN(chain0_q[0]), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .CLK(fwd_clk));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.QN(chain0_q[1]), .D(tie_low), .SE(scan_en), .SI(chain0_q[0]), .CLK(fwd_clk));
  SDFHx1_ASAP7_75t_R chain0_flop2 (.QN(chain0_q[2]), .D(tie_low), .SE(scan_en), .SI(chain0_q[1]), .CLK(fwd_clk));
  SDFHx1_ASAP7_75t_R chain0_flop3 (.QN(chain0_q[3]), .D(tie_low), .SE(scan_en), .SI(chain0_q[2]), .CLK(fwd_clk));
  assign scan_out[0] = chain0_q[3];

  // CHAIN 1
  wire [4:0] chain1_q;
  SDFHx1_ASAP7_75t_R chain1_flop0 (.QN(chain1_q[0]), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .CLK(hclk));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.QN(chain1_q[1]), .D(tie_low), .SE(scan_en), .SI(chain1_q[0]), .CLK(hclk));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.QN(chain1_q[2]), .D(tie_low), .SE(scan_en), .SI(chain1_q[1]), .CLK(hclk));
  SDFHx1_ASAP7_75t_R chain1_flop3 (.QN(chain1_q[3]), .D(tie_low), .SE(scan_en), .SI(chain1_q[2]), .CLK(hclk));
  SDFHx1_ASAP7_75t_R chain1_flop4 (.QN(chain1_q[4]), .D(tie_low), .SE(scan_en), .SI(chain1_q[3]), .CLK(hclk));
  assign scan_out[1] = chain1_q[4];

  // CHAIN 2
  wire [2:0] chain2_q;
  SDFHx1_ASAP7_75t_R chain2_flop0 (.QN(chain2_q[0]), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.QN(chain2_q[1]), .D(tie_low), .SE(scan_en), .SI(chain2_q[0]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain2_flop2 (.QN(chain2_q[2]), .D(tie_low), .SE(scan_en), .SI(chain2_q[1]), .CLK(clk_core));
  assign scan_out[2] = chain2_q[2];

  // CHAIN 3
  wire [5:0] chain3_q;
  SDFHx1_ASAP7_75t_R chain3_flop0 (.QN(chain3_q[0]), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.QN(chain3_q[1]), .D(tie_low), .SE(scan_en), .SI(chain3_q[0]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain3_flop2 (.QN(chain3_q[2]), .D(tie_low), .SE(scan_en), .SI(chain3_q[1]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain3_flop3 (.QN(chain3_q[3]), .D(tie_low), .SE(scan_en), .SI(tie_low), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain3_flop4 (.QN(chain3_q[4]), .D(tie_low), .SE(scan_en), .SI(chain3_q[3]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain3_flop5 (.QN(chain3_q[5]), .D(tie_low), .SE(scan_en), .SI(chain3_q[4]), .CLK(clk_core));
  assign scan_out[3] = chain3_q[5];

  // CHAIN 4
  wire [3:0] chain4_q;
  SDFHx1_ASAP7_75t_R chain4_flop0 (.QN(chain4_q[0]), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .CLK(core_gated));
  SDFHx1_ASAP7_75t_R chain4_flop1 (.QN(chain4_q[1]), .D(tie_low), .SE(scan_en), .SI(chain4_q[0]), .CLK(core_gated));
  SDFHx1_ASAP7_75t_R chain4_flop2 (.QN(chain4_q[2]), .D(tie_low), .SE(scan_en), .SI(chain4_q[1]), .CLK(core_gated));
  SDFHx1_ASAP7_75t_R chain4_flop3 (.QN(chain4_q[3]), .D(tie_low), .SE(scan_en), .SI(chain4_q[2]), .CLK(core_gated));
  assign scan_out[4] = chain4_q[3];

  // CHAIN 5
  wire [4:0] chain5_q;
  wire chain5_link;
  SDFHx1_ASAP7_75t_R chain5_flop0 (.QN(chain5_q[0]), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain5_flop1 (.QN(chain5_q[1]), .D(tie_low), .SE(scan_en), .SI(chain5_q[0]), .CLK(clk_core));
  INVx1_ASAP7_75t_R chain5_inverter (.Y(chain5_link), .A(chain5_q[1]));
  SDFHx1_ASAP7_75t_R chain5_flop2 (.QN(chain5_q[2]), .D(tie_low), .SE(scan_en), .SI(chain5_link), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain5_flop3 (.QN(chain5_q[3]), .D(tie_low), .SE(scan_en), .SI(chain5_q[2]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain5_flop4 (.QN(chain5_q[4]), .D(tie_low), .SE(scan_en), .SI(chain5_q[3]), .CLK(clk_core));
  assign scan_out[5] = chain5_q[4];

  // CHAIN 6
  wire [2:0] chain6_q;
  SDFHx1_ASAP7_75t_R chain6_flop0 (.QN(chain6_q[0]), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain6_flop1 (.QN(chain6_q[1]), .D(tie_low), .SE(scan_en), .SI(chain6_q[0]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain6_flop2 (.QN(chain6_q[2]), .D(tie_low), .SE(scan_en), .SI(chain6_q[1]), .CLK(clk_core));
  assign scan_out[6] = chain6_q[2];

  // CHAIN 7
  wire [3:0] chain7_q;
  wire chain7_link;
  SDFHx1_ASAP7_75t_R chain7_flop0 (.QN(chain7_q[0]), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain7_flop1 (.QN(chain7_q[1]), .D(tie_low), .SE(scan_en), .SI(chain7_q[0]), .CLK(clk_core));
  BUFx2_ASAP7_75t_R chain7_hold (.Y(chain7_link), .A(chain7_q[1]));
  SDFHx1_ASAP7_75t_R chain7_flop2 (.QN(chain7_q[2]), .D(tie_low), .SE(scan_en), .SI(chain7_link), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R chain7_flop3 (.QN(chain7_q[3]), .D(tie_low), .SE(scan_en), .SI(chain7_q[2]), .CLK(clk_core));
  assign scan_out[7] = chain7_q[3];

endmodule
