  // RESET ORDER, HCLK RESET AND LINK CORNER CASES
  int row_records_taken = 0;            // row records accepted at the results port

  always @(posedge clk_core) begin
    if (res_valid === 1'b1 && res_ready === 1'b1 && res_data[63:62] == REC_ROW) begin
      row_records_taken++;
    end
  end

  // Every frame checked and the block quiet, so that the model can follow a
  // reset that falls between frames.
  task automatic quiet_between_frames(string what);
    while (plans_checked < plans.size()) begin
      @(posedge clk_core);
    end
    wait_quiet(QUIET_CYCLES);
    compare_blocks(1'b0);
    if (expected_blocks.size() > 0 || block_records.size() > 0 || row_records.size() > 0) begin
      bench_error($sformatf("%s: %0d block records missing, %0d block and %0d row records unmatched", what,
                            expected_blocks.size(), block_records.size(), row_records.size()));
    end
  endtask

  task automatic stop_samples();
    feeding = 1'b0;
    while (!feeder_idle) begin
      @(posedge hclk);
    end
  endtask

  // The rings are empty after a reset of the hclk domain, so the sample
  // stream starts again just ahead of the next frame.
  function automatic void restart_samples();
    gyro_next_ts = next_timestamp - 16'd512;
    ois_next_ts = next_timestamp - 16'd512;
    feeding = 1'b1;
  endfunction

  function automatic void note_hclk_reset();
    qos_expected = -1;
    ring_events.push_back('{kind: EVENT_HCLK_RESET, value0: 0, value1: 0, value2: 0, timestamp: 0, cycle: core_cycle});
    w0_armed = '{1'b0, 1'b0};
    commits_made = '{0, 0};
  endfunction

  function automatic void set_reset_pin(int pin, logic level);
    case (pin)
      0: core_rst_n = level;
      1: fwd_rst_n = level;
      2: hrst_n = level;
      default: axi_aresetn = level;
    endcase
  endfunction

  task automatic wait_core_checked();
    while (plans_checked < plans.size()) begin
      @(posedge clk_core);
    end
  endtask

  // Two frames after a reset must write both planes and give a row record
  // for each of their rows.
  task automatic two_frames_after(string what, logic [27:0] base);
    frame_plan_t plan;
    int bursts_before = write_bursts;
    int rows_before = row_records_taken;

    configure(64, 32, 16'd850, base);
    for (int frame = 0; frame < 2; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
    end
    wait_frame_sent(plan.number, 800);
    wait_core_checked();
    if (write_bursts == bursts_before || row_records_taken != rows_before + 64) begin
      bench_error($sformatf("%s: %0d write bursts and %0d of 64 row records for two frames", what,
                            write_bursts - bursts_before, row_records_taken - rows_before));
    end
  endtask

  // POWER-UP IN ANY ORDER
  // All four resets low for four hclk cycles, then released in the given
  // order of pins (0 core_rst_n, 1 fwd_rst_n, 2 hrst_n, 3 axi_aresetn).
  task automatic power_up_in_order(int order [4], real gaps_ns [3], logic [27:0] base);
    string names [4] = '{"core_rst_n", "fwd_rst_n", "hrst_n", "axi_aresetn"};
    string what = "power-up releasing";

    quiet_between_frames("before power-up");
    stop_samples();
    for (int pin = 0; pin < 4; pin++) begin
      set_reset_pin(pin, 1'b0);
    end
    note_hclk_reset();
    model.core_reset();
    repeat (4) @(posedge hclk);
    #0.9;
    foreach (order[index]) begin
      if (index > 0) begin
        #(gaps_ns[index - 1]);
      end
      set_reset_pin(order[index], 1'b1);
      what = {what, " ", names[order[index]]};
    end
    $display("NOTE %s", what);

    #1000.0;
    restart_samples();
    two_frames_after(what, base);
  endtask

  // A core reset inside an interconnect reset, released first.
  task automatic core_reset_inside_fabric_reset(real fabric_after_ns, logic [27:0] base);
    quiet_between_frames("before the core and interconnect resets");
    core_rst_n = 1'b0;
    #2.3;
    axi_aresetn = 1'b0;
    model.core_reset();
    wait_core(20);
    core_rst_n = 1'b1;
    #(fabric_after_ns);
    axi_aresetn = 1'b1;
    wait_core(300);
    two_frames_after($sformatf("core_rst_n released %0.1f ns ahead of axi_aresetn", fabric_after_ns), base);
  endtask

  // HCLK RESET WITH A WHOLE FRAME INSIDE IT
  // The frame starts lead_ns after hrst_n falls, and hrst_n rises trail_ns
  // after its FRAME_END. The core must not take it, nor any frame before
  // ENABLE is set again.
  task automatic frame_inside_hclk_reset(real lead_ns, real trail_ns, logic [27:0] base);
    frame_plan_t plan;
    int bursts_before;
    int rows_before;
    string what = $sformatf("frame %0.1f ns into an hclk reset", lead_ns);

    quiet_between_frames("before the hclk reset");
    configure(64, 32, 16'd900, base);
    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 300);

    stop_samples();
    hrst_n = 1'b0;
    note_hclk_reset();
    rows_before = row_records_taken;
    #(lead_ns);
    bursts_before = write_bursts;
    plan = new_plan();
    plan.outcome = NOT_TAKEN;
    plan.blanking = 0;
    start_frame(plan);
    wait_frame_sent(plan.number);
    #(trail_ns);
    hrst_n = 1'b1;
    wait_core(400);
    if (row_records_taken != rows_before || write_bursts != bursts_before) begin
      bench_error($sformatf("%s: %0d row records and %0d write bursts since the reset", what,
                            row_records_taken - rows_before, write_bursts - bursts_before));
    end
    reg_expect(REG_CTRL, 32'h0);

    // A frame sent with ENABLE still clear after the release
    rows_before = row_records_taken;
    bursts_before = write_bursts;
    plan = new_plan();
    plan.outcome = NOT_TAKEN;
    start_frame(plan);
    wait_frame_sent(plan.number, 200);
    if (row_records_taken != rows_before || write_bursts != bursts_before) begin
      bench_error($sformatf("%s: frame taken after the release with ENABLE clear", what));
    end

    configure(64, 32, 16'd900, base);
    restart_samples();
    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 800);
    wait_core_checked();
  endtask

  // HCLK RESET INSIDE A TAKEN FRAME
  // hrst_n falls as ROW_START at_row is sent and rises trail_ns later, inside
  // the frame or after its FRAME_END. The frame must finish with its held
  // configuration: every row record, both planes at its BASEn and its
  // blocks, with the rows after the reset taken on the emptied rings. No
  // frame may be taken after it until ENABLE is set again.
  task automatic hclk_reset_inside_frame(int at_row, real trail_ns, logic [27:0] base);
    frame_plan_t plan;
    int bursts_before;
    int rows_before;
    string what = $sformatf("hclk reset at row %0d, released %0.1f ns later", at_row, trail_ns);
    bit ended_in_reset;

    quiet_between_frames("before the hclk reset inside a frame");
    configure(64, 32, 16'd900, base);
    plan = new_plan();
    plan.latency_free = 1'b1;
    rows_before = row_records_taken;
    frame_with_samples(plan);
    stop_samples();
    wait_row_queued(plan.number, at_row);
    hrst_n = 1'b0;
    note_hclk_reset();
    #(trail_ns);
    ended_in_reset = (link_words_sent >= plan.last_word);
    hrst_n = 1'b1;
    wait_frame_sent(plan.number, 800);
    wait_core_checked();
    // A frame end that reaches the hclk domain in reset is not counted.
    if (ended_in_reset) begin
      model.frame_count = 0;
    end
    if (row_records_taken != rows_before + plan.height) begin
      bench_error($sformatf("%s: %0d of %0d row records for the frame in progress", what,
                            row_records_taken - rows_before, plan.height));
    end
    reg_expect(REG_CTRL, 32'h0);

    rows_before = row_records_taken;
    bursts_before = write_bursts;
    plan = new_plan();
    plan.outcome = NOT_TAKEN;
    start_frame(plan);
    wait_frame_sent(plan.number, 400);
    if (row_records_taken != rows_before || write_bursts != bursts_before) begin
      bench_error($sformatf("%s: the next frame was taken with ENABLE clear", what));
    end

    configure(64, 32, 16'd900, base);
    restart_samples();
    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 800);
    wait_core_checked();
  endtask

  // ENABLE SET DURING A FRAME THAT WAS NOT TAKEN
  // ENABLE is set at the given row of the frame, or in its header's IDLE
  // words for a negative row. The rest of the frame must be dropped with no
  // status bit, and the next frame taken.
  task automatic enable_inside_frame(int at_row);
    frame_plan_t plan;
    frame_plan_t skipped;
    logic [31:0] count_before;
    logic [31:0] count_after;
    string what = (at_row < 0) ? "ENABLE set in the header of a frame not taken" :
                                 $sformatf("ENABLE set at row %0d of a frame not taken", at_row);

    clear_status();
    reg_read(REG_LINK_ERRORS, count_before);
    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 200);
    reg_write(REG_CTRL, 32'h0);
    wait_core(60);

    skipped = new_plan();
    skipped.outcome = NOT_TAKEN;
    start_frame(skipped);
    if (at_row < 0) begin
      while (link_words_sent < skipped.first_word + 4) begin
        @(posedge clk_core);
      end
    end else begin
      wait_row_queued(skipped.number, at_row);
    end
    reg_write(REG_CTRL, 32'h1);
    wait_frame_sent(skipped.number, 200);

    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 800);
    wait_core_checked();
    expect_status(7'h01, 7'h1F, what);
    reg_read(REG_LINK_ERRORS, count_after);
    if (count_after !== count_before) begin
      bench_error($sformatf("%s: LINK_ERRORS from %0d to %0d", what, count_before, count_after));
    end
  endtask

  // LINK ERROR IN ROW 4, THEN A PIXEL PAIR AHEAD OF ROW 0
  // Row 4 is cut after the given number of pairs by the error word.
  function automatic void send_cut_frame(inout frame_plan_t plan, input int pairs, input link_word_t error_word);
    plan.number = plans.size();
    plan.settings = config_now;
    plan.first_word = link_words_queued;
    plan.error = ERROR_ROW_SHORT;
    plan.rows_marked = 5;
    plan.rows_full = (pairs == plan.width / 2) ? 5 : 4;
    plan.frame_end = 1'b0;

    push_word(marker(CODE_FRAME_START, plan.timestamp, plan.number, 8191));
    push_word(marker(CODE_ROW_TIME, plan.row_time));
    push_idle(plan.header_idle);
    for (int row = 0; row < 5; row++) begin
      push_word(marker(CODE_ROW_START, 16'(row), plan.number, row));
      for (int pair = 0; pair < ((row < 4) ? plan.width / 2 : pairs); pair++) begin
        push_word(pixel_pair(frame_pixel(plan, 2 * pair, row), frame_pixel(plan, 2 * pair + 1, row)));
      end
      if (row < 4) begin
        push_idle(plan.row_idle);
      end
    end
    push_word(error_word);
    push_idle(40);
    plan.last_word = link_words_queued;
  endfunction

  // A header and 64 IDLE words, then a pixel pair with no ROW_START.
  function automatic void send_stray_pair_frame(inout frame_plan_t plan);
    plan.number = plans.size();
    plan.settings = config_now;
    plan.first_word = link_words_queued;
    plan.error = ERROR_PIXEL_OUTSIDE;
    plan.rows_marked = 0;
    plan.rows_full = 0;
    plan.frame_end = 1'b0;

    push_word(marker(CODE_FRAME_START, plan.timestamp, plan.number, 8191));
    push_word(marker(CODE_ROW_TIME, plan.row_time));
    push_idle(64);
    push_word(pixel_pair(10'h155, 10'h2AA));
    push_idle(40);
    plan.last_word = link_words_queued;
  endfunction

  // Each cut leaves the last pair of row 4 in columns 22, 23, 30 or 31 of a
  // 64-pixel row, where a pair in flight would wait for the writer. Neither
  // abort may set WBUF_OVERFLOW.
  task automatic link_error_then_stray_pair();
    frame_plan_t cut;
    frame_plan_t stray;
    link_word_t error_words [5];
    int pairs [5] = '{24, 32, 23, 31, 32};
    string names [5] = '{"ROW_START early", "ROW_START with a wrong index", "ROW_TIME inside a row",
                         "lanes disagreeing on bit 10", "ROW_START with bits 15:13 set"};
    logic [31:0] count_before;
    logic [31:0] count_after;
    int commits_before;

    error_words[0] = marker(CODE_ROW_START, 16'd5);
    error_words[1] = marker(CODE_ROW_START, 16'd6);
    error_words[2] = marker(CODE_ROW_TIME, 16'h0C00);
    error_words[3] = pixel_pair(10'h100, 10'h200);
    error_words[3].lane0[10] = 1'b1;
    error_words[4] = marker(CODE_ROW_START, 16'h2005);

    foreach (pairs[index]) begin
      string what = $sformatf("%s after pair %0d of row 4, then a pixel pair ahead of row 0", names[index],
                              pairs[index] - 1);
      clear_status();
      reg_read(REG_LINK_ERRORS, count_before);
      cut = new_plan();
      stray = new_plan();
      commits_before = ring_events.size();
      samples_up_to(stray.timestamp + 16'(FRAME_TICKS + 256));
      if (ring_events.size() > commits_before) begin
        wait_core(2000);
      end
      send_cut_frame(cut, pairs[index], error_words[index]);
      plans.push_back(cut);
      send_stray_pair_frame(stray);
      plans.push_back(stray);
      wait_frame_sent(stray.number, 400);
      wait_core_checked();
      expect_status(7'h04, 7'h1E, what);
      reg_read(REG_LINK_ERRORS, count_after);
      if (count_after !== count_before + 32'd2) begin
        bench_error($sformatf("%s: LINK_ERRORS from %0d to %0d", what, count_before, count_after));
      end
    end
    clear_status();
  endtask
