  // FRAME SETTINGS HELD FROM FRAME_START
  localparam int START_PAUSE_WORDS = 1200;      // IDLE words between FRAME_START and ROW_TIME, 1.5 us
  localparam logic [27:0] MOVED_BASE = 28'h0002000;

  // Puts the pause after the FRAME_START of a frame that send_frame has just
  // queued, ahead of its ROW_TIME.
  function automatic void pause_after_frame_start(inout frame_plan_t plan);
    int start = link_queue.size() - int'(plan.last_word - plan.first_word);
    for (int index = 0; index < START_PAUSE_WORDS; index++) begin
      link_queue.insert(start + 1, marker(CODE_IDLE, 16'h0000));
    end
    link_words_queued += START_PAUSE_WORDS;
    plan.last_word += START_PAUSE_WORDS;
  endfunction

  // FRAME_SIZE and the frame's own BASEn are written after its FRAME_START
  // and reach the core before its ROW_TIME. The frame must keep the size and
  // base that stood at FRAME_START, and the frame after it takes the new size.
  task automatic frame_settings_after_start();
    frame_plan_t plan;
    config_t standing = config_now;
    int buffer;
    logic [11:0] base_register;
    logic [27:0] moved;

    drain_checks();
    clear_status();
    buffer = (model.previous == null) ? 0 : (model.previous.buffer + 1) % 3;
    base_register = REG_BASE0 + 12'(4 * buffer);
    moved = standing.base[buffer] + MOVED_BASE;

    // PAUSED HEADER
    plan = new_plan();
    plan.header_idle = 64;
    samples_up_to(plan.timestamp + 16'(2 * FRAME_TICKS + 256));
    wait_core(2000);
    send_frame(plan);
    pause_after_frame_start(plan);
    plans.push_back(plan);

    // WRITES INSIDE THE PAUSE
    while (link_words_sent < plan.first_word + 40) begin
      @(posedge clk_core);
    end
    reg_write(REG_FRAME_SIZE, {3'b000, 13'(2 * standing.height), 3'b000, 13'(2 * standing.width)});
    reg_write(base_register, {4'h0, moved});
    config_now.width = stored_width(13'(2 * standing.width));
    config_now.height = 2 * standing.height;
    config_now.base[buffer] = moved;
    wait_core(40);
    if (link_words_sent >= plan.first_word + START_PAUSE_WORDS) begin
      bench_error("FRAME_SIZE and BASEn reached the core after the paused frame's ROW_TIME");
    end

    // FRAME AT THE NEW SIZE
    plan = new_plan();
    start_frame(plan);
    drain_checks();
    reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);
    clear_status();

    // RESTORE
    reg_write(REG_FRAME_SIZE, {3'b000, 13'(standing.height), 3'b000, 13'(standing.width)});
    reg_write(base_register, {4'h0, standing.base[buffer]});
    config_now = standing;
    wait_core(40);
  endtask
