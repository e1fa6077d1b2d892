`timescale 1ns/1ps
// Scan shift through every chain of a netlist, judged against the chain report.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 128;           // shifts beyond the longest chain
  localparam realtime PERIOD = 10.0;     // 100 MHz test clock

  // DESIGN PORTS
  logic                scan_clk = 1'b0;
  logic                clk_core;
  logic                fwd_clk;
  logic                hclk;
  logic                core_rst_n = 1'b1;
  logic                fwd_rst_n = 1'b1;
  logic                hrst_n = 1'b1;
  logic                axi_aresetn = 1'b1;
  logic [10:0]         link_lane0 = 11'h400;
  logic [10:0]         link_lane1 = 11'h400;
  logic [3:0]          axi_awid;
  logic [39:0]         axi_awaddr;
  logic [7:0]          axi_awlen;
  logic [3:0]          axi_awqos;
  logic                axi_awvalid;
  logic                axi_awready = 1'b0;
  logic [127:0]        axi_wdata;
  logic [15:0]         axi_wstrb;
  logic                axi_wlast;
  logic                axi_wvalid;
  logic                axi_wready = 1'b0;
  logic [3:0]          axi_bid = '0;
  logic [1:0]          axi_bresp = '0;
  logic                axi_bvalid = 1'b0;
  logic                axi_bready;
  logic [3:0]          axi_arid;
  logic [39:0]         axi_araddr;
  logic [7:0]          axi_arlen;
  logic [3:0]          axi_arqos;
  logic                axi_arvalid;
  logic                axi_arready = 1'b0;
  logic [3:0]          axi_rid = '0;
  logic [127:0]        axi_rdata = '0;
  logic [1:0]          axi_rresp = '0;
  logic                axi_rlast = 1'b0;
  logic                axi_rvalid = 1'b0;
  logic                axi_rready;
  logic                res_valid;
  logic                res_ready = 1'b0;
  logic [63:0]         res_data;
  logic                ahb_hsel = 1'b0;
  logic [11:0]         ahb_haddr = '0;
  logic [1:0]          ahb_htrans = '0;
  logic                ahb_hwrite = 1'b0;
  logic [2:0]          ahb_hsize = 3'd2;
  logic [2:0]          ahb_hburst = '0;
  logic [3:0]          ahb_hprot = '0;
  logic [31:0]         ahb_hwdata = '0;
  logic                ahb_hready = 1'b1;
  logic                ahb_hreadyout;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hresp;
  logic                irq;
  logic                test_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  // SHIFT MODE CLOCKING
  // The tester drives one clock into all three clock pins. Resets stay
  // released, since the scan flops have none and test_mode bypasses the
  // synchronizers. The clock gates take scan_en on SE, so they pass the clock.
  assign clk_core = scan_clk;
  assign fwd_clk = scan_clk;
  assign hclk = scan_clk;

  bayonne_me dut (.*);

  // CHAIN REPORT
  int expected_length[CHAINS];
  int listed_flops[CHAINS];
  int errors = 0;

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  task automatic read_chain_report(string path);
    int file;
    string line;
    int chain;
    int length;
    int current = -1;
    int line_number = 0;

    foreach (expected_length[c]) begin
      expected_length[c] = -1;
      listed_flops[c] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain report %s", path);
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 2 && line.substr(0, 1) == "  ") begin
        if (current < 0) begin
          fail($sformatf("%s:%0d: flop before any chain line", path, line_number));
        end else begin
          listed_flops[current]++;
        end
      end else if ($sscanf(line, "chain %d %d", chain, length) == 2 && chain >= 0 && chain < CHAINS) begin
        if (expected_length[chain] >= 0) begin
          fail($sformatf("%s:%0d: chain %0d listed twice", path, line_number, chain));
        end
        expected_length[chain] = length;
        current = chain;
      end else begin
        fail($sformatf("%s:%0d: unparsed line: %s", path, line_number, line));
      end
    end
    $fclose(file);
    foreach (expected_length[c]) begin
      if (expected_length[c] <= 0) begin
        fail($sformatf("chain %0d is missing from %s", c, path));
      end else if (listed_flops[c] != expected_length[c]) begin
        fail($sformatf("chain %0d: the report gives %0d flops but lists %0d", c, expected_length[c], listed_flops[c]));
      end
    end
  endtask

  // PATTERNS
  // Each chain gets its own 16-bit LFSR sequence, so a wrong delay or a
  // swapped chain cannot match by chance.
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT AND COMPARE
  initial begin
    string chain_path;
    int shifts;
    logic [15:0] state[CHAINS];
    logic pattern[CHAINS][$];
    logic observed[CHAINS][$];
    int first_known;
    int compared;
    int agreeing;
    int true_matches;
    int inverted_matches;
    logic inverting;
    logic observed_inverting;
    realtime started;

    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "no +chains=PATH given");
    end
    read_chain_report(chain_path);
    shifts = 0;
    foreach (expected_length[c]) begin
      if (expected_length[c] > shifts) begin
        shifts = expected_length[c];
      end
      state[c] = 16'hace1 ^ (16'(c) * 16'h1f35);
    end
    shifts += MARGIN;
    $display("shifting %0d cycles at %0.1f ns", shifts, PERIOD);
    started = $realtime;

    // Outputs are sampled and inputs change in the low phase, ahead of each
    // rising edge.
    for (int k = 0; k < shifts; k++) begin
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c].push_back(scan_out[c]);
        scan_in[c] = state[c][0];
        pattern[c].push_back(state[c][0]);
        state[c] = lfsr_step(state[c]);
      end
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    // Every SDFH stage inverts SI to QN, so a chain of odd length inverts.
    for (int c = 0; c < CHAINS; c++) begin
      first_known = -1;
      for (int k = 0; k < shifts; k++) begin
        if (!$isunknown(observed[c][k])) begin
          first_known = k;
          break;
        end
      end
      if (first_known < 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] stays unknown for %0d shifts", c, c, shifts));
        continue;
      end
      compared = shifts - first_known;
      true_matches = 0;
      inverted_matches = 0;
      for (int k = first_known; k < shifts; k++) begin
        true_matches += (observed[c][k] === pattern[c][k - first_known]);
        inverted_matches += (observed[c][k] === !pattern[c][k - first_known]);
      end
      inverting = expected_length[c] % 2;
      agreeing = inverting ? inverted_matches : true_matches;
      observed_inverting = inverted_matches > true_matches;
      $display("chain %0d: %0d flops listed, %0d shifts from scan_in to scan_out, %0s, %0d of %0d bits match",
               c, expected_length[c], first_known, observed_inverting ? "inverted" : "true", agreeing, compared);
      if (first_known != expected_length[c]) begin
        fail($sformatf("chain %0d: %0d shifts through, %0d flops listed", c, first_known, expected_length[c]));
      end
      if (observed_inverting != inverting && (true_matches == compared || inverted_matches == compared)) begin
        fail($sformatf("chain %0d: scan_out is %0s, but %0d stages make it %0s", c,
                       observed_inverting ? "inverted" : "true", expected_length[c],
                       inverting ? "inverted" : "true"));
      end else if (agreeing < compared) begin
        fail($sformatf("chain %0d: %0d of %0d bits differ from the pattern", c, compared - agreeing, compared));
      end
    end

    $display("shift took %0.0f ns of simulated time", $realtime - started);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
