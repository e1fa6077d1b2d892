`timescale 1ns/1ps
// Self-checking testbench of Bayonne-ME, driven and judged at its ports only.
module bayonne_me_tb;
  import bayonne_pkg::*;
  import bayonne_bench_pkg::*;
  import bayonne_model_pkg::*;

  // LIMITS
  localparam int LATENCY_GOAL = 18;
  // Least number of core edges between the edge that captures a marker and the
  // edge that pops it from the FIFO: one fwd_clk cycle to the FIFO write, then
  // the two-flop pointer synchronizer. The bench cannot see the FIFO, so the
  // latency it reports is never below the true one while the FIFO is empty.
  localparam int FIFO_ALLOWANCE = 3;
  localparam int MARKER_SEEN = 40;     // capture to the design's row_start, at most
  int marker_seen = MARKER_SEEN;        // less where a run keeps the FIFO from holding words
  localparam int HOLD_LEAD = 16;        // block records stop this many cycles before an expected marker
  localparam int LEAD_MARGIN = 11;
  localparam int COMMIT_LEAD = 40;      // core cycles a sample must lead a marker by
  localparam int FRAME_TICKS = 2048;
  localparam int ROWS_TICKS = 1536;

  // CLOCKS
  logic clk_core = 1'b0;
  logic fwd_clk = 1'b0;
  logic hclk = 1'b0;

  // Phases keep rising edges of different clocks apart.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.1;
    forever begin
      fwd_clk = 1'b1;
      #(fwd_period / 2.0);
      fwd_clk = 1'b0;
      #(fwd_period / 2.0);
    end
  end

  initial begin
    #0.7;
    forever begin
      hclk = 1'b1;
      #(h_period / 2.0);
      hclk = 1'b0;
      #(h_period / 2.0);
    end
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic fwd_rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic checking = 1'b0;
  logic settled;
  logic hold_check;
  longint last_reset_cycle = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n || !fwd_rst_n || !hrst_n || !axi_aresetn) begin
      last_reset_cycle <= core_cycle;
    end
  end
  assign settled = (core_cycle > last_reset_cycle + 64);
  assign hold_check = axi_aresetn;

  // PORTS
  logic [LANE_W-1:0]  link_lane0;
  logic [LANE_W-1:0]  link_lane1;
  logic [ID_W-1:0]    axi_awid;
  logic [ADDR_W-1:0]  axi_awaddr;
  logic [7:0]         axi_awlen;
  logic [3:0]         axi_awqos;
  logic               axi_awvalid;
  logic               axi_awready;
  logic [DATA_W-1:0]  axi_wdata;
  logic [STRB_W-1:0]  axi_wstrb;
  logic               axi_wlast;
  logic               axi_wvalid;
  logic               axi_wready;
  logic [ID_W-1:0]    axi_bid;
  logic [1:0]         axi_bresp;
  logic               axi_bvalid;
  logic               axi_bready;
  logic [ID_W-1:0]    axi_arid;
  logic [ADDR_W-1:0]  axi_araddr;
  logic [7:0]         axi_arlen;
  logic [3:0]         axi_arqos;
  logic               axi_arvalid;
  logic               axi_arready;
  logic [ID_W-1:0]    axi_rid;
  logic [DATA_W-1:0]  axi_rdata;
  logic [1:0]         axi_rresp;
  logic               axi_rlast;
  logic               axi_rvalid;
  logic               axi_rready;
  logic               res_valid;
  logic               res_ready;
  logic [REC_W-1:0]   res_data;
  logic               ahb_hsel;
  logic [11:0]        ahb_haddr;
  logic [1:0]         ahb_htrans;
  logic               ahb_hwrite;
  logic [2:0]         ahb_hsize;
  logic [2:0]         ahb_hburst;
  logic [3:0]         ahb_hprot;
  logic [31:0]        ahb_hwdata;
  logic               ahb_hready;
  logic               ahb_hreadyout;
  logic [31:0]        ahb_hrdata;
  logic               ahb_hresp;
  logic               irq;
  logic               test_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [7:0]         scan_in = 8'h00;
  logic [7:0]         scan_out;

  // DESIGN
  bayonne_me dut (
    .clk_core      (clk_core),
    .fwd_clk       (fwd_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .fwd_rst_n     (fwd_rst_n),
    .hrst_n        (hrst_n),
    .link_lane0    (link_lane0),
    .link_lane1    (link_lane1),
    .axi_aresetn   (axi_aresetn),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awqos     (axi_awqos),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arqos     (axi_arqos),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH PARTS
  link_driver u_link (
    .fwd_clk (fwd_clk),
    .lane0   (link_lane0),
    .lane1   (link_lane1)
  );

  axi_memory u_memory (
    .clk      (clk_core),
    .aresetn  (axi_aresetn),
    .checking (checking),
    .awid     (axi_awid),
    .awaddr   (axi_awaddr),
    .awlen    (axi_awlen),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .wlast    (axi_wlast),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .bid      (axi_bid),
    .bresp    (axi_bresp),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .arid     (axi_arid),
    .araddr   (axi_araddr),
    .arlen    (axi_arlen),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .rid      (axi_rid),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp),
    .rlast    (axi_rlast),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready)
  );

  axi_checker u_axi_checker (
    .clk      (clk_core),
    .checking (checking),
    .aresetn  (axi_aresetn),
    .settled  (settled),
    .awid     (axi_awid),
    .awaddr   (axi_awaddr),
    .awlen    (axi_awlen),
    .awqos    (axi_awqos),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .wlast    (axi_wlast),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .bready   (axi_bready),
    .arid     (axi_arid),
    .araddr   (axi_araddr),
    .arlen    (axi_arlen),
    .arqos    (axi_arqos),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .rready   (axi_rready)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  ahb_checker u_ahb_checker (
    .hclk      (hclk),
    .checking  (checking),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  result_monitor u_results (
    .clk        (clk_core),
    .checking   (checking),
    .hold_check (hold_check),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // REGISTER ACCESS
  bit ahb_busy = 1'b0;

  task automatic ahb_run(inout ahb_request_t requests[$], output ahb_response_t responses[$]);
    int count = requests.size();
    while (ahb_busy) begin
      @(posedge hclk);
    end
    ahb_busy = 1'b1;
    foreach (requests[index]) begin
      ahb_requests.push_back(requests[index]);
    end
    responses.delete();
    while (responses.size() < count) begin
      @(posedge hclk);
      while (ahb_responses.size() > 0) begin
        responses.push_back(ahb_responses.pop_front());
      end
    end
    ahb_busy = 1'b0;
  endtask

  function automatic ahb_request_t transfer(bit write, logic [11:0] address, logic [31:0] data = 0,
                                            int idle_before = 0, bit select_idle = 0);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.idle_before = idle_before;
    request.select_idle = select_idle;
    return request;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    requests.push_back(transfer(1'b1, address, data));
    ahb_run(requests, responses);
    if (responses[0].error) begin
      bench_error($sformatf("write of 0x%03h answered with ERROR", address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    requests.push_back(transfer(1'b0, address));
    ahb_run(requests, responses);
    if (responses[0].error) begin
      bench_error($sformatf("read of 0x%03h answered with ERROR", address));
    end
    data = responses[0].read_data;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      bench_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  // CONFIGURATION
  typedef struct {
    int width;
    int height;
    logic [15:0] focal;
    logic [27:0] base [3];
    bit enable;
  } config_t;

  config_t config_now;

  task automatic configure(int width, int height, logic [15:0] focal, logic [27:0] base0);
    config_now.width = stored_width(13'(width));
    config_now.height = height;
    config_now.focal = focal;
    config_now.base[0] = base0;
    config_now.base[1] = base0 + 28'h0004000;
    config_now.base[2] = base0 + 28'h0008000;
    config_now.enable = 1'b1;
    reg_write(REG_FRAME_SIZE, {3'b000, 13'(height), 3'b000, 13'(width)});
    reg_write(REG_FOCAL, {16'h0000, focal});
    reg_write(REG_BASE0, {4'h0, config_now.base[0]});
    reg_write(REG_BASE1, {4'h0, config_now.base[1]});
    reg_write(REG_BASE2, {4'h0, config_now.base[2]});
    reg_write(REG_QOS, 32'h0000_00C3);
    reg_write(REG_CTRL, 32'h0000_0001);
    wait_core(40);
    qos_expected = 32'hC3;
  endtask

  function automatic logic [31:0] frame_size_read(logic [31:0] written);
    return {3'b000, written[28:16], 3'b000, 13'(stored_width(written[12:0]))};
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  // SAMPLES
  typedef enum int {
    EVENT_GYRO,
    EVENT_OIS,
    EVENT_HCLK_RESET
  } ring_event_kind_t;

  typedef struct {
    ring_event_kind_t kind;
    logic [15:0] value0;
    logic [15:0] value1;
    logic [15:0] value2;
    logic [15:0] timestamp;
    longint cycle;                      // core edges before the commit or the reset
  } ring_event_t;

  ring_event_t ring_events[$];
  int ring_event_next = 0;
  longint applied_commits [2][$];       // commit cycles given to the model since its ring reset
  bit w0_armed [2];
  int commits_made [2];

  task automatic commit_sample(bit ois, logic [15:0] value0, logic [15:0] value1, logic [15:0] value2,
                               logic [15:0] timestamp, int idle_between = 0);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    logic [11:0] first = ois ? REG_OIS_W0 : REG_GYRO_W0;
    logic [11:0] second = ois ? REG_OIS_W1 : REG_GYRO_W1;

    requests.push_back(transfer(1'b1, first, {value1, value0}));
    requests.push_back(transfer(1'b1, second, {timestamp, value2}, idle_between));
    ahb_run(requests, responses);
    note_sample_writes(ois, responses, value0, value1, value2, timestamp);
  endtask

  // Commit rule: W1 commits only after an accepted W0 since the last commit and the reset.
  function automatic void note_sample_writes(bit ois, ahb_response_t responses[$], logic [15:0] value0,
                                             logic [15:0] value1, logic [15:0] value2, logic [15:0] timestamp);
    ring_event_t event_entry;
    foreach (responses[index]) begin
      if (responses[index].error) begin
        continue;
      end
      if (responses[index].address == (ois ? REG_OIS_W0 : REG_GYRO_W0)) begin
        w0_armed[ois] = 1'b1;
      end else if (responses[index].address == (ois ? REG_OIS_W1 : REG_GYRO_W1)) begin
        if (w0_armed[ois]) begin
          event_entry.kind = ois ? EVENT_OIS : EVENT_GYRO;
          event_entry.value0 = value0;
          event_entry.value1 = value1;
          event_entry.value2 = value2;
          event_entry.timestamp = timestamp;
          event_entry.cycle = responses[index].done_cycle;
          ring_events.push_back(event_entry);
          commits_made[ois]++;
        end
        w0_armed[ois] = 1'b0;
      end
    end
  endfunction

  // Sample stream of the current motion, kept ahead of the rows on the link.
  typedef struct {
    int yaw;                            // rate 1
    int pitch;                          // rate 0
    int roll;                           // rate 2
    int wobble;                         // amplitude of a triangle added to every rate
    int shift_x;
    int shift_y;
    int ois_wobble;
    int gyro_step;                      // ticks between samples
    int ois_step;
    int spacing_ns;                     // time between commits
  } motion_t;

  motion_t motion;
  bit feeding = 1'b0;
  logic [15:0] gyro_next_ts = '0;
  logic [15:0] ois_next_ts = '0;
  logic [15:0] sample_horizon = '0;     // samples are committed up to this tick
  bit feeder_idle = 1'b1;

  function automatic int triangle(logic [15:0] timestamp, int amplitude);
    int phase = int'(timestamp) % 2048;
    int level = (phase < 1024) ? phase : 2048 - phase;
    return (amplitude * (level - 512)) / 512;
  endfunction

  function automatic bit tick_before(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference = b - a;
    return (difference != 0) && !difference[15];
  endfunction

  task automatic feed_samples();
    forever begin
      if (feeding && tick_before(gyro_next_ts, sample_horizon)) begin
        feeder_idle = 1'b0;
        commit_sample(1'b0, 16'(motion.pitch + triangle(gyro_next_ts, motion.wobble)),
                      16'(motion.yaw + triangle(gyro_next_ts + 16'd512, motion.wobble)),
                      16'(motion.roll - triangle(gyro_next_ts, motion.wobble)), gyro_next_ts);
        gyro_next_ts += 16'(motion.gyro_step);
        #(motion.spacing_ns * 1.0);
      end else if (feeding && tick_before(ois_next_ts, sample_horizon)) begin
        feeder_idle = 1'b0;
        commit_sample(1'b1, 16'(motion.shift_x + triangle(ois_next_ts, motion.ois_wobble)),
                      16'(motion.shift_y - triangle(ois_next_ts, motion.ois_wobble)), 16'h5A5A, ois_next_ts);
        ois_next_ts += 16'(motion.ois_step);
        #(motion.spacing_ns * 1.0);
      end else begin
        feeder_idle = 1'b1;
        @(posedge hclk);
      end
    end
  endtask

  task automatic samples_up_to(logic [15:0] horizon);
    sample_horizon = horizon;
    do begin
      @(posedge hclk);
    end while (tick_before(gyro_next_ts, sample_horizon) || tick_before(ois_next_ts, sample_horizon) || !feeder_idle);
  endtask

  // FRAMES ON THE LINK
  typedef enum int {
    TAKEN,
    DROPPED_BUSY,
    NOT_TAKEN,
    EITHER
  } outcome_t;

  typedef enum int {
    ERROR_NONE,
    ERROR_LANES,                        // lanes disagree on bit 10 inside a row
    ERROR_CODE,                         // reserved marker code after a row
    ERROR_ROW_PAYLOAD,                  // ROW_START payload bits 15:13 set
    ERROR_ROW_INDEX,                    // ROW_START skips a row
    ERROR_PIXEL_OUTSIDE,                // pixel pair ahead of row 0
    ERROR_ROW_LONG,                     // one pair beyond WIDTH/2
    ERROR_ROW_SHORT,                    // ROW_START before the row is complete
    ERROR_ROW_TIME,                     // ROW_TIME between rows
    ERROR_TRUNCATED,                    // FRAME_END before HEIGHT rows
    ERROR_RESTART                       // FRAME_START inside the frame
  } link_error_t;

  typedef struct {
    int number;
    int width;
    int link_width;                     // pixels a row that the sensor sends, if more than width
    int height;
    logic [15:0] timestamp;
    logic [15:0] row_time;
    int seed;
    int shift_x;                        // full-resolution pixels
    int shift_y;
    int header_idle;
    int row_idle;
    int blanking;                       // IDLE words after FRAME_END
    int hold_every;                     // hold res_ready around every Nth row
    link_error_t error;
    int error_row;
    int stop_after;                     // rows sent before the link falls silent, -1 for all
    outcome_t outcome;
    bit rows_prefix;                    // records may stop early (overflow, reset)
    bit rows_lossy;                     // row records may be missing, each noted in rows_lost
    bit blocks_prefix;
    bit core_reset_after;               // the core was reset after the frame's last word
    bit latency_free;                   // rows not judged for latency
    bit restart_marker;                 // ERROR_RESTART comes right behind ROW_START error_row
    bit status_pending;                 // checked only once the test has read STATUS
    int rows_marked;                    // ROW_STARTs that may have records
    int rows_full;                      // rows whose pixels all went out
    bit frame_end;
    config_t settings;
    longint first_word;
    longint last_word;
    model_frame modelled;
  } frame_plan_t;

  frame_plan_t plans[$];
  longint link_words_queued = 0;
  logic [15:0] next_timestamp = 16'h0400;
  int frame_seed = 1;

  function automatic link_word_t marker(logic [3:0] code, logic [15:0] payload, int frame = -1, int row = 0);
    link_word_t word;
    word.action = LINK_WORD;
    word.lane0 = {1'b1, code, payload[15:10]};
    word.lane1 = {1'b1, payload[9:0]};
    word.frame = frame;
    word.row = row;
    return word;
  endfunction

  function automatic link_word_t pixel_pair(logic [9:0] even, logic [9:0] odd);
    link_word_t word;
    word.action = LINK_WORD;
    word.lane0 = {1'b0, even};
    word.lane1 = {1'b0, odd};
    word.frame = -1;
    word.row = 0;
    return word;
  endfunction

  function automatic void push_word(link_word_t word);
    link_queue.push_back(word);
    link_words_queued++;
  endfunction

  function automatic void push_idle(int count);
    for (int index = 0; index < count; index++) begin
      push_word(marker(CODE_IDLE, 16'h0000));
    end
  endfunction

  function automatic frame_plan_t new_plan(int width = -1, int height = -1);
    frame_plan_t plan;
    plan.width = (width < 0) ? config_now.width : width;
    plan.link_width = plan.width;
    plan.height = (height < 0) ? config_now.height : height;
    plan.timestamp = next_timestamp;
    plan.row_time = 16'(((ROWS_TICKS << 8) / plan.height > 65535) ? 65535 : (ROWS_TICKS << 8) / plan.height);
    plan.seed = frame_seed;
    plan.shift_x = 0;
    plan.shift_y = 0;
    plan.header_idle = 80;
    plan.row_idle = 8;
    plan.blanking = 200;
    plan.hold_every = 0;
    plan.error = ERROR_NONE;
    plan.error_row = 0;
    plan.stop_after = -1;
    plan.outcome = TAKEN;
    plan.rows_prefix = 1'b0;
    plan.rows_lossy = 1'b0;
    plan.blocks_prefix = 1'b0;
    plan.core_reset_after = 1'b0;
    plan.latency_free = 1'b0;
    plan.restart_marker = 1'b0;
    plan.status_pending = 1'b0;
    plan.modelled = null;
    next_timestamp += 16'(FRAME_TICKS);
    frame_seed++;
    return plan;
  endfunction

  function automatic logic [9:0] frame_pixel(frame_plan_t plan, int x, int y);
    return pixel_value(plan.seed, x + plan.shift_x, y + plan.shift_y);
  endfunction

  // Queues the frame's words; the link driver sends them one a fwd_clk cycle.
  function automatic void send_frame(inout frame_plan_t plan);
    int pairs;
    int rows_sent;
    bit broken = 1'b0;
    link_word_t word;

    plan.number = plans.size();
    plan.settings = config_now;
    plan.first_word = link_words_queued;
    plan.rows_marked = 0;
    plan.rows_full = 0;
    plan.frame_end = 1'b0;

    // HEADER
    word = marker(CODE_FRAME_START, plan.timestamp, plan.number, 8191);
    push_word(word);
    push_word(marker(CODE_ROW_TIME, plan.row_time));
    if (plan.error == ERROR_PIXEL_OUTSIDE) begin
      push_word(pixel_pair(10'h155, 10'h2AA));
      broken = 1'b1;
    end
    push_idle(plan.header_idle);

    // ROWS
    rows_sent = (plan.stop_after >= 0) ? plan.stop_after : plan.height;
    for (int row = 0; row < rows_sent; row++) begin
      logic [15:0] payload = 16'(row);
      bit at_error = (plan.error != ERROR_NONE) && (row == plan.error_row) && !broken;

      if (plan.hold_every > 0 && row % plan.hold_every == plan.hold_every - 1 && !broken) begin
        link_word_t hold;
        hold.action = LINK_HOLD_READY;
        hold.frame = -1;
        link_queue.insert(link_queue.size() - 24, hold);
      end
      if (at_error && plan.error == ERROR_ROW_INDEX) begin
        payload = 16'(row + 1);
        broken = 1'b1;
      end
      if (at_error && plan.error == ERROR_ROW_PAYLOAD) begin
        payload = payload | 16'h2000;
        broken = 1'b1;
      end
      if (at_error && plan.error == ERROR_RESTART) begin
        if (plan.restart_marker) begin
          push_word(marker(CODE_ROW_START, payload, plan.number, row));
          plan.rows_marked = row + 1;
        end
        plan.last_word = link_words_queued;
        return;
      end
      push_word(marker(CODE_ROW_START, payload, broken ? -1 : plan.number, row));
      if (!broken) begin
        plan.rows_marked = row + 1;
      end

      pairs = (plan.link_width > plan.width) ? plan.link_width / 2 : plan.width / 2;
      if (at_error && plan.error == ERROR_ROW_LONG && plan.link_width <= plan.width) begin
        pairs++;
      end
      if (at_error && plan.error == ERROR_ROW_SHORT) begin
        pairs = plan.width / 4;
      end
      for (int pair = 0; pair < pairs; pair++) begin
        if (at_error && plan.error == ERROR_LANES && pair == 3) begin
          word = pixel_pair(10'h100, 10'h200);
          word.lane0[10] = 1'b1;
          push_word(word);
        end else begin
          push_word(pixel_pair(frame_pixel(plan, 2 * pair, row), frame_pixel(plan, 2 * pair + 1, row)));
        end
      end
      if (!broken && !(at_error && (plan.error == ERROR_LANES || plan.error == ERROR_ROW_SHORT))) begin
        plan.rows_full = row + 1;
      end
      if (at_error && plan.error inside {ERROR_LANES, ERROR_ROW_LONG, ERROR_ROW_SHORT}) begin
        broken = 1'b1;
      end
      push_idle(plan.row_idle);
      if (at_error && plan.error == ERROR_CODE) begin
        push_word(marker(4'd9, 16'h0123));
        broken = 1'b1;
      end
      if (at_error && plan.error == ERROR_ROW_TIME) begin
        push_word(marker(CODE_ROW_TIME, plan.row_time));
        broken = 1'b1;
      end
      if (at_error && plan.error == ERROR_TRUNCATED) begin
        push_word(marker(CODE_FRAME_END, 16'h0000));
        push_idle(plan.blanking);
        plan.last_word = link_words_queued;
        return;
      end
    end

    if (plan.stop_after < 0) begin
      push_word(marker(CODE_FRAME_END, 16'h0000));
      plan.frame_end = !broken;
      push_idle(plan.blanking);
    end
    plan.last_word = link_words_queued;
  endfunction

  task automatic start_frame(inout frame_plan_t plan);
    send_frame(plan);
    plans.push_back(plan);
  endtask

  task automatic wait_frame_sent(int number, int extra_cycles = 0);
    while (link_words_sent < plans[number].last_word) begin
      @(posedge clk_core);
    end
    wait_core(extra_cycles);
  endtask

  // The sensor stops: words still queued are never sent.
  function automatic void flush_link(int number);
    link_queue.delete();
    link_words_queued = link_words_sent;
    plans[number].last_word = link_words_sent;
    plans[number].frame_end = 1'b0;
  endfunction

  task automatic wait_link_empty();
    while (link_queue.size() > 0) begin
      @(posedge clk_core);
    end
    wait_core(4);
  endtask

  // A block may take up to the goal of 1,000 cycles with no record and no
  // memory beat, so a shorter quiet window can end inside a block.
  localparam int QUIET_CYCLES = 1100;

  // No record, burst or beat for the given number of core cycles.
  task automatic wait_quiet(int cycles, int limit = 400000);
    int still = 0;
    int spent = 0;
    int last_records = -1;
    int last_beats = -1;
    while (still < cycles) begin
      @(posedge clk_core);
      spent++;
      if (records.size() != last_records || write_beats + read_beats != last_beats || link_queue.size() > 0 ||
          reads_outstanding > 0 || pending_writes.size() > 0) begin
        still = 0;
      end else begin
        still++;
      end
      last_records = records.size();
      last_beats = write_beats + read_beats;
      if (spent > limit) begin
        bench_error("the design did not go quiet");
        return;
      end
    end
  endtask

  // CHECKING AGAINST THE MODEL
  bayonne_model model;
  record_t row_records[$];
  record_t block_records[$];
  int latency_worst = -1;
  int rows_judged = 0;
  int rows_unjudged = 0;
  int rows_checked = 0;
  int blocks_checked = 0;
  int planes_checked = 0;
  int frames_checked = 0;
  longint block_row_first = 0;
  longint block_row_last = 0;
  int block_row_count = 0;
  int block_row_key = -1;
  bit block_row_valid = 1'b0;
  int block_cycles_worst = -1;
  int hold_rows_checked = 0;
  int rows_either = 0;                  // rows with a sample committed too late to be sure of
  int rows_lost[$];                     // marker keys of rows whose records never came
  int rows_searched = 0;                // rows matched at the sample of the header's search
  int lead_rows_checked = 0;
  longint block_offers[$];              // core cycles at which block records were offered

  typedef struct {
    logic [63:0] data;
    logic [63:0] mask;                  // bits compared
    int frame;
    bit optional;
  } expected_block_t;

  expected_block_t expected_blocks[$];
  real w_stalls_from[$];
  real w_stalls_until[$];

  function automatic void split_records();
    while (records.size() > 0) begin
      record_t record = records.pop_front();
      if (record.data[63:62] == REC_ROW) begin
        row_records.push_back(record);
      end else if (record.data[63:62] == REC_BLOCK) begin
        block_records.push_back(record);
        block_offers.push_back(record.offered);
      end else begin
        bench_error($sformatf("record %016h of no known type", record.data));
      end
    end
  endfunction

  function automatic void apply_ring_events(longint limit);
    while (ring_event_next < ring_events.size() && ring_events[ring_event_next].cycle <= limit) begin
      ring_event_t event_entry = ring_events[ring_event_next];
      case (event_entry.kind)
        EVENT_GYRO: begin
          model.gyro_commit(event_entry.value0, event_entry.value1, event_entry.value2, event_entry.timestamp);
          applied_commits[0].push_back(event_entry.cycle);
        end
        EVENT_OIS: begin
          model.ois_commit(event_entry.value0, event_entry.value1, event_entry.timestamp, event_entry.value2);
          applied_commits[1].push_back(event_entry.cycle);
        end
        default: begin
          model.hclk_reset();
          applied_commits[0].delete();
          applied_commits[1].delete();
        end
      endcase
      ring_event_next++;
    end
  endfunction

  function automatic int late_commits(int ring, longint after);
    int count = 0;
    foreach (applied_commits[ring][index]) begin
      if (applied_commits[ring][index] > after) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit in_w_stall(real time_ns);
    foreach (w_stalls_from[index]) begin
      if (time_ns >= w_stalls_from[index] - 50.0 && time_ns <= w_stalls_until[index] + 300.0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Feeds one frame's events to the model and compares its row records.
  function automatic void check_frame(inout frame_plan_t plan);
    bit taken;
    int key;
    longint capture;
    record_t actual;
    bit [63:0] expected;
    record_queue_t block_queue;
    raw_row_t pixels;
    bit judged_before [2];

    split_records();
    key = marker_key(plan.number, 8191);
    capture = marker_cycle.exists(key) ? marker_cycle[key] : core_cycle;
    apply_ring_events(capture);

    // FRAME START
    case (plan.outcome)
      TAKEN: taken = 1'b1;
      EITHER: taken = (row_records.size() > 0) && row_records[0].data[58] && marker_cycle.exists(marker_key(plan.number, 0)) &&
                      (row_records[0].offered > marker_cycle[marker_key(plan.number, 0)]) &&
                      (row_records[0].offered < marker_cycle[marker_key(plan.number, 0)] + 200);
      default: taken = 1'b0;
    endcase
    if (plan.outcome == EITHER) begin
      $display("NOTE frame %0d after the reset was %s", plan.number, taken ? "taken" : "dropped");
    end
    model.configure(plan.settings.width, plan.settings.height, plan.settings.focal,
                    plan.settings.base[0], plan.settings.base[1], plan.settings.base[2]);
    if (taken) begin
      plan.modelled = model.frame_start(plan.timestamp, plan.row_time);
    end else if (plan.outcome == DROPPED_BUSY) begin
      void'(model.frame_start(plan.timestamp, plan.row_time, 1'b1));
    end else begin
      model.frame_not_taken();
    end

    // ROWS
    judged_before = '{1'b0, 1'b0};
    for (int row = 0; row < plan.rows_marked; row++) begin
      bit found;
      int raw;
      longint offered_limit;
      bit judged = 1'b0;
      bit settling;

      key = marker_key(plan.number, row);
      if (!marker_cycle.exists(key)) begin
        if (plan.rows_prefix) begin
          break;
        end
        bench_error($sformatf("frame %0d row %0d: marker never sent", plan.number, row));
        break;
      end
      capture = marker_cycle[key];
      apply_ring_events(capture + FIFO_ALLOWANCE - COMMIT_LEAD);
      if (!taken) begin
        continue;
      end

      found = (row_records.size() > 0) && (row_records[0].data[57:45] == 13'(row)) &&
              (row_records[0].offered > capture);
      if (!found && plan.rows_lossy) begin
        rows_lost.push_back(key);
        apply_ring_events(capture + 20);
        void'(model.row_start(row));
      end else if (!found) begin
        if (plan.rows_prefix) begin
          $display("NOTE frame %0d: row records stop at row %0d of %0d", plan.number, row, plan.rows_marked);
          break;
        end
        bench_error($sformatf("frame %0d row %0d: no row record%s", plan.number, row,
                              (row_records.size() > 0) ? $sformatf(" (next is %016h)", row_records[0].data) : ""));
        apply_ring_events(capture + 20);
        void'(model.row_start(row));
      end else begin
        actual = row_records.pop_front();
        apply_ring_events(actual.offered);
        if (late_commits(0, capture + FIFO_ALLOWANCE - COMMIT_LEAD) + late_commits(1, capture + FIFO_ALLOWANCE - COMMIT_LEAD) > 0) begin
          rows_either++;
        end
        // A ROW_START inside the 64 words after ROW_TIME may find the brackets unsettled.
        settling = plan.header_idle + row * (plan.link_width / 2 + plan.row_idle + 1) < 64;
        if (settling && model.row_check_searched(row, actual.data,
                                                  late_commits(0, capture + FIFO_ALLOWANCE - COMMIT_LEAD),
                                                  late_commits(1, capture + FIFO_ALLOWANCE - COMMIT_LEAD), expected)) begin
          rows_searched++;
        end else if (!model.row_check(row, actual.data,
                                      late_commits(0, capture + FIFO_ALLOWANCE - COMMIT_LEAD),
                                      late_commits(1, capture + FIFO_ALLOWANCE - COMMIT_LEAD), expected)) begin
          bench_error($sformatf("frame %0d row %0d: record %016h, model %016h", plan.number, row, actual.data, expected));
        end
        rows_checked++;

        // LATENCY
        raw = int'(actual.offered - capture) - FIFO_ALLOWANCE;
        if (plan.latency_free || in_w_stall(marker_time[key]) || actual.last_low >= capture - 20 &&
            !(plan.hold_every > 0 && row % plan.hold_every == plan.hold_every - 1)) begin
          rows_unjudged++;
        end else begin
          rows_judged++;
          judged = (raw <= LATENCY_GOAL);
          if (raw > latency_worst) begin
            latency_worst = raw;
          end
          if (raw > LATENCY_GOAL) begin
            bench_error($sformatf("frame %0d row %0d: prediction %0d core cycles after its marker", plan.number, row, raw));
          end
        end

        // NO BLOCK RECORD AHEAD OF AN EXPECTED MARKER
        // The bench sees markers LEAD_MARGIN cycles earlier at most than the
        // design expects them, FIFO and spacing jitter included.
        if (row >= 2 && judged && judged_before[0] && judged_before[1]) begin
          longint previous = marker_cycle[marker_key(plan.number, row - 1)];
          longint opens = 2 * previous - marker_cycle[marker_key(plan.number, row - 2)] - HOLD_LEAD + LEAD_MARGIN;
          lead_rows_checked++;
          foreach (block_offers[i]) begin
            if (block_offers[i] >= opens && block_offers[i] < actual.offered) begin
              bench_error($sformatf("frame %0d row %0d: block record offered in cycle %0d, inside the hold-off from %0d to the prediction in %0d",
                                    plan.number, row, block_offers[i], opens, actual.offered));
            end
          end
        end
        // NO BLOCK RECORD BETWEEN A MARKER AND ITS ROW RECORD
        // Once the design has the marker, at most MARKER_SEEN cycles after its
        // capture (the FIFO holds 16 words), no block record may be offered
        // before the row's record, also when res_ready was held over several
        // markers and the records of earlier rows are accepted in between.
        // A run whose write and read channels never stall keeps the FIFO
        // from holding words, and then the marker is there within 8 cycles.
        if (!in_w_stall(marker_time[key])) begin
          foreach (block_offers[i]) begin
            if (block_offers[i] > capture + marker_seen && block_offers[i] < actual.offered) begin
              bench_error($sformatf("frame %0d row %0d: block record offered in cycle %0d, after the marker captured in %0d and before the prediction in %0d",
                                    plan.number, row, block_offers[i], capture, actual.offered));
            end
          end
        end
        while (block_offers.size() > 0 && block_offers[0] < capture - 4096) begin
          void'(block_offers.pop_front());
        end

        // RESULTS HELD LOW AROUND THE MARKER
        if (plan.hold_every > 0 && row % plan.hold_every == plan.hold_every - 1) begin
          hold_rows_checked++;
          if (actual.offered > capture + FIFO_ALLOWANCE + LATENCY_GOAL) begin
            bench_error($sformatf("frame %0d row %0d: held results port found no prediction at release (marker %0d, offered %0d, taken %0d)",
                                  plan.number, row, capture, actual.offered, actual.accepted));
          end
        end
      end

      judged_before[1] = judged_before[0];
      judged_before[0] = judged;

      if (row < plan.rows_full) begin
        pixels = new[plan.width];
        foreach (pixels[x]) begin
          pixels[x] = frame_pixel(plan, x, row);
        end
        model.row_pixels(row, pixels);
      end
    end

    // FRAME END
    if (taken && !plan.core_reset_after) begin
      if (plan.frame_end) begin
        if (!model.frame_end()) begin
          bench_error($sformatf("frame %0d: model refused the frame end", plan.number));
        end
      end else if (plan.error != ERROR_RESTART) begin
        model.frame_abort();
      end
    end
    if (plan.core_reset_after) begin
      model.core_reset();
    end

    // BLOCKS AND MEMORY
    if (plan.modelled != null) begin
      for (int block_row = 0; block_row < plan.modelled.available_block_rows(); block_row++) begin
        model.block_row_records(plan.modelled, block_row, block_queue);
        foreach (block_queue[index]) begin
          expected_blocks.push_back('{data: block_queue[index], mask: '1, frame: plan.number, optional: plan.blocks_prefix});
        end
      end

      // Blocks of block rows that an aborted frame never completed are still reported,
      // flagged INVALID. NO_PRED is left open for them.
      if (!plan.modelled.ended && !plan.core_reset_after) begin
        for (int block_row = plan.modelled.available_block_rows(); block_row < plan.modelled.block_rows(); block_row++) begin
          for (int column = 0; column < plan.modelled.block_columns(); column++) begin
            logic [63:0] record;
            record = {2'b10, 1'b1, 1'b0, 1'b0,
                      1'(column == plan.modelled.block_columns() - 1 && block_row == plan.modelled.block_rows() - 1),
                      8'(column), 8'(block_row), 2'(plan.modelled.sequence_number), 40'h0};
            expected_blocks.push_back('{data: record, mask: ~(64'h1 << 60), frame: plan.number, optional: plan.blocks_prefix});
          end
        end
      end
      if (!plan.core_reset_after && !plan.rows_prefix) begin
        compare_memory(plan.modelled);
      end else begin
        excused_bases.push_back(plan.modelled.base);
      end
    end
    frames_checked++;
    compare_blocks(1'b0);
  endfunction

  function automatic void compare_bytes(logic [39:0] address, int count, string what, inout int mismatches);
    for (int index = 0; index < count; index++) begin
      logic [39:0] at = address + 40'(index);
      if (!model.memory.exists(at)) begin
        continue;
      end
      planes_checked++;
      if (!memory_written(longint'(at)) || memory_byte(longint'(at)) != model.memory[at]) begin
        mismatches++;
        if (mismatches <= 4) begin
          bench_error($sformatf("%s byte 0x%010h: memory %02h, model %02h", what, at, memory_byte(longint'(at)), model.memory[at]));
        end
      end
    end
  endfunction

  function automatic void compare_memory(model_frame frame);
    int mismatches = 0;
    int rows = frame.half_height;
    int block_rows = frame.ended ? frame.block_rows() : frame.complete_block_rows;

    if (!frame.ended) begin
      rows = 16 * frame.complete_block_rows;
    end
    if (rows > frame.half_height) begin
      rows = frame.half_height;
    end
    for (int y = 0; y < rows; y++) begin
      compare_bytes(half_address(frame.base, 0, y), frame.half_width, "half plane", mismatches);
    end
    for (int y = 0; y < rows / 2 && y < frame.quarter_height; y++) begin
      compare_bytes(quarter_address(frame.base, 0, y), (frame.quarter_width + 15) / 16 * 16, "quarter plane", mismatches);
    end
    for (int entry = 0; entry < block_rows; entry++) begin
      compare_bytes(table_address(frame.base, entry), ENTRY_BYTES, "table entry", mismatches);
    end
    if (frame.reference != null) begin
      compare_bytes(table_address(frame.reference.base, FRAME_ENTRY), ENTRY_BYTES, "frame entry", mismatches);
    end
    if (mismatches > 0) begin
      bench_error($sformatf("buffer at 0x%07h000: %0d bytes differ from the model", frame.base, mismatches));
    end
  endfunction

  function automatic void compare_blocks(bit final_check);
    split_records();
    while (expected_blocks.size() > 0 && block_records.size() > 0) begin
      expected_block_t wanted = expected_blocks[0];
      record_t actual = block_records[0];
      int key;

      if ((actual.data & wanted.mask) != (wanted.data & wanted.mask) && wanted.optional) begin
        while (expected_blocks.size() > 0 && expected_blocks[0].frame == wanted.frame) begin
          void'(expected_blocks.pop_front());
        end
        continue;
      end
      void'(expected_blocks.pop_front());
      void'(block_records.pop_front());
      blocks_checked++;
      if ((actual.data & wanted.mask) != (wanted.data & wanted.mask)) begin
        bench_error($sformatf("frame %0d block (%0d, %0d): record %016h, model %016h", wanted.frame,
                              wanted.data[57:50], wanted.data[49:42], actual.data, wanted.data));
        continue;
      end

      if (test_name == "pan") begin
        check_pan_block(actual.data);
      end

      // SUSTAINED RATE
      key = wanted.frame * 256 + int'(wanted.data[49:42]);
      if (key != block_row_key) begin
        close_block_row();
        block_row_key = key;
        block_row_first = actual.offered;
        block_row_count = 0;
        block_row_valid = 1'b1;
      end
      block_row_last = actual.offered;
      block_row_count++;
      block_row_valid &= !wanted.data[61];
    end
    if (final_check) begin
      close_block_row();
      while (expected_blocks.size() > 0 && expected_blocks[0].optional) begin
        void'(expected_blocks.pop_front());
      end
      if (expected_blocks.size() > 0) begin
        bench_error($sformatf("%0d block records missing, first frame %0d block (%0d, %0d)", expected_blocks.size(),
                              expected_blocks[0].frame, expected_blocks[0].data[57:50], expected_blocks[0].data[49:42]));
      end
      if (block_records.size() > 0) begin
        bench_error($sformatf("%0d block records beyond the model, first %016h", block_records.size(), block_records[0].data));
      end
      if (row_records.size() > 0) begin
        bench_error($sformatf("%0d row records beyond the model, first %016h", row_records.size(), row_records[0].data));
      end
    end
  endfunction

  function automatic void close_block_row();
    int cycles;
    if (block_row_key >= 0 && block_row_valid && block_row_count > 1) begin
      cycles = int'((block_row_last - block_row_first + block_row_count - 2) / (block_row_count - 1));
      if (cycles > block_cycles_worst) begin
        block_cycles_worst = cycles;
      end
    end
    block_row_key = -1;
  endfunction

  // Checks every frame in order once its words are out and its writes are done.
  int plans_checked = 0;
  bit checker_done = 1'b0;

  task automatic check_frames(int settle = 800);
    forever begin
      while (plans_checked >= plans.size()) begin
        @(posedge clk_core);
      end
      wait_frame_sent(plans_checked, settle);
      while (plans[plans_checked].status_pending) begin
        @(posedge clk_core);
      end
      check_frame(plans[plans_checked]);
      plans_checked++;
    end
  endtask

  task automatic drain_checks();
    while (plans_checked < plans.size()) begin
      @(posedge clk_core);
    end
    wait_quiet(QUIET_CYCLES);
    compare_blocks(1'b1);
  endtask

  // Bytes written by the design that no frame of the model writes.
  logic [27:0] excused_bases[$];         // buffers of frames cut short, written in part

  function automatic void check_stray_writes();
    int stray = 0;
    foreach (written_bytes[address]) begin
      bit excused = 1'b0;
      foreach (excused_bases[index]) begin
        excused |= (address >= (longint'(excused_bases[index]) << 12)) &&
                   (address < (longint'(excused_bases[index]) << 12) + 64'h190_0000);
      end
      if (!excused && !model.memory.exists(40'(address))) begin
        stray++;
        if (stray <= 4) begin
          bench_error($sformatf("write to 0x%010h outside every plane and table of the model", address));
        end
      end
    end
  endfunction

  // STATUS
  task automatic expect_status(logic [6:0] wanted, logic [6:0] mask, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if ((status[6:0] & mask) != (wanted & mask)) begin
      bench_error($sformatf("%s: STATUS 0x%08h, expected bits 0x%02h under 0x%02h", what, status, wanted, mask));
    end
  endtask

  // The frame counts as aborted only if the design flagged it, so that the model
  // follows the design after a missing flag, which is reported.
  task automatic aborted_by(int number, int event_bit, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    plans[number].frame_end = !status[event_bit];
    plans[number].status_pending = 1'b0;
    if (!status[event_bit]) begin
      bench_error($sformatf("%s: STATUS 0x%08h without bit %0d", what, status, event_bit));
    end
  endtask

  task automatic aborted_either(int number, int event_bit);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    plans[number].frame_end = !status[event_bit];
    plans[number].status_pending = 1'b0;
    $display("NOTE frame %0d %s", number, status[event_bit] ? "overflowed and was aborted" : "rode out the stall");
  endtask

  task automatic wait_row_queued(int number, int row);
    while (!(link_queue.size() > 0 && link_queue[0].frame == number && link_queue[0].row == row)) begin
      @(posedge fwd_clk);
    end
  endtask

  task automatic stall_at_row(int number, int row, real length_ns);
    wait_row_queued(number, row);
    w_stalls_from.push_back($realtime);
    w_stalls_until.push_back($realtime + length_ns);
    w_stall_from = $realtime;
    w_stall_until = $realtime + length_ns;
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h0000_007F);
  endtask

  // RUN END
  string test_name;
  int watchdog_us = 2000;

  task automatic finish_run();
    if (latency_worst < 0 && rows_judged == 0) begin
      bench_error("no row was judged for latency");
    end
    $display("NOTE rows %0d checked (%0d with a late sample), %0d judged for latency, %0d not; %0d blocks; %0d memory bytes; %0d held rows; %0d hold-offs",
             rows_checked, rows_either, rows_judged, rows_unjudged, blocks_checked, planes_checked, hold_rows_checked, lead_rows_checked);
    $display("NOTE AXI: %0d write bursts, %0d read bursts, %0d reads outstanding at most, W held off %0d cycles; res_ready low %0d cycles",
             write_bursts, read_bursts, reads_outstanding_peak, w_stalled_cycles, ready_low_cycles);
    $display("FIGURE prediction_latency %0d", latency_worst);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    longint limit;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name == "wide_rows") begin
      watchdog_us = 2400;
    end
    limit = longint'(watchdog_us) * 1000;
    #(limit * 1.0);
    bench_error($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
    finish_run();
  end

  // START-UP
  task automatic reset_all();
    core_rst_n = 1'b0;
    fwd_rst_n = 1'b0;
    hrst_n = 1'b0;
    axi_aresetn = 1'b0;
    #40.3;
    axi_aresetn = 1'b1;
    #1.1;
    hrst_n = 1'b1;
    #0.9;
    fwd_rst_n = 1'b1;
    #1.7;
    core_rst_n = 1'b1;
    wait_core(40);
    checking = 1'b1;
  endtask

  // Rates of a hand-held camera: slow drift with a triangle wobble.
  task automatic start_motion(int yaw, int pitch, int roll, int wobble, logic [15:0] first_tick);
    motion.yaw = yaw;
    motion.pitch = pitch;
    motion.roll = roll;
    motion.wobble = wobble;
    motion.shift_x = 37;
    motion.shift_y = -22;
    motion.ois_wobble = 20;
    motion.gyro_step = 256;
    motion.ois_step = 512;
    motion.spacing_ns = 150;
    gyro_next_ts = first_tick;
    ois_next_ts = first_tick;
    feeding = 1'b1;
  endtask

  // Sends a frame once the samples it needs are in the rings. Samples committed
  // just now get 2 us to settle, so that only the samples run probes the
  // 40-cycle commit rule.
  task automatic frame_with_samples(inout frame_plan_t plan);
    int commits_before = ring_events.size();
    samples_up_to(plan.timestamp + 16'(FRAME_TICKS + 256));
    if (ring_events.size() > commits_before && link_queue.size() == 0) begin
      wait_core(2000);
    end
    start_frame(plan);
  endtask

  // TESTS
  task automatic test_workload();
    frame_plan_t plan;
    logic [31:0] id;

    reg_read(REG_ID, id);
    $display("FIGURE sad_columns %0d", id[3:0]);
    read_latency_ns = 250.0;
    configure(512, 64, 16'd735, 28'h0A00000);
    start_motion(1200, -400, 300, 300, next_timestamp - 16'd512);
    motion.spacing_ns = 1500;
    for (int frame = 0; frame < 5; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
      if (frame > 0) begin
        wait_frame_sent(frame - 1);
      end
    end
    drain_checks();
    $display("FIGURE block_cycles %0d", block_cycles_worst);
    if (block_cycles_worst < 0) begin
      bench_error("no block row was measured");
    end
  endtask

  task automatic test_pan();
    frame_plan_t plan;
    int centre_x = 0;
    int shift = 0;

    // A yaw rate of 3277 is 0.2 rad/s at 2^-14 rad/s per unit. With FOCAL 720 and
    // 2048 ticks between frame starts the centre moves by 18 half-resolution pixels.
    configure(512, 64, 16'd720, 28'h0B00000);
    start_motion(3277, 0, 0, 0, next_timestamp - 16'd512);
    motion.shift_x = 0;
    motion.shift_y = 0;
    motion.ois_wobble = 0;
    for (int frame = 0; frame < 4; frame++) begin
      plan = new_plan();
      // Frame k is frame k-1 moved by the predicted centre, in whole half-resolution pixels.
      plan.seed = 77;
      plan.shift_x = 2 * shift;
      frame_with_samples(plan);
      wait_frame_sent(plan.number, 800);
      while (plans_checked < plans.size()) begin
        @(posedge clk_core);
      end
      if (frame == 0) begin
        // F of a steady pan, as the model will compute it at the next header
        longint rotation = (longint'(3277) * longint'(FRAME_TICKS * 256)) >>> 8;
        centre_x = int'((longint'(720) * rotation) >>> 24);
        $display("NOTE pan centre %0d/16 half-resolution pixels a frame", centre_x);
      end
      shift += (centre_x + 8) >>> 4;
    end
    drain_checks();
    if (pan_interior_checked == 0) begin
      bench_error("pan: no interior block was checked");
    end
    $display("NOTE pan: %0d interior blocks checked for residual (0,0) and half SAD 0", pan_interior_checked);
  endtask

  int pan_interior_checked = 0;

  // Interior blocks: the search never reaches past the frame edge for the true match.
  function automatic void check_pan_block(logic [63:0] data);
    int column = int'(data[57:50]);
    if (!data[61] && !data[60] && column >= 1 && column < 16 - 3) begin
      pan_interior_checked++;
      if (data[39:28] != 12'h000 || data[15:0] != 16'h0000) begin
        bench_error($sformatf("pan: block (%0d, %0d) residual (%0d, %0d) half SAD %0d", data[57:50], data[49:42],
                              $signed(data[39:34]), $signed(data[33:28]), data[15:0]));
      end
    end
  endfunction

  // Core reset with a burst half sent, reads outstanding and the memory still answering.
  task automatic test_core_reset();
    frame_plan_t plan;
    real phases [3] = '{0.0, 0.37, 0.81};
    ahb_request_t requests[$];
    ahb_response_t responses[$];

    configure(128, 64, 16'd900, 28'h0C00000);
    start_motion(900, 300, -200, 200, next_timestamp - 16'd512);
    for (int round = 0; round < 3; round++) begin
      int waited = 0;

      // Two frames; the reset falls in the second block row of the second one
      plan = new_plan();
      frame_with_samples(plan);
      plan = new_plan();
      plan.rows_prefix = 1'b1;
      plan.blocks_prefix = 1'b1;
      plan.core_reset_after = 1'b1;
      plan.latency_free = 1'b1;
      frame_with_samples(plan);
      while (!(link_queue.size() > 0 && link_queue[0].frame == plan.number && link_queue[0].row == 36)) begin
        @(posedge clk_core);
      end
      w_ready_percent = 25;
      while (!(write_burst_open && reads_outstanding > 0) && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 4000) begin
        bench_error($sformatf("core_reset round %0d: no moment with a burst half sent and reads outstanding", round));
      end

      // Reset, reconfigure while it is held, release at a new phase
      core_rst_n = 1'b0;
      flush_link(plan.number);
      w_ready_percent = 100;
      $display("NOTE core reset with %0d reads outstanding and a write burst %0s", reads_outstanding,
               write_burst_open ? "half sent" : "closed");
      config_now.focal = 16'(1000 + 100 * round);
      config_now.base[0] = 28'h0C10000 + 28'(round) * 28'h0010000;
      config_now.base[1] = config_now.base[0] + 28'h0004000;
      config_now.base[2] = config_now.base[0] + 28'h0008000;
      reg_write(REG_FOCAL, {16'h0000, config_now.focal});
      reg_write(REG_BASE0, {4'h0, config_now.base[0]});
      reg_write(REG_BASE1, {4'h0, config_now.base[1]});
      reg_write(REG_BASE2, {4'h0, config_now.base[2]});
      wait_core(200);
      @(posedge fwd_clk);
      #(phases[round]);
      core_rst_n = 1'b1;

      // FRAME_START and an AHB read in the first cycle after release
      plan = new_plan();
      plan.outcome = EITHER;
      start_frame(plan);
      requests.delete();
      requests.push_back(transfer(1'b0, REG_FOCAL));
      ahb_run(requests, responses);
      if (responses[0].error || responses[0].read_data[15:0] != config_now.focal) begin
        bench_error($sformatf("read after core reset: 0x%08h, error %0d", responses[0].read_data, responses[0].error));
      end
      plan = new_plan();
      frame_with_samples(plan);
      wait_frame_sent(plan.number, 800);
    end

    // B responses held back through the reset, so the drain outlasts the
    // reload and a frame sent after release is dropped
    plan = new_plan();
    plan.rows_prefix = 1'b1;
    plan.blocks_prefix = 1'b1;
    plan.core_reset_after = 1'b1;
    plan.latency_free = 1'b1;
    frame_with_samples(plan);
    while (!(link_queue.size() > 0 && link_queue[0].frame == plan.number && link_queue[0].row == 36)) begin
      @(posedge clk_core);
    end
    b_valid_percent = 0;
    wait_core(100);
    if (pending_writes.size() == 0) begin
      bench_error("core_reset: no write waits for its B response at the reset");
    end
    core_rst_n = 1'b0;
    flush_link(plan.number);
    wait_core(200);
    core_rst_n = 1'b1;
    wait_core(150);
    plan = new_plan();
    plan.outcome = NOT_TAKEN;
    start_frame(plan);
    wait_core(400);
    b_valid_percent = 100;
    wait_frame_sent(plan.number, 400);
    plan = new_plan();
    frame_with_samples(plan);
    drain_checks();
    stale_entries_after_reset();
    table_entries_dropped();
    table_reads_behind_writes();
    search_behind_next_frame();
  endtask

  // Link-side reset in mid-frame, then frames against the shortened reference.
  task automatic test_fwd_reset();
    frame_plan_t plan;

    configure(128, 128, 16'd800, 28'h0D00000);
    start_motion(600, 200, 100, 200, next_timestamp - 16'd512);

    // A whole frame, then one cut after three of four block rows
    plan = new_plan();
    frame_with_samples(plan);
    plan = new_plan();
    plan.stop_after = 96;
    frame_with_samples(plan);
    wait_link_empty();
    samples_up_to(next_timestamp + 16'(3 * FRAME_TICKS));
    wait_core(300);
    fwd_rst_n = 1'b0;
    wait_core(12);
    fwd_rst_n = 1'b1;

    // FRAME_START in the first fwd_clk cycle after release; the frame may be lost
    plan = new_plan();
    plan.outcome = EITHER;
    start_frame(plan);

    // The next frame reads rows of the missing block row
    plan = new_plan();
    start_frame(plan);

    // A frame cut after two block rows, then one with a large vertical rotation
    plan = new_plan();
    plan.stop_after = 72;
    start_frame(plan);
    wait_link_empty();
    wait_core(300);
    motion.pitch = -9000;
    samples_up_to(next_timestamp + 16'(3 * FRAME_TICKS));
    fwd_rst_n = 1'b0;
    #3.3;
    fwd_rst_n = 1'b1;
    plan = new_plan();
    plan.outcome = EITHER;
    start_frame(plan);
    plan = new_plan();
    plan.shift_y = 12;
    start_frame(plan);

    // Cut after three block rows again, the next frame taken 40 cycles after release
    // In test_mode the pin resets the link domain directly, with no synchronizer
    plan = new_plan();
    plan.stop_after = 96;
    start_frame(plan);
    wait_link_empty();
    motion.pitch = 200;
    samples_up_to(next_timestamp + 16'(3 * FRAME_TICKS));
    wait_core(300);
    test_mode = 1'b1;
    fwd_rst_n = 1'b0;
    wait_core(5);
    fwd_rst_n = 1'b1;
    wait_core(40);
    plan = new_plan();
    start_frame(plan);
    plan = new_plan();
    frame_with_samples(plan);
    drain_checks();
    test_mode = 1'b0;
    expect_status(7'h00, 7'h0E, "after the link resets");
  endtask

  // hclk reset during back-to-back sample writes and a write right after release.
  task automatic test_h_reset();
    frame_plan_t plan;
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    real reset_time;
    real release_time;
    longint reset_cycle;
    bit reset_noted = 1'b0;
    bit seen_okay = 1'b0;
    logic [15:0] timestamp;

    configure(128, 64, 16'd900, 28'h0E00000);
    start_motion(800, -300, 150, 200, next_timestamp - 16'd512);
    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 200);

    // Reset in the middle of a stream of sample writes
    feeding = 1'b0;
    while (!feeder_idle) begin
      @(posedge hclk);
    end
    timestamp = next_timestamp - 16'd256;
    for (int sample = 0; sample < 24; sample++) begin
      requests.push_back(transfer(1'b1, REG_GYRO_W0, {16'(500 + 10 * sample), 16'(-100 - sample)}));
      requests.push_back(transfer(1'b1, REG_GYRO_W1, {timestamp + 16'(64 * sample), 16'(7 * sample)}));
    end
    fork
      ahb_run(requests, responses);
      begin
        repeat (9) @(posedge hclk);
        #0.4;
        hrst_n = 1'b0;
        qos_expected = -1;
        reset_time = $realtime;
        reset_cycle = core_cycle;
        repeat (6) @(posedge hclk);
        #1.1;
        hrst_n = 1'b1;
        release_time = $realtime;
      end
    join

    // Responses: ERROR in reset and in the first cycle after it, OKAY a few cycles later
    foreach (responses[index]) begin
      ahb_response_t response = responses[index];
      if (response.address_time > reset_time + h_period && response.address_time < release_time + h_period) begin
        if (!response.error) begin
          bench_error($sformatf("transfer at %0.1f ns, in or just after the hclk reset, answered OKAY", response.address_time));
        end
      end else if (response.address_time > release_time + 5.0 * h_period && response.error) begin
        bench_error($sformatf("transfer %0.1f ns after release answered with ERROR", response.address_time - release_time));
      end
      if (seen_okay && response.error && response.address_time > release_time) begin
        bench_error("ERROR response after an OKAY one following release");
      end
      if (!response.error && response.address_time > release_time) begin
        seen_okay = 1'b1;
      end
    end

    // Commits in order, with the ring reset between them
    for (int index = 0; index < responses.size(); index += 2) begin
      ahb_response_t pair[$];
      int sample = index / 2;
      if (!reset_noted && responses[index].address_time > reset_time) begin
        ring_events.push_back('{kind: EVENT_HCLK_RESET, value0: 0, value1: 0, value2: 0, timestamp: 0, cycle: reset_cycle});
        w0_armed = '{1'b0, 1'b0};
        commits_made = '{0, 0};
        reset_noted = 1'b1;
      end
      pair.push_back(responses[index]);
      pair.push_back(responses[index + 1]);
      note_sample_writes(1'b0, pair, 16'(-100 - sample), 16'(500 + 10 * sample), 16'(7 * sample),
                         timestamp + 16'(64 * sample));
    end
    $display("NOTE %0d gyro samples committed after the hclk reset", commits_made[0]);
    if (commits_made[0] == 0) begin
      bench_error("no sample committed after the hclk reset");
    end

    // Registers back at reset values, rings counted from the release
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_FRAME_SIZE, 32'h0);
    reg_expect(REG_FOCAL, 32'h0);
    reg_expect(REG_BASE0, 32'h0);
    reg_expect(REG_FRAME_COUNT, 32'h0);
    reg_expect(REG_RING_STATUS, {8'h00, 8'(commits_made[1]), 8'h00, 8'(commits_made[0])});

    // No frame before ENABLE is set again
    plan = new_plan();
    plan.outcome = NOT_TAKEN;
    start_frame(plan);
    wait_frame_sent(plan.number, 400);

    // Reconfigure and run with the rings as refilled after the reset
    configure(128, 64, 16'd900, 28'h0E40000);
    gyro_next_ts = timestamp + 16'(64 * 24);
    ois_next_ts = next_timestamp - 16'd256;
    feeding = 1'b1;
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    drain_checks();

    // Whole frames inside an hclk reset
    frame_inside_hclk_reset(200.0, 0.0, 28'h0E80000);
    frame_inside_hclk_reset(1000.0, 700.0, 28'h0EC0000);

    // hclk resets inside a taken frame
    hclk_reset_inside_frame(10, 200.0, 28'h0F00000);
    hclk_reset_inside_frame(20, 2500.0, 28'h0F40000);
    drain_checks();
  endtask

  // Interconnect reset with reads outstanding; the memory forgets them too.
  task automatic test_fabric_reset();
    frame_plan_t plan;
    int waited = 0;

    configure(128, 64, 16'd850, 28'h0F00000);
    start_motion(700, -200, 100, 200, next_timestamp - 16'd512);
    plan = new_plan();
    frame_with_samples(plan);
    plan = new_plan();
    plan.rows_prefix = 1'b1;
    plan.blocks_prefix = 1'b1;
    plan.core_reset_after = 1'b1;
    plan.latency_free = 1'b1;
    frame_with_samples(plan);
    while (!(link_queue.size() > 0 && link_queue[0].frame == plan.number && link_queue[0].row == 40)) begin
      @(posedge clk_core);
    end
    while (reads_outstanding == 0 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (reads_outstanding == 0) begin
      bench_error("fabric_reset: no read outstanding to cut");
    end
    $display("NOTE interconnect reset with %0d reads outstanding", reads_outstanding);
    axi_aresetn = 1'b0;
    flush_link(plan.number);
    wait_core(16);
    axi_aresetn = 1'b1;
    wait_core(300);
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    drain_checks();

    // Power-up and core resets released ahead of axi_aresetn
    power_up_in_order('{0, 1, 2, 3}, '{5.0, 7.0, 3.0}, 28'h0F40000);
    power_up_in_order('{0, 3, 2, 1}, '{2.1, 11.0, 19.0}, 28'h0F80000);
    core_reset_inside_fabric_reset(3.0, 28'h0FC0000);
    resets_at_frame_start();
    drain_checks();
  endtask

  // Every kind of link error, each followed by a clean frame.
  task automatic test_link_errors();
    frame_plan_t plan;
    frame_plan_t late_size;
    link_error_t kinds [10] = '{ERROR_LANES, ERROR_CODE, ERROR_ROW_PAYLOAD, ERROR_ROW_INDEX, ERROR_PIXEL_OUTSIDE,
                                ERROR_ROW_LONG, ERROR_ROW_SHORT, ERROR_ROW_TIME, ERROR_TRUNCATED, ERROR_RESTART};

    configure(64, 32, 16'd700, 28'h1000000);
    restart_behind_row_marker(1'b0);
    start_motion(500, 100, 50, 100, next_timestamp - 16'd512);
    restart_behind_row_marker(1'b1);
    plan = new_plan();
    frame_with_samples(plan);
    foreach (kinds[index]) begin
      plan = new_plan();
      plan.error = kinds[index];
      plan.error_row = 5;
      frame_with_samples(plan);
      if (kinds[index] != ERROR_RESTART) begin
        wait_frame_sent(plan.number, 400);
        while (plans_checked < plans.size()) begin
          @(posedge clk_core);
        end
        expect_status(7'h04, 7'h06, plan.error.name());
        clear_status();
      end
      plan = new_plan();
      frame_with_samples(plan);
      wait_frame_sent(plan.number, 400);
      while (plans_checked < plans.size()) begin
        @(posedge clk_core);
      end
      if (kinds[index] == ERROR_RESTART) begin
        expect_status(7'h05, 7'h07, "frame that restarted another");
      end else begin
        expect_status(7'h01, 7'h07, "clean frame after a link error");
      end
      clear_status();
    end

    // FIFO overflow while the write path is stalled
    plan = new_plan();
    plan.rows_prefix = 1'b1;
    plan.latency_free = 1'b1;
    plan.status_pending = 1'b1;
    frame_with_samples(plan);
    while (link_words_sent < plan.first_word + 200) begin
      @(posedge clk_core);
    end
    w_stalls_from.push_back($realtime);
    w_stalls_until.push_back($realtime + 3000.0);
    w_stall_from = $realtime;
    w_stall_until = $realtime + 3000.0;
    wait_frame_sent(plan.number, 100);
    while ($realtime < w_stall_until + 200.0) begin
      @(posedge clk_core);
    end
    aborted_by(plan.number, EV_LINK_OVERFLOW, "the write path stalled for 3 us");
    clear_status();
    plan = new_plan();
    frame_with_samples(plan);

    // FRAME_SIZE written after FRAME_START, while the header waits for the
    // write responses of the frame before, and restored once rows flow. The
    // frame must keep the width that stood at its FRAME_START.
    plan = new_plan();
    plan.blanking = 20;
    late_size = new_plan();
    late_size.header_idle = 240;
    samples_up_to(late_size.timestamp + 16'(FRAME_TICKS + 256));
    wait_core(2000);
    start_frame(plan);
    start_frame(late_size);
    while (link_words_sent < plan.last_word - plan.blanking) begin
      @(posedge clk_core);
    end
    b_held_ids[0] = 1'b1;
    while (link_words_sent < late_size.first_word + 2) begin
      @(posedge clk_core);
    end
    reg_write(REG_FRAME_SIZE, {3'b000, 13'(config_now.height), 3'b000, 13'(2 * config_now.width)});
    wait_core(60);
    b_held_ids[0] = 1'b0;
    while (link_words_sent < late_size.first_word + 2 + late_size.header_idle + 40) begin
      @(posedge clk_core);
    end
    reg_write(REG_FRAME_SIZE, {3'b000, 13'(config_now.height), 3'b000, 13'(config_now.width)});
    drain_checks();
    frame_settings_after_start();

    // Aborts with a stale pixel position, and ENABLE set inside a dropped frame
    link_error_then_stray_pair();
    enable_inside_frame(8);
    enable_inside_frame(-1);
    drain_checks();
  endtask

  // Rows at the configuration's widest, a frame height with half a block row
  // left over, frames of more than 256 rows, and rows wider than the limit.
  task automatic test_wide_rows();
    frame_plan_t plan;

    configure(WIDTH_LIMIT, 32, 16'd700, 28'h1100000);
    start_motion(400, 150, 50, 100, next_timestamp - 16'd512);
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      plan.row_idle = 2;
      frame_with_samples(plan);
    end
    wait_frame_sent(plan.number);
    wait_quiet(QUIET_CYCLES);
    configure(256, 48, 16'd700, 28'h1140000);
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    wait_frame_sent(plan.number);
    wait_quiet(QUIET_CYCLES);

    // Half-resolution row numbers above 127 in the search clamp
    configure(64, 272, 16'd700, 28'h1180000);
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    drain_checks();

    // An odd multiple of 32, whose quarter rows end in half a beat
    configure(224, 64, 16'd700, 28'h11A0000);
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    drain_checks();
    frame_behind_wide_rows();
`ifdef BAYONNE_4K
    rows_beyond_limit();
