  // CORE-SIDE RESET AT A FRAME_START
  localparam int WORDS_BEFORE_START = 40;
  localparam logic [27:0] START_RESET_BASE = 28'h0FE0000;

  typedef struct {
    int pin;                            // 0 core_rst_n, 3 axi_aresetn
    real lead_ns;                       // pin fall ahead of the FRAME_START capture, negative after it
    int low_cycles;                     // clk_core edges while the pin is low
    real release_ns;                    // pin rise after the last of those edges
    int start_gap;                      // IDLE words between FRAME_START and ROW_TIME
  } start_reset_t;

  // Puts IDLE words after the FRAME_START of a frame that send_frame has just queued.
  function automatic void idle_after_frame_start(inout frame_plan_t plan, input int count);
    int start = link_queue.size() - int'(plan.last_word - plan.first_word);
    for (int index = 0; index < count; index++) begin
      link_queue.insert(start + 1, marker(CODE_IDLE, 16'h0000));
    end
    link_words_queued += count;
    plan.last_word += count;
  endfunction

  // One frame of 40 IDLE words, FRAME_START, ROW_TIME and 64 IDLE words with
  // the reset pin lowered lead_ns ahead of the edge that captures its
  // FRAME_START. A frame whose FRAME_START is captured from the fall until
  // the second clk_core edge after the pin rises, when the domain leaves
  // reset, must be dropped whole. One captured earlier or later may be taken
  // or dropped, but never as a link error, since its words are all in order.
  task automatic reset_at_frame_start(start_reset_t setting);
    string names [4] = '{"core_rst_n", "fwd_rst_n", "hrst_n", "axi_aresetn"};
    string what = $sformatf("%s low for %0d cycles from %0.2f ns ahead of FRAME_START", names[setting.pin],
                            setting.low_cycles, setting.lead_ns);
    frame_plan_t plan;
    int key;
    int rows_before;
    int bursts_before;
    logic [31:0] count_before;
    logic [31:0] count_after;
    real launch_edge = -1.0;
    real capture;
    real fell;
    real released;
    real domain_release;
    real core_edge;
    bit in_reset;

    if (setting.start_gap > 0) begin
      what = $sformatf("%s, %0d IDLE words before ROW_TIME", what, setting.start_gap);
    end
    quiet_between_frames(what);
    samples_for_next();
    clear_status();
    reg_read(REG_LINK_ERRORS, count_before);
    rows_before = row_records_taken;
    bursts_before = write_bursts;

    // FRAME
    push_idle(WORDS_BEFORE_START);
    plan = new_plan();
    plan.blanking = 40;
    plan.outcome = NOT_TAKEN;
    send_frame(plan);
    idle_after_frame_start(plan, setting.start_gap);
    plans.push_back(plan);
    key = marker_key(plan.number, 8191);

    // RESET PULSE
    // With FRAME_START third in the queue, it is launched on the third
    // fwd_clk edge from here and captured on the fourth.
    while (plan.first_word - link_words_sent > 2) begin
      @(posedge fwd_clk);
      launch_edge = $realtime;
      #0.05;
    end
    if (launch_edge < 0.0 || plan.first_word - link_words_sent != 2) begin
      bench_error($sformatf("bench: %s: FRAME_START is %0d words from the pins", what, plan.first_word - link_words_sent));
    end
    capture = launch_edge + 4.0 * fwd_period;
    #(capture - setting.lead_ns - $realtime);
    set_reset_pin(setting.pin, 1'b0);
    fell = $realtime;
    apply_ring_events(core_cycle);
    model.core_reset();
    @(posedge clk_core);
    core_edge = $realtime - fell;
    repeat (setting.low_cycles - 1) begin
      @(posedge clk_core);
    end
    #(setting.release_ns);
    set_reset_pin(setting.pin, 1'b1);
    released = $realtime;
    repeat (2) begin
      @(posedge clk_core);
    end
    domain_release = $realtime;

    while (!marker_time.exists(key)) begin
      @(posedge fwd_clk);
    end
    if (marker_time[key] < capture - 0.01 || marker_time[key] > capture + 0.01) begin
      bench_error($sformatf("bench: %s: FRAME_START captured at %0.2f ns, planned for %0.2f ns", what,
                            marker_time[key], capture));
    end
    in_reset = (marker_time[key] > fell) && (marker_time[key] < domain_release);
    if (!in_reset) begin
      plans[plan.number].outcome = EITHER;
    end

    // OUTCOME
    wait_frame_sent(plan.number, 100);
    wait_checked();
    $display("NOTE %s: first clk_core edge %0.2f ns after the fall, pin low %0.2f ns, domain released %0.2f ns after the capture",
             what, core_edge, released - fell, domain_release - marker_time[key]);
    if (in_reset && (row_records_taken != rows_before || write_bursts != bursts_before)) begin
      bench_error($sformatf("%s: frame taken, %0d row records and %0d write bursts", what,
                            row_records_taken - rows_before, write_bursts - bursts_before));

      // The model dropped the frame, so its records are set aside to keep
      // the next cases apart.
      wait_quiet(QUIET_CYCLES);
      split_records();
      row_records.delete();
      block_records.delete();
    end
    expect_status(7'h00, in_reset ? 7'h1F : 7'h1E, what);
    reg_read(REG_LINK_ERRORS, count_after);
    if (count_after !== count_before) begin
      bench_error($sformatf("%s: LINK_ERRORS from %0d to %0d", what, count_before, count_after));
    end
  endtask

  // Pulses of 2 to 6 clk_core cycles falling from 1 ns after to 4.2 ns ahead
  // of the capture, IDLE words between FRAME_START and ROW_TIME, and
  // core_rst_n in place of axi_aresetn. The clocks slip by more than a
  // clk_core period against each other from one case to the next, so the
  // cases also meet the core edges at scattered phases, which the notes give.
  // The core must then take two frames as the model does.
  task automatic resets_at_frame_start();
    start_reset_t settings [18] = '{
      '{3, 1.2, 2, 0.3, 0}, '{3, 0.05, 2, 0.1, 0}, '{3, 0.4, 3, 0.5, 0}, '{3, 0.8, 4, 0.2, 0},
      '{3, 1.6, 5, 0.6, 0}, '{3, 2.0, 6, 0.4, 0}, '{3, 2.4, 2, 0.7, 0}, '{3, 2.8, 3, 0.1, 0},
      '{3, 3.0, 2, 0.4, 0}, '{3, 3.2, 4, 0.3, 0}, '{3, 3.5, 5, 0.5, 0}, '{3, 0.6, 6, 0.2, 0},
      '{3, 4.2, 3, 0.4, 0}, '{3, -1.0, 2, 0.3, 0}, '{3, 1.0, 2, 0.2, 1}, '{3, 2.2, 4, 0.6, 3},
      '{0, 1.2, 2, 0.3, 0}, '{0, 2.6, 4, 0.5, 0}};
    real read_before = read_latency_ns;
    real write_before = write_latency_ns;

    read_latency_ns = 80.0;
    write_latency_ns = 40.0;
    configure(64, 32, 16'd850, START_RESET_BASE);
    foreach (settings[index]) begin
      reset_at_frame_start(settings[index]);
    end
    two_frames_after("frames after the resets at FRAME_START", START_RESET_BASE);
    read_latency_ns = read_before;
    write_latency_ns = write_before;
  endtask
