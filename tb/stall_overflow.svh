  // WRITE STALLS THAT END AS THE FIFO OVERFLOWS
  // Near the threshold the pyramid stops for a few cycles only, and the
  // overflow, which the write side sees through the read pointer's
  // synchronizer, reaches the core after the pyramid takes pairs again. Each
  // sweep moves the stall end in small steps up to its first overflow, which
  // must set WBUF_OVERFLOW with LINK_OVERFLOW.
  localparam int SWEEP_FRAMES = 4;       // frames a sweep may take to find its overflow
  localparam int SWEEP_ROW_STEP = 8;     // rows from one stall to the next, a multiple of 4
  localparam real SWEEP_STATUS_NS = 150.0;
  localparam real SWEEP_BACK_OFF = 10.0; // steps back when the first stall already overflows

  // AWREADY falls with WREADY unless the stall is of the W channel alone.
  task automatic write_stall(real length_ns, bit address_too);
    int address_ready = aw_ready_percent;

    w_stalls_from.push_back($realtime);
    w_stalls_until.push_back($realtime + length_ns);
    w_stall_from = $realtime;
    w_stall_until = $realtime + length_ns;
    if (address_too) begin
      aw_ready_percent = 0;
    end
    #(length_ns);
    aw_ready_percent = address_ready;
  endtask

  // Stalls of length_ns that end end_ns after the ROW_START of rows
  // first_row, first_row + 8, ..., later by step_ns each, frame after frame,
  // until one overflows the FIFO with a clean stall before it.
  task automatic stall_sweep(string name, real length_ns, bit address_too, real write_latency, int first_row,
                             real end_ns, real step_ns);
    real latency_before = write_latency_ns;
    real clean_end = -1.0;
    bit bracketed = 1'b0;
    int frames = 0;

    write_latency_ns = write_latency;
    while (!bracketed && frames < SWEEP_FRAMES) begin
      frame_plan_t plan;
      logic [31:0] status;
      real row_ns;
      bit overflowed;
      int stalls;
      int overflow_row;
      real overflow_end;

      overflowed = 1'b0;
      stalls = 0;
      overflow_row = -1;
      overflow_end = 0.0;
      plan = new_plan();
      plan.row_idle = 0;
      plan.latency_free = 1'b1;
      plan.status_pending = 1'b1;
      frame_with_samples(plan);
      frames++;
      row_ns = (1 + plan.width / 2) * fwd_period;

      // STALLS
      for (int row = first_row; row <= plan.height - SWEEP_ROW_STEP && !overflowed; row += SWEEP_ROW_STEP) begin
        int ahead;
        int key;
        real start;

        ahead = int'($ceil((length_ns - end_ns) / row_ns));
        key = marker_key(plan.number, row - ahead);
        while (!marker_time.exists(key)) begin
          @(posedge fwd_clk);
        end
        start = marker_time[key] + ahead * row_ns + end_ns - length_ns;
        if (start < $realtime) begin
          bench_error($sformatf("%s: stall ending %0.1f ns after ROW_START %0d starts %0.1f ns too late", name, end_ns,
                                row, $realtime - start));
          break;
        end
        #(start - $realtime);
        write_stall(length_ns, address_too);
        stalls++;
        #(SWEEP_STATUS_NS);
        reg_read(REG_STATUS, status);
        if (status[EV_LINK_OVERFLOW] || status[EV_WBUF_OVERFLOW]) begin
          overflowed = 1'b1;
          overflow_row = row;
          overflow_end = end_ns;
        end else begin
          clean_end = end_ns;
          end_ns += step_ns;
        end
      end
      if (stalls == 0) begin
        bench_error($sformatf("%s: no stall in frame %0d", name, plan.number));
      end

      // STATUS OF THE FRAME
      wait_frame_sent(plan.number, 100);
      reg_read(REG_STATUS, status);
      if (overflowed && status[5:0] != 6'h0A) begin
        bench_error($sformatf("%s: the stall ending %0.1f ns after ROW_START %0d overflowed the FIFO, STATUS 0x%08h, expected bits 0x0A under 0x3F",
                              name, overflow_end, overflow_row, status));
      end else if (!overflowed && status[5:0] != 6'h01) begin
        bench_error($sformatf("%s: frame %0d with stalls up to %0.1f ns after a ROW_START, STATUS 0x%08h, expected bits 0x01 under 0x3F",
                              name, plan.number, clean_end, status));
      end
      plans[plan.number].rows_prefix = status[EV_LINK_OVERFLOW];
      plans[plan.number].frame_end = !status[EV_LINK_OVERFLOW];
      plans[plan.number].status_pending = 1'b0;
      clear_status();

      // The first stall of a sweep must be clean, or the threshold was not
      // approached from below.
      if (overflowed && clean_end < 0.0) begin
        $display("NOTE %s: the first stall, %0.1f ns after ROW_START %0d, overflowed; the sweep starts again lower", name,
                 overflow_end, overflow_row);
        end_ns = overflow_end - SWEEP_BACK_OFF * step_ns;
      end else if (overflowed) begin
        bracketed = 1'b1;
        $display("NOTE %s: clean up to %0.1f ns after a ROW_START, overflow at %0.1f ns after ROW_START %0d, STATUS 0x%08h",
                 name, clean_end, overflow_end, overflow_row, status);
      end
    end
    if (!bracketed) begin
      bench_error($sformatf("%s: no overflow just above a clean stall in %0d frames, last stall end %0.1f ns", name, frames,
                            end_ns));
    end
    write_latency_ns = latency_before;
  endtask

  // Rows of 256 pixels back to back. A stall that has filled the line buffers
  // and the write buffer overflows the FIFO once it ends about 90 ns after
  // the ROW_START of a row 4z, so each sweep starts a little before that.
  task automatic stall_overflow_sweeps();
    real read_before = read_latency_ns;

    configure(256, 64, 16'd735, 28'h1380000);
    read_latency_ns = 80.0;
    clear_status();
    stall_sweep("AWREADY and WREADY low for 1,000 ns", 1000.0, 1'b1, 20.0, 8, 84.0, 1.5);
    stall_sweep("WREADY low for 1,000 ns", 1000.0, 1'b0, 60.0, 8, 85.0, 1.3);
    stall_sweep("AWREADY and WREADY low for 740 ns", 740.0, 1'b1, 40.0, 12, 82.0, 1.7);
    drain_checks();
    read_latency_ns = read_before;
  endtask
