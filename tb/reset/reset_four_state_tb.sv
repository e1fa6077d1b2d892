`timescale 1ns/1ps
// Four-state reset of a netlist from unknown flops, with every control output watched.
module reset_four_state_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FWD_PERIOD = 1.25;
  localparam realtime H_PERIOD = 2.5;
  localparam int SETTLE_CYCLES = 400;    // core cycles after each reset

  // DESIGN PORTS
  logic                clk_core = 1'b0;
  logic                fwd_clk = 1'b0;
  logic                hclk = 1'b0;
  logic                core_rst_n = 1'bx;
  logic                fwd_rst_n = 1'bx;
  logic                hrst_n = 1'bx;
  logic                axi_aresetn = 1'bx;
  logic [10:0]         link_lane0 = 'x;
  logic [10:0]         link_lane1 = 'x;
  logic [3:0]          axi_awid;
  logic [39:0]         axi_awaddr;
  logic [7:0]          axi_awlen;
  logic [3:0]          axi_awqos;
  logic                axi_awvalid;
  logic                axi_awready = 1'bx;
  logic [127:0]        axi_wdata;
  logic [15:0]         axi_wstrb;
  logic                axi_wlast;
  logic                axi_wvalid;
  logic                axi_wready = 1'bx;
  logic [3:0]          axi_bid = 'x;
  logic [1:0]          axi_bresp = 'x;
  logic                axi_bvalid = 1'bx;
  logic                axi_bready;
  logic [3:0]          axi_arid;
  logic [39:0]         axi_araddr;
  logic [7:0]          axi_arlen;
  logic [3:0]          axi_arqos;
  logic                axi_arvalid;
  logic                axi_arready = 1'bx;
  logic [3:0]          axi_rid = 'x;
  logic [127:0]        axi_rdata = 'x;
  logic [1:0]          axi_rresp = 'x;
  logic                axi_rlast = 1'bx;
  logic                axi_rvalid = 1'bx;
  logic                axi_rready;
  logic                res_valid;
  logic                res_ready = 1'bx;
  logic [63:0]         res_data;
  logic                ahb_hsel = 1'bx;
  logic [11:0]         ahb_haddr = 'x;
  logic [1:0]          ahb_htrans = 'x;
  logic                ahb_hwrite = 1'bx;
  logic [2:0]          ahb_hsize = 'x;
  logic [2:0]          ahb_hburst = 'x;
  logic [3:0]          ahb_hprot = 'x;
  logic [31:0]         ahb_hwdata = 'x;
  logic                ahb_hready = 1'bx;
  logic                ahb_hreadyout;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hresp;
  logic                irq;
  logic                test_mode = 1'bx;
  logic                scan_en = 1'bx;
  logic [7:0]          scan_in = 'x;
  logic [7:0]          scan_out;

  bayonne_me dut (.*);

  // CLOCKS
  // Odd phase offsets keep the three domains from lining up.
  initial begin
    #0.31;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    #0.53;
    forever #(FWD_PERIOD / 2) fwd_clk = !fwd_clk;
  end

  initial begin
    #0.97;
    forever #(H_PERIOD / 2) hclk = !hclk;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;
  logic [CONTROLS-1:0] control;
  string control_name[CONTROLS] = '{"axi_awvalid", "axi_wvalid", "axi_bready", "axi_arvalid",
                                    "axi_rready", "res_valid", "ahb_hreadyout", "ahb_hresp",
                                    "irq", "axi_wlast"};

  assign control = {axi_wlast, irq, ahb_hresp, ahb_hreadyout, res_valid, axi_rready,
                    axi_arvalid, axi_bready, axi_wvalid, axi_awvalid};

  // axi_wlast is checked only while axi_wvalid is high, as AXI4 reads it.
  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = $isunknown(control[i]);
    end
    if (axi_wvalid !== 1'b1) begin
      unknown[CONTROLS-1] = 1'b0;
    end
    return unknown;
  endfunction

  // CHECKING
  bit checking = 0;
  int errors = 0;
  int samples = 0;
  int reported[CONTROLS];
  realtime known_since[CONTROLS] = '{default: -1.0};
  string phase = "power-up";

  task automatic check_controls(string clock_name);
    logic [CONTROLS-1:0] unknown;

    unknown = unknown_controls();
    foreach (known_since[i]) begin
      if (unknown[i]) begin
        known_since[i] = -1.0;
      end else if (known_since[i] < 0) begin
        known_since[i] = $realtime;
      end
    end
    if (!checking) begin
      return;
    end
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i]) begin
        if (reported[i] < 3) begin
          $error("%s is %b at %0.3f ns (%s edge, %s)", control_name[i], control[i], $realtime,
                 clock_name, phase);
        end
        reported[i]++;
        errors++;
      end
    end
  endtask

  always @(posedge clk_core) check_controls("clk_core");
  always @(posedge fwd_clk) check_controls("fwd_clk");
  always @(posedge hclk) check_controls("hclk");

  // RESET SEQUENCES
  // A pin is held low for the two domain clock edges that the specification
  // asks for and no longer, and released between edges.
  task automatic pulse_reset(ref logic pin, ref logic clock, input realtime period);
    pin = 1'b0;
    repeat (2) @(posedge clock);
    #(period / 4);
    pin = 1'b1;
  endtask

  task automatic settle(ref logic clock);
    repeat (4) @(posedge clock);
  endtask

  task automatic run_alone(string name, ref logic pin, ref logic clock, input realtime period);
    phase = {name, " alone"};
    #0.17;
    pulse_reset(pin, clock, period);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
  endtask

  initial begin
    realtime asserted;
    realtime released;

    // Everything, the inputs and the reset pins too, is unknown for the first
    // nanoseconds, while the clocks already run.
    #3.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    link_lane0 = 11'h400;
    link_lane1 = 11'h400;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    axi_arready = 1'b1;
    axi_bvalid = 1'b0;
    axi_rvalid = 1'b0;
    res_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    asserted = $realtime;

    // Power-up: all four pins asserted together
    fork
      pulse_reset(axi_aresetn, clk_core, CORE_PERIOD);
      pulse_reset(core_rst_n, clk_core, CORE_PERIOD);
      pulse_reset(fwd_rst_n, fwd_clk, FWD_PERIOD);
      pulse_reset(hrst_n, hclk, H_PERIOD);
    join
    released = $realtime;
    $display("power-up reset: pins low from %0.2f ns to %0.2f ns", asserted, released);
    fork
      settle(clk_core);
      settle(fwd_clk);
      settle(hclk);
    join
    checking = 1;
    $display("checking from %0.2f ns", $realtime);
    for (int i = 0; i < CONTROLS - 1; i++) begin
      if (known_since[i] >= 0) begin
        $display("  %s known since %0.2f ns", control_name[i], known_since[i]);
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // Each reset alone
    run_alone("core_rst_n", core_rst_n, clk_core, CORE_PERIOD);
    run_alone("fwd_rst_n", fwd_rst_n, fwd_clk, FWD_PERIOD);
    run_alone("hrst_n", hrst_n, hclk, H_PERIOD);
    run_alone("axi_aresetn", axi_aresetn, clk_core, CORE_PERIOD);

    $display("%0d clock edges checked, %0d unknown control outputs seen", samples, errors);
    if (errors == 0 && samples > 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
