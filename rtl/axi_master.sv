// AXI4 master: two write clients, one read client, and the port drain after a core reset request.
module axi_master
  import bayonne_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              axi_rst,
  input  logic              core_rst_req,
  input  logic              core_rst,
  output logic              drain_done,
  input  cfg_t              cfg,

  // PYRAMID WRITES
  input  logic              w0_valid,
  output logic              w0_ready,
  input  logic [ADDR_W-1:0] w0_addr,
  input  logic              w0_first,
  input  logic              w0_last,
  input  logic [DATA_W-1:0] w0_data,
  output logic              w0_done,

  // PREDICTION TABLE WRITES
  input  logic              w1_valid,
  output logic              w1_ready,
  input  logic [ADDR_W-1:0] w1_addr,
  input  logic              w1_first,
  input  logic              w1_last,
  input  logic [DATA_W-1:0] w1_data,
  output logic              w1_done,

  // MATCHER READS
  input  logic              rq_valid,
  output logic              rq_ready,
  input  logic [ADDR_W-1:0] rq_addr,
  input  logic [3:0]        rq_len,      // beats less one
  input  logic [7:0]        rq_tag,
  output logic              rd_valid,
  output logic [DATA_W-1:0] rd_data,
  output logic [7:0]        rd_tag,
  output logic              rd_last,

  output logic              error,

  // AXI4
  output logic [ID_W-1:0]   awid,
  output logic [ADDR_W-1:0] awaddr,
  output logic [7:0]        awlen,
  output logic [3:0]        awqos,
  output logic              awvalid,
  input  logic              awready,
  output logic [DATA_W-1:0] wdata,
  output logic [STRB_W-1:0] wstrb,
  output logic              wlast,
  output logic              wvalid,
  input  logic              wready,
  input  logic [ID_W-1:0]   bid,
  input  logic [1:0]        bresp,
  input  logic              bvalid,
  output logic              bready,
  output logic [ID_W-1:0]   arid,
  output logic [ADDR_W-1:0] araddr,
  output logic [7:0]        arlen,
  output logic [3:0]        arqos,
  output logic              arvalid,
  input  logic              arready,
  input  logic [ID_W-1:0]   rid,
  input  logic [DATA_W-1:0] rdata,
  input  logic [1:0]        rresp,
  input  logic              rlast,
  input  logic              rvalid,
  output logic              rready
);

  localparam int PTR_W = $clog2(WBUF_BEATS) + 1;
  localparam int QUEUE = 4;               // complete bursts waiting for AW
  localparam int QPTR_W = $clog2(QUEUE) + 1;
  localparam int WRITES_OUTSTANDING = 8;

  logic unused_inputs;

  assign unused_inputs = ^{cfg.enable, cfg.width, cfg.height, cfg.focal, cfg.base0, cfg.base1, cfg.base2, bid[ID_W-1:1]};

  // ACCEPTANCE
  // The core reset request rises at once with its pin, so it steers the port
  // only through draining and core_rst, flops of this clock, and every
  // register here sees the same stop.
  logic draining;
  logic stop;
  logic zero_strobes;

  assign stop = core_rst | draining;
  assign zero_strobes = draining;

  // WRITE BUFFER POINTERS
  logic [PTR_W-1:0]  in_ptr;              // next free beat
  logic [PTR_W-1:0]  release_ptr;         // end of the bursts whose AW is issued
  logic [PTR_W-1:0]  out_ptr;             // next beat for W
  logic [PTR_W-1:0]  filled;
  logic [QPTR_W-1:0] queue_in;
  logic [QPTR_W-1:0] queue_out;
  logic [QPTR_W-1:0] queued;
  logic              room;

  assign filled = in_ptr - out_ptr;
  assign queued = queue_in - queue_out;
  assign room = (filled != PTR_W'(WBUF_BEATS)) & (queued != QPTR_W'(QUEUE));

  // WRITE CLIENTS
  // A burst is taken whole from one client, then the other may start.
  logic              open;
  logic              owner;               // 1: prediction table
  logic              beat_valid;
  logic [ADDR_W-1:0] beat_addr;
  logic              beat_first;
  logic              beat_last;
  logic [DATA_W-1:0] beat_data;
  logic              beat_take;
  logic              push;
  logic [ADDR_W-1:0] burst_addr;
  logic [3:0]        burst_beats;         // beats already in the buffer
  logic [ADDR_W-1:0] push_addr;
  logic [3:0]        push_len;

  assign beat_valid = owner ? w1_valid : w0_valid;
  assign beat_addr = owner ? w1_addr : w0_addr;
  assign beat_first = owner ? w1_first : w0_first;
  assign beat_last = owner ? w1_last : w0_last;
  assign beat_data = owner ? w1_data : w0_data;
  assign w0_ready = open & !owner & !stop & room;
  assign w1_ready = open & owner & !stop & room;
  assign beat_take = open & !stop & room & beat_valid;
  assign push = beat_take & beat_last;
  assign push_addr = beat_first ? beat_addr : burst_addr;
  assign push_len = beat_first ? 4'd0 : burst_beats;

  always_ff @(posedge clk) begin
    if (axi_rst || stop) begin
      open <= 1'b0;
    end else if (!open) begin
      if (w0_valid || w1_valid) begin
        open <= 1'b1;
      end
    end else if (push) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      owner <= w1_valid;
    end
  end

  // ADDRESS REGISTER GATES
  // The burst, AW and AR registers have clock gates of their own, opened by
  // their load conditions without the stop term. The exact condition stays on
  // the registers' multiplexers.
  logic burst_clk;
  logic aw_clk;
  logic ar_clk;

  clock_gate u_burst_gate (
    .clk     (clk),
    .en      (open & room & beat_valid),
    .test_en (scan_en),
    .gclk    (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (beat_take) begin
      burst_beats <= beat_first ? 4'd1 : burst_beats + 4'd1;
      if (beat_first) begin
        burst_addr <= beat_addr;
      end
    end
  end

  // WRITE BUFFER
  // Each entry and each queue slot has a clock gate of its own in place of a
  // hold multiplexer. Synthesis gates registers, but no array written at a
  // run-time index. Each entry is a register of its generate block, so that
  // no array is written on more than one clock.
  logic [DATA_W:0] buffer [WBUF_BEATS];   // {last, data}

  for (genvar entry = 0; entry < WBUF_BEATS; entry++) begin : g_buffer
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk     (clk),
      .en      (beat_take && in_ptr[PTR_W-2:0] == (PTR_W-1)'(entry)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [DATA_W:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {beat_last, beat_data};
    end

    assign buffer[entry] = word;
  end

  // BURST QUEUE
  logic [ADDR_W-1:0] queue_addr [QUEUE];
  logic [3:0]        queue_len [QUEUE];
  logic              queue_id [QUEUE];
  logic [3:0]        head_len;

  for (genvar slot = 0; slot < QUEUE; slot++) begin : g_queue
    logic slot_clk;

    clock_gate u_clock_gate (
      .clk     (clk),
      .en      (push && queue_in[QPTR_W-2:0] == (QPTR_W-1)'(slot)),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [ADDR_W-1:0] addr;
    logic [3:0]        len;
    logic              id;

    always_ff @(posedge slot_clk) begin
      addr <= push_addr;
      len <= push_len;
      id <= owner;
    end

    assign queue_addr[slot] = addr;
    assign queue_len[slot] = len;
    assign queue_id[slot] = id;
  end

  assign head_len = queue_len[queue_out[QPTR_W-2:0]];

  // WRITE ADDRESS
  // AW goes out only once the whole burst is in the buffer, and W beats only
  // behind their AW, so a drain never has to invent data or an address.
  logic [3:0] writes_open;                // AW issued, B not yet taken
  logic       raise;
  logic       b_take;

  assign raise = !awvalid & (queued != '0) & !stop & (writes_open != 4'(WRITES_OUTSTANDING));

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      awvalid <= 1'b0;
    end else if (raise) begin
      awvalid <= 1'b1;
    end else if (awready) begin
      awvalid <= 1'b0;
    end
  end

  clock_gate u_aw_gate (
    .clk     (clk),
    .en      (!awvalid & (queued != '0) & (writes_open != 4'(WRITES_OUTSTANDING))),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (raise) begin
      awid <= ID_W'(queue_id[queue_out[QPTR_W-2:0]]);
      awaddr <= queue_addr[queue_out[QPTR_W-2:0]];
      awlen <= {4'd0, head_len};
      awqos <= cfg.awqos;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      writes_open <= '0;
    end else if (raise && !b_take) begin
      writes_open <= writes_open + 4'd1;
    end else if (b_take && !raise) begin
      writes_open <= writes_open - 4'd1;
    end
  end

  // WRITE DATA
  // The W register reloads whenever it is free, beat or not, so the compare
  // of the pointers stays off its 129 enables.
  logic w_free;
  logic w_load;

  assign w_free = !wvalid | wready;
  assign w_load = (out_ptr != release_ptr) & w_free;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      wvalid <= 1'b0;
    end else if (w_load) begin
      wvalid <= 1'b1;
    end else if (wready) begin
      wvalid <= 1'b0;
    end
  end

  logic strobes_on;

  always_ff @(posedge clk) begin
    if (w_free) begin
      {wlast, wdata} <= buffer[out_ptr[PTR_W-2:0]];
      strobes_on <= !zero_strobes;
    end
  end

  assign wstrb = {STRB_W{strobes_on}};

  // A stop drops the burst being filled and every burst whose AW was not issued.
  always_ff @(posedge clk) begin
    if (axi_rst) begin
      in_ptr <= '0;
      release_ptr <= '0;
      out_ptr <= '0;
      queue_in <= '0;
      queue_out <= '0;
    end else begin
      if (stop) begin
        in_ptr <= release_ptr;
        queue_in <= queue_out;
      end else begin
        if (beat_take) begin
          in_ptr <= in_ptr + PTR_W'(1);
        end
        if (push) begin
          queue_in <= queue_in + QPTR_W'(1);
        end
      end
      if (raise) begin
        release_ptr <= release_ptr + PTR_W'(head_len) + PTR_W'(1);
        queue_out <= queue_out + QPTR_W'(1);
      end
      if (w_load) begin
        out_ptr <= out_ptr + PTR_W'(1);
      end
    end
  end

  // WRITE RESPONSE
  // B and R enter flops straight from the pins. The ready level of the same
  // cycle is kept beside them, so a beat seen while ready was low is ignored.
  logic            b_valid_in;
  logic            b_open_in;
  logic            b_id_in;    // awid 0 or 1 names the client
  logic [1:0]      b_resp_in;

  always_ff @(posedge clk) begin
    b_valid_in <= bvalid;
    b_id_in <= bid[0];
    b_resp_in <= bresp;
    b_open_in <= bready & !axi_rst;
  end

  assign b_take = b_valid_in & b_open_in;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      w0_done <= 1'b0;
      w1_done <= 1'b0;
    end else begin
      w0_done <= b_take & !b_id_in & !stop;
      w1_done <= b_take & b_id_in & !stop;
    end
  end

  // READ ADDRESS
  // One AR every other cycle at most keeps rq_ready free of the arready pin.
  logic [READS_OUTSTANDING-1:0] reads_open;   // one bit for each ID
  logic [READS_OUTSTANDING-1:0] reads_start;
  logic [READS_OUTSTANDING-1:0] reads_end;
  logic [ID_W-1:0]              free_id;
  logic                         any_free;
  logic                         ar_load;
  logic [7:0]                   tags [READS_OUTSTANDING];

  always_comb begin
    free_id = '0;
    any_free = 1'b0;
    for (int i = READS_OUTSTANDING - 1; i >= 0; i--) begin
      if (!reads_open[i]) begin
        free_id = ID_W'(i);
        any_free = 1'b1;
      end
    end
  end

  assign rq_ready = any_free & !arvalid & !stop;
  assign ar_load = rq_valid & rq_ready;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      arvalid <= 1'b0;
    end else if (ar_load) begin
      arvalid <= 1'b1;
    end else if (arready) begin
      arvalid <= 1'b0;
    end
  end

  clock_gate u_ar_gate (
    .clk     (clk),
    .en      (rq_valid & any_free & !arvalid),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (ar_load) begin
      arid <= free_id;
      araddr <= rq_addr;
      arlen <= {4'd0, rq_len};
      arqos <= cfg.arqos;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      tags[free_id] <= rq_tag;
    end
  end

  // READ DATA
  logic              r_valid_in;
  logic              r_open_in;
  logic [ID_W-1:0]   r_id_in;
  logic [DATA_W-1:0] r_data_in;
  logic [1:0]        r_resp_in;
  logic              r_last_in;
  logic              r_take;

  always_ff @(posedge clk) begin
    r_valid_in <= rvalid;
    r_id_in <= rid;
    r_data_in <= rdata;
    r_resp_in <= rresp;
    r_last_in <= rlast;
    r_open_in <= rready & !axi_rst;
  end

  assign r_take = r_valid_in & r_open_in;
  assign reads_start = ar_load ? READS_OUTSTANDING'(1) << free_id : '0;
  assign reads_end = (r_take & r_last_in) ? READS_OUTSTANDING'(1) << r_id_in : '0;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      reads_open <= '0;
    end else begin
      reads_open <= (reads_open | reads_start) & ~reads_end;
    end
  end

  // Read data goes to the matcher from the input flops, with the tag looked up on the way.
  assign rd_valid = r_take & !stop;
  assign rd_data = r_data_in;
  assign rd_tag = tags[r_id_in];
  assign rd_last = r_last_in;

  // ERRORS AND READY
  logic port_up;               // drives bready and rready

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      error <= 1'b0;
      port_up <= 1'b0;
    end else begin
      error <= (b_take & (b_resp_in != 2'b00)) | (r_take & (r_resp_in != 2'b00));
      port_up <= 1'b1;
    end
  end

  assign bready = port_up;
  assign rready = port_up;

  // DRAIN
  // A port reset clears the port with no drain, so drain_done stays high under
  // it. The core then leaves reset in whichever order the two resets end.
  logic idle;

  assign idle = !awvalid & !arvalid & !wvalid & (out_ptr == release_ptr) & (writes_open == '0) & (reads_open == '0);

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      draining <= 1'b0;
      drain_done <= 1'b1;
    end else begin
      draining <= core_rst_req | (draining & !idle);
      drain_done <= draining & idle;
    end
  end

endmodule
