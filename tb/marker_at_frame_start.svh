  // ROW MARKER IN THE CYCLE OF THE FRAME START
  localparam int HOLD_OFF_LEAD = 24;    // core cycles ahead of an expected marker
  // A marker that finds the FIFO empty leaves it two fwd_clk cycles and 4 to
  // 5 core cycles after its capture edge, so 7 or 8 core cycles after the
  // capture in the bench's count at the nominal periods.
  localparam int MARKER_TRANSIT = 7;
  localparam int HELD_BLOCK_CYCLES = 4; // a held block record follows the prediction within this

  typedef struct {
    int blanking;                       // IDLE words after FRAME_END of the first frame
    int row_idle;
    real write_latency_ns;
  } start_case_t;

  typedef struct {
    longint offered;
    longint accepted;
    bit row;
    int index;                          // row index of a row record
  } port_record_t;

  port_record_t port_records[$];
  bit port_logging = 1'b0;

  // Every record on res_data, sampled just after the edge that drives it.
  task automatic log_port_records();
    port_record_t record;
    bit waiting = 1'b0;

    while (port_logging) begin
      @(posedge clk_core);
      #0.1;
      if (res_valid !== 1'b1) begin
        waiting = 1'b0;
        continue;
      end
      if (!waiting) begin
        record.offered = core_cycle;
        record.row = (res_data[63:62] == REC_ROW);
        record.index = int'(res_data[57:45]);
      end
      waiting = (res_ready !== 1'b1);
      if (!waiting) begin
        record.accepted = core_cycle;
        port_records.push_back(record);
      end
    end
  endtask

  // Each case is a frame without a reference, whose block records are all
  // INVALID and follow its last write responses closely, and then a frame
  // whose ROW_START 0 comes right behind its ROW_TIME. The design reads that
  // marker in the cycle in which the frame starts. Blanking and write latency
  // move the first frame's block records across the hold-off ahead of row 2
  // of the second frame, and the clock phases drift from case to case.
  task automatic markers_at_frame_start();
    start_case_t cases [7] = '{'{0, 0, 40.0}, '{6, 0, 50.0}, '{12, 1, 54.0}, '{16, 0, 56.0}, '{20, 1, 58.0},
                               '{28, 0, 52.0}, '{40, 1, 60.0}};
    frame_plan_t skipped;
    frame_plan_t first;
    frame_plan_t second;
    int numbers[$];
    int hold_offs = 0;
    int ready_hold_offs = 0;
    int second_frames_ready = 0;
    real write_before = write_latency_ns;
    real read_before = read_latency_ns;
    int spacing_before = motion.spacing_ns;

    ready_bursts = 1'b0;
    ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    b_valid_percent = 100;
    r_valid_percent = 100;
    read_interleave = 1'b0;
    // Short reads finish the search of each second frame well before its
    // buffer comes round again, two frames on.
    read_latency_ns = 40.0;
    // Samples for two frames are committed during the two frames before them.
    motion.spacing_ns = 20;
    configure(64, 32, 16'd800, 28'h1800000);
    clear_status();
    port_records.delete();
    port_logging = 1'b1;
    fork
      log_port_records();
    join_none

    foreach (cases[index]) begin
      skipped = new_plan();
      skipped.outcome = NOT_TAKEN;
      skipped.stop_after = 0;
      skipped.header_idle = 0;
      next_timestamp = skipped.timestamp;
      first = new_plan();
      first.row_idle = cases[index].row_idle;
      first.blanking = cases[index].blanking;
      second = new_plan();
      second.row_idle = cases[index].row_idle;
      second.header_idle = 0;
      second.latency_free = 1'b1;
      samples_up_to(second.timestamp + 16'(FRAME_TICKS + 256));
      wait_link_empty();

      // Chain broken by ENABLE clear between frames
      reg_write(REG_CTRL, 32'h0);
      wait_core(40);
      start_frame(skipped);
      wait_link_empty();
      wait_core(40);
      reg_write(REG_CTRL, 32'h1);
      wait_core(40);

      write_latency_ns = cases[index].write_latency_ns;
      start_frame(first);
      start_frame(second);
      numbers.push_back(first.number);
      numbers.push_back(second.number);
    end
    drain_checks();
    port_logging = 1'b0;
    write_latency_ns = write_before;
    read_latency_ns = read_before;
    motion.spacing_ns = spacing_before;
    reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);

    // HOLD-OFF FROM THE MARKERS
    foreach (numbers[index]) begin
      bit row_two_ready;
      check_hold_off(numbers[index], hold_offs, ready_hold_offs, row_two_ready);
      if (index % 2 == 1 && row_two_ready) begin
        second_frames_ready++;
      end
    end
    $display("NOTE markers at the frame start: %0d hold-offs checked, %0d with a block record ready, %0d of %0d ahead of row 2 of a second frame",
             hold_offs, ready_hold_offs, second_frames_ready, $size(cases));
    if (2 * second_frames_ready < $size(cases)) begin
      bench_error($sformatf("markers at the frame start: a block record was ready in the hold-off ahead of row 2 in only %0d of %0d second frames",
                            second_frames_ready, $size(cases)));
    end
  endtask

  // From row 2 on, no block record may be offered from HOLD_OFF_LEAD cycles
  // before the expected marker until the row's prediction is taken. The bench
  // computes the expected marker from the captures of the two rows before.
  // The design's own expected marker lies from one cycle before to two cycles
  // after it, so the hold-off is checked from the latest cycle in which it may
  // start.
  function automatic void check_hold_off(int number, inout int hold_offs, inout int ready_hold_offs,
                                         output bit row_two_ready);
    row_two_ready = 1'b0;
    for (int row = 2; row < plans[number].rows_marked; row++) begin
      longint older;
      longint newer;
      longint expected;
      longint opens;
      longint taken = -1;
      bit ready = 1'b0;

      if (!marker_cycle.exists(marker_key(number, row))) begin
        bench_error($sformatf("frame %0d row %0d: no marker to check the hold-off against", number, row));
        return;
      end
      older = marker_cycle[marker_key(number, row - 2)];
      newer = marker_cycle[marker_key(number, row - 1)];
      expected = 2 * newer - older + MARKER_TRANSIT;
      opens = expected + 2 - HOLD_OFF_LEAD + 1;
      foreach (port_records[index]) begin
        if (port_records[index].row && port_records[index].index == row &&
            port_records[index].offered > marker_cycle[marker_key(number, row)]) begin
          taken = port_records[index].accepted;
          break;
        end
      end
      if (taken < 0) begin
        bench_error($sformatf("frame %0d row %0d: no prediction to close the hold-off", number, row));
        continue;
      end

      hold_offs++;
      foreach (port_records[index]) begin
        longint offered = port_records[index].offered;
        if (port_records[index].row || offered < opens || offered > taken + HELD_BLOCK_CYCLES) begin
          continue;
        end
        ready = 1'b1;
        if (offered <= taken) begin
          bench_error($sformatf("frame %0d row %0d: block record offered in cycle %0d, inside the hold-off from %0d (markers of rows %0d and %0d in %0d and %0d) to the prediction taken in %0d",
                                number, row, offered, opens, row - 2, row - 1, older, newer, taken));
        end
      end
      if (ready) begin
        ready_hold_offs++;
        row_two_ready |= (row == 2);
      end
    end
  endfunction