`else
    widths_beyond_limit();
`endif
  endtask

  // Bytes written in a frame buffer must be exactly the first rows of its half
  // plane, as the model has them.
  function automatic void check_buffer_writes(logic [27:0] base, int half_rows, int row_bytes, string what);
    longint first = longint'(base) << 12;
    int in_rows = 0;
    int past_rows = 0;
    int differ = 0;
    foreach (written_bytes[address]) begin
      longint offset = address - first;
      if (offset < 0 || offset >= 64'h190_0000) begin
        continue;
      end
      if (offset < longint'(half_rows) * HALF_PITCH && offset % HALF_PITCH < row_bytes) begin
        in_rows++;
        if (!model.memory.exists(40'(address)) || memory_byte(address) != model.memory[40'(address)]) begin
          differ++;
        end
      end else begin
        past_rows++;
        if (past_rows <= 4) begin
          bench_error($sformatf("%s: write to 0x%010h, past the rows it may write", what, address));
        end
      end
    end
    $display("NOTE %s: %0d bytes written in its buffer, %0d beyond", what, in_rows, past_rows);
    if (in_rows != half_rows * row_bytes || differ > 0 || past_rows > 0) begin
      bench_error($sformatf("%s: %0d of %0d bytes written, %0d differ from the model, %0d beyond", what, in_rows,
                            half_rows * row_bytes, differ, past_rows));
    end
  endfunction

`ifdef BAYONNE_4K
  // FRAME_SIZE holds 3,840 after a larger WIDTH is written, and a sensor that
  // sends rows of 7,680 pixels gets a link error at the first pair beyond it.
  task automatic rows_beyond_limit();
    frame_plan_t plan;
    logic [31:0] count;

    clear_status();
    reg_read(REG_LINK_ERRORS, count);
    configure(7680, 32, 16'd700, 28'h11C0000);
    reg_expect(REG_FRAME_SIZE, {3'b000, 13'd32, 3'b000, 13'(WIDTH_LIMIT)});
    plan = new_plan();
    plan.link_width = 7680;
    plan.error = ERROR_ROW_LONG;
    plan.error_row = 0;
    plan.row_idle = 2;
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 400);
    while (plans_checked < plans.size()) begin
      @(posedge clk_core);
    end
    expect_status(7'h04, 7'h0F, "rows of 7,680 pixels");
    reg_expect(REG_LINK_ERRORS, count + 1);
    check_buffer_writes(plans[plan.number].modelled.base, 0, 0, "frame of 7,680-pixel rows");
    clear_status();

    // The next frame takes the aborted one as its reference
    plan = new_plan();
    plan.row_idle = 2;
    frame_with_samples(plan);
    drain_checks();
    expect_status(7'h01, 7'h0F, "frame after the long rows");
  endtask
`else
  // Above 7,680 the base takes FRAME_SIZE as written. A WIDTH up to 8,128 is
  // processed as any other. From 8,160 the writer stops after half rows 0 and
  // 1 and holds the write port, so the frame overflows and no frame is taken
  // until a core reset.
  task automatic widths_beyond_limit();
    frame_plan_t plan;
    int held;

    configure(8128, 32, 16'd700, 28'h11C0000);
    reg_expect(REG_FRAME_SIZE, {3'b000, 13'd32, 3'b000, 13'd8128});
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      plan.row_idle = 2;
      frame_with_samples(plan);
    end
    drain_checks();

    // WIDTH 8,160
    clear_status();
    configure(8160, 32, 16'd700, 28'h1200000);
    reg_expect(REG_FRAME_SIZE, {3'b000, 13'd32, 3'b000, 13'd8160});
    plan = new_plan();
    plan.row_idle = 2;
    plan.rows_prefix = 1'b1;
    plan.latency_free = 1'b1;
    plan.status_pending = 1'b1;
    frame_with_samples(plan);
    held = plan.number;
    wait_frame_sent(held, 400);
    aborted_by(held, EV_WBUF_OVERFLOW, "frame of WIDTH 8,160");
    expect_status(7'h0A, 7'h1F, "frame of WIDTH 8,160");
    wait_checked();
    wait_quiet(QUIET_CYCLES);
    compare_blocks(1'b0);
    check_buffer_writes(plans[held].modelled.base, 2, 4080, "frame of WIDTH 8,160");
    clear_status();

    // A legal frame waits behind the held port until the FIFO overflows
    configure(256, 32, 16'd700, 28'h1240000);
    plan = new_plan();
    plan.outcome = NOT_TAKEN;
    plan.core_reset_after = 1'b1;
    start_frame(plan);
    wait_frame_sent(plan.number, 400);
    expect_status(7'h02, 7'h1F, "frame after the held write port");
    wait_checked();

    // A core reset releases the port
    core_rst_n = 1'b0;
    wait_core(20);
    core_rst_n = 1'b1;
    wait_core(300);
    clear_status();
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    drain_checks();
    expect_status(7'h01, 7'h1F, "frames after the core reset");
  endtask
`endif

  // Ring wrap, late, missing and just-arrived samples, and the gap rule.
  task automatic test_samples();
    frame_plan_t plan;
    frame_plan_t step_back;
    logic [15:0] gap_end;

    configure(128, 64, 16'd900, 28'h1200000);

    // No OIS sample at all, gyro rows past the newest sample
    motion.yaw = 700;
    motion.pitch = -300;
    motion.roll = 100;
    motion.wobble = 200;
    motion.shift_x = 0;
    motion.shift_y = 0;
    motion.gyro_step = 32;
    motion.ois_step = 32;
    motion.spacing_ns = 100;
    gyro_next_ts = next_timestamp - 16'd256;
    ois_next_ts = next_timestamp + 16'd30000;
    feeding = 1'b1;
    plan = new_plan();
    samples_up_to(plan.timestamp + 16'(ROWS_TICKS / 2));
    start_frame(plan);
    wait_frame_sent(plan.number, 100);

    // Samples crossing row times, committed 0 to 30 core cycles ahead of the marker
    feeding = 1'b0;
    ois_next_ts = next_timestamp - 16'd256;
    plan = new_plan();
    plan.row_idle = 20;
    for (int index = 0; index < 8; index++) begin
      commit_sample(1'b0, 16'(100 * index), 16'(900 - 50 * index), 16'(30 * index), plan.timestamp - 16'(256 - 32 * index));
      commit_sample(1'b1, 16'(index), 16'(-index), 16'h0000, plan.timestamp - 16'(256 - 32 * index));
    end
    start_frame(plan);
    fork
      for (int row = 4; row < 40; row++) begin
        int lead = (row - 4) % 31;
        logic [15:0] crossing = 16'((longint'(plan.timestamp) * 256 + longint'(row) * plan.row_time + plan.row_time / 2) >>> 8);
        // Wait until the marker is about to go out, then time the W1 write
        while (link_queue.size() > 0 && !(link_queue[0].frame == plan.number && link_queue[0].row == row - 1)) begin
          @(posedge fwd_clk);
        end
        wait_core(int'((plan.width / 2 + plan.row_idle) * fwd_period / core_period) - lead - 12);
        commit_sample(1'b0, 16'(50 * row), 16'(800 + 20 * row), 16'(-10 * row), crossing);
      end
    join
    wait_frame_sent(plan.number, 100);

    // Header with exactly 64 idle words, after a long blanking at a high sample rate
    motion.gyro_step = 16;
    motion.ois_step = 16;
    motion.spacing_ns = 60;
    gyro_next_ts = next_timestamp - 16'd1024;
    ois_next_ts = next_timestamp - 16'd1024;
    feeding = 1'b1;
    plan = new_plan();
    plan.header_idle = 64;
    plan.row_idle = 4;
    samples_up_to(plan.timestamp + 16'(FRAME_TICKS));
    start_frame(plan);
    wait_frame_sent(plan.number, 100);

    // Gap of 12,160 ticks in short row steps, ended by a sample committed between frames
    feeding = 1'b0;
    while (!feeder_idle) begin
      @(posedge hclk);
    end
    plan = new_plan();
    plan.row_time = 16'd48640;          // 190 ticks
    gap_end = plan.timestamp + 16'd12160;
    start_frame(plan);
    wait_frame_sent(plan.number, 100);
    commit_sample(1'b0, 16'd400, 16'd300, 16'd200, gap_end + 16'd100);
    commit_sample(1'b1, 16'd12, 16'hFFF4, 16'h0000, gap_end + 16'd100);
    wait_core(200);
    plan = new_plan();
    plan.timestamp = gap_end;
    next_timestamp = gap_end + 16'(FRAME_TICKS);
    start_frame(plan);
    wait_frame_sent(plan.number, 100);

    // Rows 1.5 samples apart, then a header back among the samples that the rows passed
    motion.gyro_step = 16;
    motion.ois_step = 16;
    motion.spacing_ns = 60;
    plan = new_plan();
    step_back = new_plan();
    step_back.timestamp = plan.timestamp + 16'd256;
    gyro_next_ts = plan.timestamp;
    ois_next_ts = plan.timestamp;
    feeding = 1'b1;
    samples_up_to(plan.timestamp + 16'(ROWS_TICKS + 64));
    wait_core(2000);
    start_frame(plan);
    start_frame(step_back);
    wait_frame_sent(step_back.number, 100);

    // Long gap past the timestamp wrap: frames with no new samples for over 16,384 ticks
    feeding = 1'b0;
    while (!feeder_idle) begin
      @(posedge hclk);
    end
    for (int frame = 0; frame < 5; frame++) begin
      plan = new_plan();
      plan.row_time = 16'hFF00;
      next_timestamp += 16'(255 * 64 + 1024 - FRAME_TICKS);
      start_frame(plan);
      wait_frame_sent(plan.number, 50);
    end
    gyro_next_ts = next_timestamp - 16'd512;
    ois_next_ts = next_timestamp - 16'd512;
    motion.gyro_step = 256;
    motion.ois_step = 256;
    motion.spacing_ns = 100;
    feeding = 1'b1;
    plan = new_plan();
    frame_with_samples(plan);
    plan = new_plan();
    frame_with_samples(plan);
    drain_checks();
    rows_behind_frame_step();
    rows_across_header_search();
  endtask

  // Periodic 200 ns stalls of the W channel, then one of 400 ns and one of 1 us.
  task automatic test_wstall();
    frame_plan_t plan;
    real long_stall_ns = 400.0;

    void'($value$plusargs("stall_ns=%f", long_stall_ns));

    configure(512, 64, 16'd735, 28'h1300000);
    start_motion(1000, -300, 200, 200, next_timestamp - 16'd512);
    for (int frame = 0; frame < 3; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
      if (frame > 0) begin
        while (link_words_sent < plans[plan.number - 1].first_word) @(posedge clk_core);
        while (link_words_sent < plans[plan.number - 1].last_word - 1000) begin
          w_stalls_from.push_back($realtime);
          w_stalls_until.push_back($realtime + 200.0);
          w_stall_from = $realtime;
          w_stall_until = $realtime + 200.0;
          #1300.0;
        end
      end
    end
    wait_frame_sent(plan.number, 800);
    while (plans_checked < plans.size()) begin
      @(posedge clk_core);
    end
    expect_status(7'h01, 7'h0F, "after 200 ns write stalls");
    clear_status();

    // 400 ns from the start of a row that writes both planes: the specification
    // leaves the outcome to the row width, so either is taken, but an overflow
    // must abort the frame and a clean frame must follow.
    plan = new_plan();
    plan.rows_prefix = 1'b1;
    plan.latency_free = 1'b1;
    plan.status_pending = 1'b1;
    frame_with_samples(plan);
    stall_at_row(plan.number, 19, long_stall_ns);
    wait_frame_sent(plan.number, 100);
    aborted_either(plan.number, EV_WBUF_OVERFLOW);
    clear_status();

    // 1 us at the same place always overflows, with both status bits
    plan = new_plan();
    plan.rows_prefix = 1'b1;
    plan.latency_free = 1'b1;
    plan.status_pending = 1'b1;
    frame_with_samples(plan);
    stall_at_row(plan.number, 19, 1000.0);
    wait_frame_sent(plan.number, 100);
    aborted_by(plan.number, EV_WBUF_OVERFLOW, "a 1000 ns write stall");
    expect_status(7'h02, 7'h02, "LINK_OVERFLOW after a 1000 ns write stall");
    clear_status();
    plan = new_plan();
    frame_with_samples(plan);
    drain_checks();
    expect_status(7'h01, 7'h0F, "clean frame after the overflow");
    stall_overflow_sweeps();
  endtask

  // Random back-pressure everywhere, a held results port, and a matcher two frames behind.
  task automatic test_backpressure();
    frame_plan_t plan;
    int first;

    table_hold_frames();

    aw_ready_percent = 70;
    w_ready_percent = 75;
    ar_ready_percent = 60;
    b_valid_percent = 60;
    r_valid_percent = 70;
    read_interleave = 1'b1;
    read_latency_ns = 150.0;
    ready_bursts = 1'b1;
    configure(256, 64, 16'd800, 28'h1400000);
    start_motion(900, -250, 100, 250, next_timestamp - 16'd512);

    // Table write responses held from the end of the first frame into the
    // third, so that the frame entry of the second waits behind three open
    // writes.
    first = plans.size();
    fork
      begin
        wait_row_queued(first, 56);
        b_held_ids[1] = 1'b1;
        wait_row_queued(first + 2, 8);
        b_held_ids[1] = 1'b0;
      end
    join_none
    for (int frame = 0; frame < 3; frame++) begin
      plan = new_plan();
      plan.hold_every = 5;
      frame_with_samples(plan);
      wait_frame_sent(plan.number);
    end

    // Matcher held off in the last frame: two frames on, the buffer of its reference is still busy
    wait_frame_sent(plan.number, 100);
    ar_ready_percent = 0;
    r_valid_percent = 0;
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      plan.outcome = (frame == 1) ? DROPPED_BUSY : TAKEN;
      frame_with_samples(plan);
      wait_frame_sent(plan.number);
    end
    wait_core(400);
    while (plans_checked < plans.size()) begin
      @(posedge clk_core);
    end
    expect_status(7'h10, 7'h10, "frame sent while two frames were unmatched");
    clear_status();
    ar_ready_percent = 60;
    r_valid_percent = 70;
    wait_quiet(QUIET_CYCLES);
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    drain_checks();
    held_row_records();
    markers_at_frame_start();
  endtask

  // Table write responses held across a frame start, with reads free. The
  // matcher of the second frame waits in its last block row for the entry of
  // row 48, whose response is still held when the third frame starts. This
  // opens the backpressure run, whose frame numbers it takes from 0.
  task automatic table_hold_frames();
    frame_plan_t plan;
    logic [39:0] last_entry;

    configure(128, 64, 16'd800, 28'h1600000);
    start_motion(700, -200, 150, 150, next_timestamp - 16'd512);
    last_entry = table_address(config_now.base[1], 1);
    fork
      begin
        wait_row_queued(1, 48);
        b_held_ids[1] = 1'b1;
        wait_row_queued(2, 8);
        if (!pending_writes.exists(longint'(last_entry) >>> 4)) begin
          bench_error($sformatf("table entry 0x%010h was not held across the frame start", last_entry));
        end
        b_held_ids[1] = 1'b0;
      end
    join_none
    for (int frame = 0; frame < 3; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    drain_checks();
  endtask

  `include "link_error_count.svh"
  `include "resets_and_link.svh"
  `include "frames_and_records.svh"
  `include "frame_settings.svh"
  `include "table_entries.svh"
  `include "table_reads.svh"
  `include "reset_at_frame_start.svh"
  `include "marker_at_frame_start.svh"
  `include "stall_overflow.svh"

  // Register map under the AHB-Lite checker.
  task automatic test_registers();
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    frame_plan_t plan;
    logic [31:0] data;
    logic [11:0] rw_registers [9] = '{REG_CTRL, REG_IRQ_MASK, REG_FRAME_SIZE, REG_FOCAL, REG_QOS,
                                      REG_BASE0, REG_BASE1, REG_BASE2, REG_CTRL};
    logic [31:0] rw_masks [9] = '{32'h1, 32'hFF, 32'h1FFF_1FFF, 32'hFFFF, 32'hFF,
                                  32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h1};
    logic [12:0] widths [8] = '{13'd64, 13'd3840, 13'd3872, 13'd7680, 13'd7712, 13'd8128, 13'd8160, 13'd8191};

    // RESET VALUES
    reg_read(REG_ID, data);
    if (data[31:8] != 24'hBA7E02 || data[7:4] != ID_ROW_CLASS || data[3:0] < 1 || data[3:0] > 3) begin
      bench_error($sformatf("ID reads 0x%08h", data));
    end
    $display("NOTE ID 0x%08h, row class %0d", data, data[7:4]);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFE_FFFF);
    reg_expect(REG_IRQ_MASK, 32'h0);
    reg_expect(REG_FRAME_SIZE, 32'h0);
    reg_expect(REG_FOCAL, 32'h0);
    reg_expect(REG_QOS, 32'h0);
    reg_expect(REG_FRAME_COUNT, 32'h0);
    reg_expect(REG_BASE0, 32'h0);
    reg_expect(REG_BASE1, 32'h0);
    reg_expect(REG_BASE2, 32'h0);
    reg_expect(REG_RING_STATUS, 32'h0);
    reg_expect(LINK_ERRORS_ADDRESS, 32'h0);
    reg_expect(12'h030, 32'h0);
    reg_expect(12'hFFC, 32'h0);
    if (irq !== 1'b0) begin
      bench_error("irq high after reset");
    end
    row_lost_fields();

    // READ-WRITE FIELDS
    for (int index = 0; index < 8; index++) begin
      reg_write(rw_registers[index], 32'hFFFF_FFFF);
      reg_expect(rw_registers[index], (rw_registers[index] == REG_FRAME_SIZE) ? frame_size_read(32'hFFFF_FFFF) : rw_masks[index]);
      reg_write(rw_registers[index], 32'h0);
      reg_expect(rw_registers[index], 32'h0);
    end

    // WIDTH AROUND THE LIMIT
    foreach (widths[index]) begin
      logic [31:0] written = {3'b000, 13'(34 + 2 * index), 3'b000, widths[index]};
      reg_write(REG_FRAME_SIZE, written);
      reg_expect(REG_FRAME_SIZE, frame_size_read(written));
    end
    reg_write(REG_FRAME_SIZE, 32'h0);

    // READ-ONLY AND UNMAPPED
    reg_write(REG_ID, 32'h0);
    reg_write(REG_FRAME_COUNT, 32'hFFFF);
    reg_write(REG_RING_STATUS, 32'hFFFF_FFFF);
    reg_write(LINK_ERRORS_ADDRESS, 32'hFFFF_FFFF);
    reg_write(12'h030, 32'hFFFF_FFFF);
    reg_expect(REG_ID, {24'hBA7E02, ID_ROW_CLASS, 4'h0}, 32'hFFFF_FFF0);
    reg_expect(REG_FRAME_COUNT, 32'h0);
    reg_expect(REG_RING_STATUS, 32'h0);
    reg_expect(LINK_ERRORS_ADDRESS, 32'h0);
    reg_expect(12'h030, 32'h0);

    // BACK-TO-BACK, IDLE WITH HSEL HIGH, READ AFTER WRITE
    requests.push_back(transfer(1'b1, REG_FOCAL, 32'h0000_1234));
    requests.push_back(transfer(1'b0, REG_FOCAL));
    requests.push_back(transfer(1'b1, REG_QOS, 32'h0000_00A5));
    requests.push_back(transfer(1'b0, REG_QOS));
    requests.push_back(transfer(1'b0, REG_FOCAL));
    requests.push_back(transfer(1'b0, REG_ID, 0, 3, 1'b1));
    requests.push_back(transfer(1'b1, REG_FOCAL, 32'h0000_4321, 2, 1'b1));
    requests.push_back(transfer(1'b0, REG_FOCAL, 0, 1, 1'b1));
    requests.push_back(transfer(1'b1, REG_IRQ_MASK, 32'h0000_0041));
    requests.push_back(transfer(1'b1, REG_IRQ_MASK, 32'h0000_0001));
    requests.push_back(transfer(1'b0, REG_IRQ_MASK));
    ahb_run(requests, responses);
    if (responses[1].read_data != 32'h1234 || responses[3].read_data != 32'hA5 || responses[4].read_data != 32'h1234 ||
        responses[7].read_data != 32'h4321 || responses[10].read_data != 32'h1) begin
      bench_error($sformatf("pipelined reads returned %08h %08h %08h %08h %08h", responses[1].read_data,
                            responses[3].read_data, responses[4].read_data, responses[7].read_data, responses[10].read_data));
    end
    foreach (responses[index]) begin
      if (responses[index].error) begin
        bench_error($sformatf("pipelined transfer %0d answered with ERROR", index));
      end
    end

    // SAMPLE COMMIT RULE
    reg_write(REG_GYRO_W1, 32'h0100_0000);
    reg_expect(REG_RING_STATUS, 32'h0);
    reg_write(REG_GYRO_W0, 32'h0001_0002);
    reg_write(REG_GYRO_W0, 32'h0003_0004);
    reg_write(REG_GYRO_W1, 32'h0200_0005);
    reg_write(REG_GYRO_W1, 32'h0300_0006);
    reg_write(REG_OIS_W0, 32'h0001_0002);
    reg_write(REG_OIS_W1, 32'h0200_0005);
    reg_expect(REG_RING_STATUS, 32'h0001_0001);

    // STATUS, IRQ AND FRAME_COUNT
    configure(64, 32, 16'd700, 28'h1500000);
    start_motion(500, 100, 50, 100, next_timestamp - 16'd512);
    reg_write(REG_IRQ_MASK, 32'h0000_0004);
    plan = new_plan();
    plan.error = ERROR_CODE;
    plan.error_row = 3;
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 400);
    expect_status(7'h04, 7'h7F, "link error");
    reg_expect(LINK_ERRORS_ADDRESS, 32'h1);
    wait_core(20);
    if (irq !== 1'b1) begin
      bench_error("irq low with LINK_ERROR set and enabled");
    end
    reg_write(REG_IRQ_MASK, 32'h0000_0001);
    repeat (4) @(posedge hclk);
    if (irq !== 1'b0) begin
      bench_error("irq high with LINK_ERROR masked");
    end
    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 400);
    expect_status(7'h05, 7'h7F, "link error and a frame done");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1) begin
      bench_error("irq low with FRAME_DONE set and enabled");
    end
    reg_write(REG_STATUS, 32'h0000_0004);
    expect_status(7'h01, 7'h7F, "after clearing LINK_ERROR");
    reg_write(REG_STATUS, 32'h0000_0000);
    expect_status(7'h01, 7'h7F, "after writing zeros");
    reg_write(REG_STATUS, 32'h0000_0001);
    expect_status(7'h00, 7'h7F, "after clearing FRAME_DONE");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) begin
      bench_error("irq high with STATUS clear");
    end
    reg_expect(REG_FRAME_COUNT, 32'h1);

    // AXI_ERROR from a SLVERR write response
    b_error_next = 1'b1;
    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 400);
    expect_status(7'h21, 7'h7F, "frame with a SLVERR write response");
    drain_checks();
  endtask


  initial begin
    int seed;
    void'($value$plusargs("error_lines=%d", error_lines));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    model = new();
    ready_hold_length = FIFO_ALLOWANCE + LATENCY_GOAL;
    reset_all();
    fork
      check_frames();
      feed_samples();
    join_none
    case (test_name)
      "workload": test_workload();
      "pan": test_pan();
      "core_reset": test_core_reset();
      "fwd_reset": test_fwd_reset();
      "h_reset": test_h_reset();
      "fabric_reset": test_fabric_reset();
      "link_errors": test_link_errors();
      "wide_rows": test_wide_rows();
      "samples": test_samples();
      "wstall": test_wstall();
      "backpressure": test_backpressure();
      // The bench is held to twelve runs, so the registers run goes on into
      // the LINK_ERRORS test, from the one link error that it made.
      "registers", "link_error_count": begin
        if (test_name == "registers") begin
          test_registers();
        end
        test_link_error_count((test_name == "registers") ? 1 : 0);
      end
      default: bench_error($sformatf("no test named %s", test_name));
    endcase
    check_stray_writes();
    begin
      logic [31:0] count;
      reg_read(REG_FRAME_COUNT, count);
      if (count[15:0] != 16'(model.frame_count)) begin
        bench_error($sformatf("FRAME_COUNT %0d, model %0d", count[15:0], model.frame_count));
      end
    end
    finish_run();
  end

endmodule
