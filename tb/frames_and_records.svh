  // FRAMES BACK TO BACK AND HELD RECORDS
  localparam int ROW_LOST_BIT = 7;
  localparam int ROW_QUEUE_DEPTH = 2;   // row records that may wait while res_ready is low
  localparam int LONG_HOLD_ROWS = 16;   // row markers inside the hold that must lose records

  // Status bits that a clean frame must leave clear: both overflows, the link
  // error, a busy buffer and an AXI4 error.
  localparam logic [31:0] FAULT_BITS = 32'h0000_003E;

  // Samples for every frame of the list, committed and settled before the first is sent.
  task automatic send_back_to_back(inout frame_plan_t frames[$]);
    samples_up_to(frames[frames.size() - 1].timestamp + 16'(FRAME_TICKS + 256));
    wait_core(2000);
    foreach (frames[index]) begin
      start_frame(frames[index]);
    end
  endtask

  // Wide rows followed on the next fwd_clk edge by the next header. The last
  // row pair's writes and their B responses outlast the 64 IDLE words, and the
  // next frame must still be taken with no status bit.
  task automatic frame_behind_wide_rows();
    frame_plan_t frames[$];
    frame_plan_t plan;
    real read_before = read_latency_ns;
    real write_before = write_latency_ns;

    configure(1024, 32, 16'd700, 28'h1300000);
    clear_status();
    read_latency_ns = 80.0;
    write_latency_ns = 60.0;
    plan = new_plan();
    plan.row_idle = 1;
    plan.blanking = 0;
    frames.push_back(plan);
    plan = new_plan();
    plan.header_idle = 64;
    plan.row_idle = 1;
    frames.push_back(plan);
    send_back_to_back(frames);
    drain_checks();
    read_latency_ns = read_before;
    write_latency_ns = write_before;
    reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);
  endtask

  // Rows that follow the frame step closely. First a header with no IDLE word
  // after ROW_TIME, whose row 0 takes the sample of the header's search, flagged. Then frames
  // whose header waits for the last write responses of the frame before, so
  // that ROW_START 0 leaves the FIFO a cycle or two after the frame start.
  task automatic rows_behind_frame_step();
    frame_plan_t frames[$];
    frame_plan_t plan;
    int searched_before = rows_searched;
    real read_before = read_latency_ns;
    real write_before = write_latency_ns;

    configure(64, 32, 16'd900, 28'h1280000);
    clear_status();
    read_latency_ns = 80.0;
    plan = new_plan();
    frames.push_back(plan);
    plan = new_plan();
    plan.header_idle = 0;
    plan.latency_free = 1'b1;
    frames.push_back(plan);
    send_back_to_back(frames);
    drain_checks();
    $display("NOTE header without IDLE words: %0d rows at the sample of the search", rows_searched - searched_before);
    reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);

    clear_status();
    write_latency_ns = 75.0;
    frames.delete();
    for (int frame = 0; frame < 4; frame++) begin
      plan = new_plan();
      plan.blanking = $urandom_range(4);
      plan.latency_free = 1'b1;
      frames.push_back(plan);
    end
    send_back_to_back(frames);
    drain_checks();
    read_latency_ns = read_before;
    write_latency_ns = write_before;
    reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);
  endtask

  // Row 0 at each distance from the header across the brackets' search: one
  // frame for each count of IDLE words after ROW_TIME from 4 to 40, so that
  // ROW_STARTs leave the FIFO during the brackets' search and in the cycles
  // in which it ends. Each such row takes the sample that the search finds,
  // with its flag, or its bracket.
  task automatic rows_across_header_search();
    frame_plan_t plan;
    int searched_before = rows_searched;
    int checked_before = rows_checked;

    configure(64, 32, 16'd900, 28'h1280000);
    clear_status();
    for (int idle = 4; idle <= 40; idle++) begin
      plan = new_plan();
      plan.header_idle = idle;
      plan.blanking = 40;
      plan.latency_free = 1'b1;
      frame_with_samples(plan);
      wait_frame_sent(plan.number);
    end
    drain_checks();
    $display("NOTE headers with 4 to 40 IDLE words: %0d rows checked, %0d at the sample of the search",
             rows_checked - checked_before, rows_searched - searched_before);
    reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);
  endtask

  // A frame that restarts right behind a row marker: ROW_START 5, then
  // FRAME_START, ROW_TIME and ROW_START 0 of the next frame on the next
  // fwd_clk edges, so that the two rows leave the FIFO a few cycles apart.
  // Row 5's record belongs to the aborted frame and row 0's to the new one,
  // and neither may take the other's context. With the rings empty no search
  // holds row 0 back, so the rows come closest.
  task automatic restart_behind_row_marker(bit with_samples);
    frame_plan_t frames[$];
    frame_plan_t plan;

    clear_status();
    plan = new_plan();
    plan.error = ERROR_RESTART;
    plan.error_row = 5;
    plan.restart_marker = 1'b1;
    plan.latency_free = 1'b1;
    frames.push_back(plan);
    plan = new_plan();
    plan.header_idle = 0;
    plan.latency_free = 1'b1;
    frames.push_back(plan);
    if (with_samples) begin
      send_back_to_back(frames);
    end else begin
      foreach (frames[index]) begin
        start_frame(frames[index]);
      end
    end
    drain_checks();
    expect_status(7'h05, 7'h07, with_samples ? "frame restarted behind a row marker"
                                             : "frame restarted behind a row marker, rings empty");
    clear_status();
  endtask

  // Core resets leave the prediction tables in memory as they were. Buffer 2
  // then holds a frame entry with valid bit and sequence number 2 from before
  // the second reset, which the frame after an aborted sequence 2 must not use.
  task automatic stale_entries_after_reset();
    frame_plan_t plan;

    configure(64, 32, 16'd900, 28'h0C80000);
    pulse_core_reset();
    for (int frame = 0; frame < 4; frame++) begin
      plan = new_plan();
      frame_with_samples(plan);
      wait_frame_sent(plan.number);
      wait_quiet(QUIET_CYCLES);
    end
    pulse_core_reset();

    // Sequence 2 aborted at row 100, after three complete block rows
    for (int frame = 0; frame < 4; frame++) begin
      if (frame == 2) begin
        configure(64, 128, 16'd900, 28'h0C80000);
      end
      plan = new_plan();
      if (frame == 2) begin
        plan.error = ERROR_ROW_INDEX;
        plan.error_row = 100;
      end
      frame_with_samples(plan);
      wait_frame_sent(plan.number);
      wait_quiet(QUIET_CYCLES);
    end
    drain_checks();
    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
    clear_status();
  endtask

  // A reset of the core domain alone between frames, once every frame is checked.
  task automatic pulse_core_reset();
    wait_checked();
    wait_quiet(QUIET_CYCLES);
    compare_blocks(1'b0);
    core_rst_n = 1'b0;
    wait_core(20);
    core_rst_n = 1'b1;
    model.core_reset();
    wait_core(300);
  endtask

  // RESULTS HELD LOW
  // The hold starts in the cycle after a row record is taken and stands only
  // if a block record is offered before the next marker, so that the port
  // holds no row. Gives the last row taken before the hold, or -1.
  task automatic hold_behind_block(int number, int first_row, int last_row, output int row);
    int taken;

    row = -1;
    while (!marker_cycle.exists(marker_key(number, first_row))) begin
      @(posedge clk_core);
    end
    while (1) begin
      @(posedge clk_core);
      if (!(res_valid === 1'b1 && res_ready === 1'b1 && res_data[63:62] == REC_ROW &&
            int'(res_data[57:45]) >= first_row)) begin
        continue;
      end
      taken = int'(res_data[57:45]);
      #0.1;
      ready_low_from = core_cycle;
      ready_low_until = core_cycle + 64'd1000000;
      while (!marker_cycle.exists(marker_key(number, taken + 1))) begin
        @(posedge clk_core);
      end
      #0.1;
      if (res_valid === 1'b1 && res_data[63:62] == REC_BLOCK) begin
        row = taken;
        return;
      end
      release_results();
      if (taken >= last_row) begin
        return;
      end
    end
  endtask

  // Ends a hold at once. The hold counts as cut short, so the monitor does not
  // expect a row record first.
  task automatic release_results();
    #0.1;
    ready_low_until = core_cycle;
  endtask

  task automatic hold_until_marker(int number, int row);
    while (!marker_cycle.exists(marker_key(number, row))) begin
      @(posedge clk_core);
    end
    release_results();
  endtask

  // A hold that the row queue covers loses nothing. A longer one loses the
  // records that find the queue full, sets ROW_LOST, and every record that
  // arrives is the model's, in row order.
  task automatic held_row_records();
    frame_plan_t plan;
    int number;
    int covered;
    int covered_late;
    int long_from;
    int lost_first;
    int lost_last;

    ready_bursts = 1'b0;
    ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    b_valid_percent = 100;
    r_valid_percent = 100;
    read_interleave = 1'b0;
    configure(64, 96, 16'd800, 28'h1700000);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    rows_lost.delete();
    marker_seen = 12;

    plan = new_plan();
    frame_with_samples(plan);
    plan = new_plan();
    plan.rows_lossy = 1'b1;
    frame_with_samples(plan);
    number = plan.number;

    // Covered hold
    hold_behind_block(number, 32, 56, covered);
    if (covered < 0) begin
      bench_error("no block record stood on the results port for the covered hold");
    end else begin
      hold_until_marker(number, covered + ROW_QUEUE_DEPTH + 1);
      $display("NOTE results held behind a block record for rows %0d to %0d", covered + 1, covered + ROW_QUEUE_DEPTH);
      wait_core(200);
      reg_expect(REG_STATUS, 32'h0, 32'h1 << ROW_LOST_BIT);
    end

    // Long hold
    hold_behind_block(number, 62, 78, long_from);
    if (long_from < 0) begin
      bench_error("no block record stood on the results port for the long hold");
      long_from = 62;
      ready_low_from = core_cycle;
      ready_low_until = core_cycle + 64'd1000000;
    end
    hold_until_marker(number, long_from + LONG_HOLD_ROWS);
    wait_checked();

    // Lost rows: one run inside the long hold, behind the rows that the queue kept
    lost_first = -1;
    lost_last = -1;
    foreach (rows_lost[index]) begin
      int row = rows_lost[index] % 8192;
      if (rows_lost[index] / 8192 != number || row <= long_from + ROW_QUEUE_DEPTH ||
          row >= long_from + LONG_HOLD_ROWS || (lost_last >= 0 && row != lost_last + 1)) begin
        bench_error($sformatf("frame %0d row %0d: row record lost outside the long hold of rows %0d to %0d",
                              rows_lost[index] / 8192, row, long_from + 1, long_from + LONG_HOLD_ROWS - 1));
      end
      if (lost_first < 0) begin
        lost_first = row;
      end
      lost_last = row;
    end
    $display("NOTE long hold from row %0d: %0d row records lost (rows %0d to %0d)", long_from + 1,
             rows_lost.size(), lost_first, lost_last);
    if (rows_lost.size() == 0) begin
      bench_error("a hold of more rows than the queue holds lost no row record");
    end

    // ROW_LOST and its interrupt enable
    reg_expect(REG_STATUS, 32'h1 << ROW_LOST_BIT, 32'h1 << ROW_LOST_BIT);
    reg_write(REG_IRQ_MASK, 32'h1 << ROW_LOST_BIT);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1) begin
      bench_error("irq low with ROW_LOST set and enabled");
    end
    reg_write(REG_IRQ_MASK, 32'h0);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) begin
      bench_error("irq high with ROW_LOST masked");
    end
    reg_write(REG_STATUS, 32'h1 << ROW_LOST_BIT);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << ROW_LOST_BIT);

    // Records flow again in the next frames. In the second, whose rows of
    // 256 pixels give eight blocks to a block row, a covered hold is
    // released 12 cycles after the next marker's capture, when the design
    // has that marker and its record is still being computed. After the two
    // queued row records no block record may go ahead of it.
    plan = new_plan();
    frame_with_samples(plan);
    configure(256, 96, 16'd800, 28'h1700000);
    plan = new_plan();
    frame_with_samples(plan);
    number = plan.number;
    hold_behind_block(number, 32, 88, covered_late);
    if (covered_late < 0) begin
      bench_error("no block record stood on the results port for the hold released after a marker");
    end else begin
      while (!marker_cycle.exists(marker_key(number, covered_late + ROW_QUEUE_DEPTH + 1))) begin
        @(posedge clk_core);
      end
      wait_core(12);
      release_results();
      $display("NOTE results held behind a block record for rows %0d to %0d and released after the marker of row %0d",
               covered_late + 1, covered_late + ROW_QUEUE_DEPTH, covered_late + ROW_QUEUE_DEPTH + 1);
    end
    drain_checks();
    reg_expect(REG_STATUS, 32'h0, 32'h1 << ROW_LOST_BIT);
    marker_seen = MARKER_SEEN;
  endtask

  // Ones written to STATUS clear its events and leave the reserved bits at zero.
  task automatic row_lost_fields();
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFE_FFFF);
  endtask
