module clock_gate_banks_bad (clk, scan_en, load, d, q);
 input clk;
 input scan_en;
 input load;
 input [3:0] d;
 output [3:0] q;
 wire gated_clock;
 wire gated_clock_buffered;
 wire idle_clock;
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clk),
    .ENA(load),
    .SE(scan_en),
    .GCLK(gated_clock));
 BUFx4_ASAP7_75t_L clkbuf_0_gated (.A(gated_clock),
    .Y(gated_clock_buffered));
 SDFHx1_ASAP7_75t_R \u_bank.value[0]$_DFFE_PP_  (.CLK(gated_clock_buffered),
    .QN(q[0]),
    .D(d[0]),
    .SE(scan_en),
    .SI(d[3]));
 SDFHx1_ASAP7_75t_R \u_bank.value[1]$_DFFE_PP_  (.CLK(gated_clock_buffered),
    .QN(q[1]),
    .D(d[1]),
    .SE(scan_en),
    .SI(q[0]));
 SDFHx1_ASAP7_75t_R \u_bank.value[2]$_DFFE_PP_  (.CLK(gated_clock),
    .QN(q[2]),
    .D(d[2]),
    .SE(scan_en),
    .SI(q[1]));
 SDFHx1_ASAP7_75t_R \u_bank.value[3]$_DFFE_PP_  (.CLK(gated_clock),
    .QN(q[3]),
    .D(d[3]),
    .SE(scan_en),
    .SI(q[2]));
 ICGx1_ASAP7_75t_R \clockgate$_2  (.CLK(clk),
    .ENA(load),
    .SE(scan_en),
    .GCLK(idle_clock));
endmodule
