module scan_enable_bad (clk, scan_en, test_mode, d, si, q);
 input clk;
 input scan_en;
 input test_mode;
 input d;
 input si;
 output q;
 wire se_buffered;
 wire q0;
 wire q1;
 wire q2;
 wire se_inverted;
 wire tie_low;
 wire gated_clock;
 wire open_gated_clock;
 INVx2_ASAP7_75t_R enable_inverter (.A(scan_en),
    .Y(se_inverted));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(se_buffered));
 SDFHx1_ASAP7_75t_R good_flop (.CLK(clk),
    .QN(q0),
    .D(d),
    .SE(se_buffered),
    .SI(si));
 SDFHx1_ASAP7_75t_R wrong_enable (.CLK(clk),
    .QN(q1),
    .D(d),
    .SE(test_mode),
    .SI(q0));
 SDFHx1_ASAP7_75t_R open_enable (.CLK(clk),
    .QN(q2),
    .D(d),
    .SI(q1));
 SDFHx1_ASAP7_75t_R inverted_enable (.CLK(clk),
    .QN(q),
    .D(d),
    .SE(se_inverted),
    .SI(q2));
 TIELOx1_ASAP7_75t_R enable_tie (.L(tie_low));
 ICGx1_ASAP7_75t_R good_gate (.CLK(clk),
    .ENA(d),
    .SE(se_buffered),
    .GCLK(gated_clock));
 ICGx1_ASAP7_75t_R tied_gate (.CLK(clk),
    .ENA(d),
    .SE(tie_low),
    .GCLK(open_gated_clock));
endmodule
