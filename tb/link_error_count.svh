  // LINK ERROR COUNT
  localparam logic [11:0] LINK_ERRORS_ADDRESS = 12'h054;
  localparam int TAG_ROW = 8000;        // marker key row of a timed error word
  localparam real COUNT_DELAY_NS = 28.5;  // capture of a counted error word to its count
  localparam int HOLD_SPACING = 200;    // IDLE words after each error of the hold phase

  int link_errors_expected = 0;
  longint tagged_index = -1;            // link word number of the last tagged word
  real hclk_rise = 0.0;                 // last rising edge of hclk

  always @(posedge hclk) begin
    hclk_rise = $realtime;
  end

  function automatic void count_errors(int count);
    link_errors_expected = (link_errors_expected + count > 255) ? 255 : link_errors_expected + count;
  endfunction

  task automatic expect_link_errors(string what);
    logic [31:0] data;
    reg_read(LINK_ERRORS_ADDRESS, data);
    if (data !== 32'(link_errors_expected)) begin
      bench_error($sformatf("%s: LINK_ERRORS 0x%08h, expected %0d", what, data, link_errors_expected));
    end
  endtask

  // Back-to-back reads of LINK_ERRORS, each checked against the count.
  task automatic read_train(int reads, string what, output real first_taken);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    repeat (reads) begin
      requests.push_back(transfer(1'b0, LINK_ERRORS_ADDRESS));
    end
    ahb_run(requests, responses);
    foreach (responses[index]) begin
      if (responses[index].error || responses[index].read_data !== 32'(link_errors_expected)) begin
        bench_error($sformatf("%s: read %0d at %0.1f ns gives 0x%08h%s, expected %0d", what, index,
                              responses[index].address_time, responses[index].read_data,
                              responses[index].error ? " with ERROR" : "", link_errors_expected));
      end
    end
    first_taken = responses[0].address_time;
  endtask

  // One read whose address phase is taken on the given hclk edge from now,
  // counting the next edge as 1. The master drives an address on the edge
  // after the request is queued, so the call must not fall on an edge.
  task automatic read_at_edge(int edge_number, output ahb_response_t response);
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    real planned = hclk_rise + edge_number * h_period;
    repeat (edge_number - 2) begin
      @(posedge hclk);
    end
    if (edge_number > 2) begin
      #0.05;
    end
    requests.push_back(transfer(1'b0, LINK_ERRORS_ADDRESS));
    ahb_run(requests, responses);
    response = responses[0];
    if (response.address_time < planned - 0.01 || response.address_time > planned + 0.01) begin
      bench_error($sformatf("bench: read planned for %0.2f ns was taken at %0.2f ns", planned, response.address_time));
    end
  endtask

  // HEADER FRAMES
  // The frame number keys the capture times of FRAME_START and of the error word.
  function automatic void push_header(int frame, logic [15:0] timestamp, logic [15:0] row_time, bit with_row_time,
                                      int idle_words);
    push_word(marker(CODE_FRAME_START, timestamp, frame, 8191));
    if (with_row_time) begin
      push_word(marker(CODE_ROW_TIME, row_time));
    end
    push_idle(idle_words);
  endfunction

  function automatic void push_error_word(int frame, link_word_t word, int idle_words);
    word.frame = frame;
    word.row = TAG_ROW;
    tagged_index = link_words_queued;
    push_word(word);
    push_idle(idle_words);
  endfunction

  // A planned frame whose header is followed by an error word.
  function automatic void send_header_error(inout frame_plan_t plan, input int idle_before, input link_word_t error_word,
                                            input int idle_after);
    plan.number = plans.size();
    plan.settings = config_now;
    plan.first_word = link_words_queued;
    plan.rows_marked = 0;
    plan.rows_full = 0;
    plan.frame_end = 1'b0;
    push_header(plan.number, plan.timestamp, plan.row_time, 1'b1, idle_before);
    push_error_word(plan.number, error_word, idle_after);
    plan.last_word = link_words_queued;
    plans.push_back(plan);
  endfunction

  // UNPLANNED HEADERS
  // A header cut short before its ROW_TIME is sent with no plan. The model
  // would take it as a frame, and the design gives it no buffer, sequence
  // number or block record. The headers around it are unplanned too. Their
  // block records are dropped once every planned one is in, and a core reset
  // brings the model back in step.
  localparam int UNPLANNED = 50000;     // first bench frame number of unplanned headers
  int unplanned_headers = 0;

  function automatic int unplanned_header(bit with_row_time, int idle_words);
    int frame = UNPLANNED + unplanned_headers;
    unplanned_headers++;
    push_header(frame, 16'h0000, 16'd12288, with_row_time, idle_words);
    return frame;
  endfunction

  task automatic settle_checks(string what);
    wait_checked();
    wait_quiet(QUIET_CYCLES);
    compare_blocks(1'b0);
    if (expected_blocks.size() > 0 || block_records.size() > 0 || row_records.size() > 0) begin
      bench_error($sformatf("%s: %0d block records missing, %0d block and %0d row records unmatched", what,
                            expected_blocks.size(), block_records.size(), row_records.size()));
    end
  endtask

  task automatic resync_after_core_reset(string what);
    wait_checked();
    wait_quiet(QUIET_CYCLES);
    compare_blocks(1'b0);
    if (expected_blocks.size() > 0 || row_records.size() > 0) begin
      bench_error($sformatf("%s: %0d block records missing, %0d row records unmatched", what, expected_blocks.size(),
                            row_records.size()));
    end
    $display("NOTE %s: %0d block records of unplanned headers dropped", what, block_records.size());
    block_records.delete();
    model.core_reset();
  endtask

  function automatic bit words_apart(real first, real second, int words);
    real gap = second - first - words * fwd_period;
    return gap > -0.001 && gap < 0.001;
  endfunction

  function automatic real captured_at(int frame);
    return marker_time[marker_key(frame, TAG_ROW)];
  endfunction

  // Returns just after the fwd_clk edge that captured the tagged word of the frame.
  task automatic wait_captured(int frame);
    do begin
      @(posedge fwd_clk);
      #0.05;
    end while (!marker_time.exists(marker_key(frame, TAG_ROW)));
  endtask

  // Returns just after the fwd_clk edge that sent the given number of words.
  task automatic wait_words_sent(longint count);
    while (link_words_sent < count) begin
      @(posedge fwd_clk);
      #0.05;
    end
  endtask

  task automatic wait_checked();
    while (plans_checked < plans.size()) begin
      @(posedge clk_core);
    end
  endtask

  // Samples for the next frame, given time to settle, so that no sample
  // write falls into a timed reset.
  task automatic samples_for_next();
    int commits_before = ring_events.size();
    samples_up_to(next_timestamp + 16'(FRAME_TICKS + 256));
    if (ring_events.size() > commits_before) begin
      wait_core(2000);
    end
  endtask

  // RESETS
  // Lowers core_rst_n, axi_aresetn or fwd_rst_n a set time after the capture
  // of the tagged error word. LINK_ERRORS is read through the reset, once the
  // error has had time to count, and from the first hclk cycle after release.
  task automatic reset_after_error(int pin, int frame, real delay_ns, int counted);
    string names [3] = '{"core_rst_n", "axi_aresetn", "fwd_rst_n"};
    real capture;
    real release_edge;
    real first_taken;

    wait_captured(frame);
    capture = captured_at(frame);
    #(capture + delay_ns - $realtime);
    case (pin)
      0: core_rst_n = 1'b0;
      1: axi_aresetn = 1'b0;
      default: fwd_rst_n = 1'b0;
    endcase
    count_errors(counted);
    #(capture + COUNT_DELAY_NS + 1.0 - $realtime);
    read_train(6, $sformatf("%s low, error word %0.2f ns ahead", names[pin], delay_ns), first_taken);
    wait_core(40);

    @(posedge hclk);
    #1.1;
    release_edge = hclk_rise;
    case (pin)
      0: core_rst_n = 1'b1;
      1: axi_aresetn = 1'b1;
      default: fwd_rst_n = 1'b1;
    endcase
    read_train(24, $sformatf("after %s", names[pin]), first_taken);
    if (first_taken < release_edge + 2 * h_period - 0.01 || first_taken > release_edge + 2 * h_period + 0.01) begin
      bench_error($sformatf("bench: first read after %s taken at %0.2f ns, release edge %0.2f ns", names[pin],
                            first_taken, release_edge));
    end
  endtask

  // An error word 20.3 ns ahead of core_rst_n or axi_aresetn counts, and one
  // 5.1 ns ahead does not. STATUS must be clear on entry.
  task automatic core_side_resets(int pin);
    string names [2] = '{"core_rst_n", "axi_aresetn"};
    real delays [2] = '{20.3, 5.1};
    int frame;

    foreach (delays[index]) begin
      wait_quiet(QUIET_CYCLES);
      frame = unplanned_header(1'b1, 0);
      push_error_word(frame, pixel_pair(10'h0AA, 10'h311), 40);
      reset_after_error(pin, frame, delays[index], (index == 0) ? 1 : 0);
      expect_status((index == 0) ? 7'h04 : 7'h00, 7'h16,
                    $sformatf("error word %0.1f ns ahead of %s", delays[index], names[pin]));
      clear_status();
      resync_after_core_reset(names[pin]);
      wait_core(300);
    end
  endtask

  // The model's rings follow the reset, and sample writes stop until it ends.
  task automatic h_reset_assert();
    feeding = 1'b0;
    while (!feeder_idle) begin
      @(posedge hclk);
    end
    hrst_n = 1'b0;
    qos_expected = -1;
    ring_events.push_back('{kind: EVENT_HCLK_RESET, value0: 0, value1: 0, value2: 0, timestamp: 0, cycle: core_cycle});
    w0_armed = '{1'b0, 1'b0};
    commits_made = '{0, 0};
  endtask

  task automatic h_reset_recover();
    configure(64, 32, 16'd700, 28'h1700000);
    gyro_next_ts = next_timestamp - 16'd512;
    ois_next_ts = next_timestamp - 16'd512;
    feeding = 1'b1;
  endtask

  // LINK_ERRORS: every kind of link error, two errors at the least spacing,
  // the count at each domain's reset, and the hold at 255. A run that has
  // already made link errors gives their number.
  task automatic test_link_error_count(int errors_before = 0);
    frame_plan_t plan;
    logic [31:0] data;
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    ahb_response_t response;
    real capture;
    real reset_time;
    int count_before;
    int seen_early;
    int seen_late;
    int header;
    int frame;
    link_error_t kinds [10] = '{ERROR_LANES, ERROR_CODE, ERROR_ROW_PAYLOAD, ERROR_ROW_INDEX, ERROR_PIXEL_OUTSIDE,
                                ERROR_ROW_LONG, ERROR_ROW_SHORT, ERROR_ROW_TIME, ERROR_TRUNCATED, ERROR_RESTART};

    // IDENTITY AND RESET VALUE
    reg_read(REG_ID, data);
    if (data[31:16] != 16'hBA7E || data[15:8] != 8'd2 || data[7:4] != ID_ROW_CLASS || data[3:0] < 1 || data[3:0] > 3) begin
      bench_error($sformatf("ID reads 0x%08h, expected 0xBA7E02%1h1 to 0xBA7E02%1h3", data, ID_ROW_CLASS, ID_ROW_CLASS));
    end
    link_errors_expected = errors_before;
    expect_link_errors("at the start");
    reg_write(LINK_ERRORS_ADDRESS, 32'hFFFF_FFFF);
    expect_link_errors("after writing ones");

    configure(64, 32, 16'd700, 28'h1700000);
    if (!feeding) begin
      start_motion(500, 100, 50, 100, next_timestamp - 16'd512);
    end
    plan = new_plan();
    frame_with_samples(plan);

    // ONE COUNT FOR EACH KIND
    // STATUS is cleared after every other error, so that half of them find
    // LINK_ERROR already set.
    foreach (kinds[index]) begin
      plan = new_plan();
      plan.error = kinds[index];
      plan.error_row = 5;
      frame_with_samples(plan);
      if (kinds[index] != ERROR_RESTART) begin
        wait_frame_sent(plan.number, 100);
        count_errors(1);
        expect_link_errors(plan.error.name());
        expect_status(7'h04, 7'h06, plan.error.name());
        if (index % 2 == 1) begin
          clear_status();
        end
      end
      plan = new_plan();
      frame_with_samples(plan);
      wait_frame_sent(plan.number, 100);
      if (kinds[index] == ERROR_RESTART) begin
        count_errors(1);
        expect_link_errors("FRAME_START during a frame");
      end else begin
        expect_link_errors($sformatf("clean frame after %s", kinds[index].name()));
      end
    end

    // WRITES AND STATUS CLEARS
    clear_status();
    reg_write(LINK_ERRORS_ADDRESS, 32'h0000_0000);
    expect_link_errors("after writing 0");
    reg_write(LINK_ERRORS_ADDRESS, 32'h0000_00FF);
    expect_link_errors("after writing 0xFF");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0004);

    // COUNT SHOWN WITHIN 28.5 NS OF THE CAPTURE
    // Back-to-back reads, one every 5 ns, from about 30 ns ahead of the error
    // word. Sample writes are held off, so that the reads start on time.
    wait_quiet(QUIET_CYCLES);
    feeding = 1'b0;
    while (!feeder_idle) begin
      @(posedge hclk);
    end
    count_before = link_errors_expected;
    plan = new_plan();
    plan.error = ERROR_PIXEL_OUTSIDE;
    send_header_error(plan, 40, pixel_pair(10'h155, 10'h2AA), 120);
    wait_words_sent(tagged_index - 24);
    repeat (20) begin
      requests.push_back(transfer(1'b0, LINK_ERRORS_ADDRESS));
    end
    ahb_run(requests, responses);
    capture = captured_at(plan.number);
    count_errors(1);
    seen_early = 0;
    seen_late = 0;
    foreach (responses[index]) begin
      if (responses[index].address_time < capture) begin
        seen_early++;
        if (responses[index].read_data !== 32'(count_before)) begin
          bench_error($sformatf("read %0.1f ns before the error word: LINK_ERRORS 0x%08h, expected %0d",
                                capture - responses[index].address_time, responses[index].read_data, count_before));
        end
      end else if (responses[index].address_time >= capture + COUNT_DELAY_NS) begin
        seen_late++;
        if (responses[index].read_data !== 32'(link_errors_expected)) begin
          bench_error($sformatf("read %0.1f ns after the error word: LINK_ERRORS 0x%08h, expected %0d",
                                responses[index].address_time - capture, responses[index].read_data, link_errors_expected));
        end
      end
    end
    if (seen_early < 4 || seen_late < 4) begin
      bench_error($sformatf("bench: %0d reads before the error word and %0d after its count time", seen_early, seen_late));
    end
    feeding = 1'b1;

    // TWO ERRORS 8 WORDS APART
    // A FRAME_START that restarts a frame, then a reserved code 10 ns later
    // in the new header. Both count.
    settle_checks("ahead of the unplanned headers");
    header = unplanned_header(1'b1, 80);
    frame = unplanned_header(1'b0, 7);
    push_error_word(frame, marker(4'd9, 16'h0123), 120);
    wait_link_empty();
    if (!words_apart(marker_time[marker_key(frame, 8191)], captured_at(frame), 8)) begin
      bench_error("bench: the error words are not 8 words apart");
    end
    count_errors(2);
    expect_link_errors("FRAME_START, then a reserved code 8 words later");
    expect_status(7'h04, 7'h16, "FRAME_START, then a reserved code 8 words later");

    // At 7 words the second error can join the first.
    wait_quiet(QUIET_CYCLES);
    count_before = link_errors_expected;
    header = unplanned_header(1'b1, 80);
    frame = unplanned_header(1'b0, 6);
    push_error_word(frame, marker(CODE_ROW_START, 16'h0000), 120);
    wait_link_empty();
    reg_read(LINK_ERRORS_ADDRESS, data);
    if (data !== 32'(count_before + 1) && data !== 32'(count_before + 2)) begin
      bench_error($sformatf("two errors 7 words apart: LINK_ERRORS 0x%08h, expected %0d or %0d", data, count_before + 1,
                            count_before + 2));
    end
    $display("NOTE two errors 7 words apart counted %0d times", int'(data) - count_before);
    link_errors_expected = int'(data);

    // CORE RESET
    clear_status();
    core_side_resets(0);

    // THREE ERRORS 8 WORDS APART
    // A FRAME_START that restarts a frame, a FRAME_START in the new header and
    // a reserved code in the header after it. The third error is raised while
    // the batch of the second may still wait for the first, and all three count.
    header = unplanned_header(1'b1, 80);
    header = unplanned_header(1'b0, 7);
    frame = unplanned_header(1'b0, 7);
    push_error_word(frame, marker(4'd12, 16'h0456), 120);
    wait_link_empty();
    if (!words_apart(marker_time[marker_key(header, 8191)], marker_time[marker_key(frame, 8191)], 8) ||
        !words_apart(marker_time[marker_key(frame, 8191)], captured_at(frame), 8)) begin
      bench_error("bench: the three error words are not 8 words apart");
    end
    count_errors(3);
    expect_link_errors("three errors 8 words apart");

    // INTERCONNECT RESET
    clear_status();
    core_side_resets(1);

    // LINK RESETS
    // Pin 1.9 ns after the error word: not counted, and the frame is aborted
    // with neither LINK_ERROR nor LINK_OVERFLOW. At 6.55 ns it counts.
    plan = new_plan();
    frame_with_samples(plan);
    wait_quiet(QUIET_CYCLES);
    plan = new_plan();
    plan.error = ERROR_PIXEL_OUTSIDE;
    send_header_error(plan, 80, pixel_pair(10'h0AA, 10'h311), 40);
    reset_after_error(2, plan.number, 1.9, 0);
    wait_core(100);
    expect_status(7'h00, 7'h06, "error word 1.9 ns ahead of fwd_rst_n");
    wait_quiet(QUIET_CYCLES);
    plan = new_plan();
    plan.error = ERROR_PIXEL_OUTSIDE;
    send_header_error(plan, 80, pixel_pair(10'h0AA, 10'h311), 40);
    reset_after_error(2, plan.number, 6.55, 1);
    wait_core(100);
    expect_status(7'h04, 7'h06, "error word 6.55 ns ahead of fwd_rst_n");
    clear_status();
    plan = new_plan();
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 100);
    expect_link_errors("clean frame after the link resets");

    // HCLK RESET IN MID-FRAME
    // Reads run from before the reset into it. The frame goes on with rows
    // 91 ns apart, and its lane error comes during the reset, 20 ns or more
    // before release, so it is not counted. The reset falls 25 core cycles
    // after a row marker, so that the model sees the rings empty from the
    // next row on, as the design does.
    wait_quiet(QUIET_CYCLES);
    plan = new_plan();
    plan.row_idle = 40;
    plan.error = ERROR_LANES;
    plan.error_row = 6;
    frame_with_samples(plan);
    feeding = 1'b0;
    for (int index = link_queue.size() - 1; index >= 0; index--) begin
      if (link_queue[index].lane0[10] != link_queue[index].lane1[10]) begin
        link_queue[index].frame = plan.number;
        link_queue[index].row = TAG_ROW;
      end
    end
    while (!marker_cycle.exists(marker_key(plan.number, 3))) begin
      @(posedge clk_core);
    end
    requests.delete();
    repeat (40) begin
      requests.push_back(transfer(1'b0, LINK_ERRORS_ADDRESS));
    end
    fork
      ahb_run(requests, responses);
      begin
        while (!marker_cycle.exists(marker_key(plan.number, 4))) begin
          @(posedge clk_core);
        end
        wait_core(25);
        #0.2;
        reset_time = $realtime;
        h_reset_assert();
      end
    join
    foreach (responses[index]) begin
      if (responses[index].address_time < reset_time - h_period) begin
        if (responses[index].error || responses[index].read_data !== 32'(link_errors_expected)) begin
          bench_error($sformatf("read at %0.1f ns ahead of the hclk reset: 0x%08h, error %0d", responses[index].address_time,
                                responses[index].read_data, responses[index].error));
        end
      end else if (responses[index].address_time > reset_time + h_period && !responses[index].error) begin
        bench_error($sformatf("read at %0.1f ns in the hclk reset answered OKAY", responses[index].address_time));
      end
    end
    if (responses[0].address_time > reset_time - h_period || responses[39].address_time < reset_time + h_period) begin
      bench_error("bench: the reads do not span the hclk reset");
    end
    wait_captured(plan.number);
    #(captured_at(plan.number) + 20.0 - $realtime);
    @(posedge hclk);
    #1.1;
    hrst_n = 1'b1;
    link_errors_expected = 0;

    // The domain leaves reset on the second edge after release, and the read
    // is taken on the edge after that.
    read_at_edge(3, response);
    if (!response.error) begin
      bench_error($sformatf("read in the first cycle after the hclk reset answered OKAY with 0x%08h", response.read_data));
    end
    expect_link_errors("after the hclk reset");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_007F);
    wait_frame_sent(plan.number, 100);
    h_reset_recover();
    plan = new_plan();
    plan.error = ERROR_CODE;
    plan.error_row = 2;
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 100);
    count_errors(1);
    expect_link_errors("first error after the hclk reset");
    plan = new_plan();
    plan.error = ERROR_ROW_SHORT;
    plan.error_row = 9;
    frame_with_samples(plan);
    wait_frame_sent(plan.number, 100);
    count_errors(1);
    expect_link_errors("second error after the hclk reset");

    // HCLK RESET, READ IN THE SECOND CYCLE
    wait_quiet(QUIET_CYCLES);
    h_reset_assert();
    repeat (8) @(posedge hclk);
    #1.1;
    hrst_n = 1'b1;
    link_errors_expected = 0;
    read_at_edge(4, response);
    if (response.error || response.read_data !== 32'h0) begin
      bench_error($sformatf("read in the second cycle after the hclk reset: 0x%08h, error %0d", response.read_data,
                            response.error));
    end
    h_reset_recover();

    // HCLK RESET ENDING RIGHT AFTER AN ERROR WORD
    // The reset falls 12.25 ns ahead of the error word, long after the frame
    // was taken, and the pin rises 0.2 ns after it. The domain then leaves
    // reset 5.2 ns or less after the capture, so the error counts.
    samples_for_next();
    wait_quiet(QUIET_CYCLES);
    plan = new_plan();
    plan.error = ERROR_ROW_INDEX;
    send_header_error(plan, 80, marker(CODE_ROW_START, 16'h0001), 40);
    wait_words_sent(tagged_index - 8);
    #0.2;
    h_reset_assert();
    wait_captured(plan.number);
    #(captured_at(plan.number) + 0.2 - $realtime);
    hrst_n = 1'b1;
    link_errors_expected = 1;
    repeat (12) @(posedge hclk);
    expect_link_errors("error word 0.2 ns ahead of the hclk release");
    expect_status(7'h04, 7'h06, "error word 0.2 ns ahead of the hclk release");
    h_reset_recover();

    // HOLD AT 255
    // Unplanned headers keep the checker out of the way, and a core reset
    // brings the model back in step at the end.
    wait_quiet(QUIET_CYCLES);
    while (link_errors_expected < 255) begin
      frame = unplanned_header(1'b1, 0);
      push_error_word(frame, pixel_pair(10'h155, 10'h2AA), HOLD_SPACING);
      wait_link_empty();
      count_errors(1);
      expect_link_errors("counting up to 255");
    end
    for (int extra = 0; extra < 3; extra++) begin
      frame = unplanned_header(1'b1, 0);
      push_error_word(frame, pixel_pair(10'h155, 10'h2AA), HOLD_SPACING);
      wait_link_empty();
      count_errors(1);
      expect_link_errors("held at 255");
    end
    reg_write(LINK_ERRORS_ADDRESS, 32'h0000_0000);
    expect_link_errors("held at 255 after writing 0");
    expect_status(7'h04, 7'h16, "after the hold errors");
    clear_status();
    core_rst_n = 1'b0;
    wait_core(50);
    core_rst_n = 1'b1;
    resync_after_core_reset("hold");
    expect_link_errors("held at 255 after a core reset");
    wait_core(300);
    plan = new_plan();
    frame_with_samples(plan);
    drain_checks();
    expect_link_errors("at the end");
  endtask
