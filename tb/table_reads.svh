  // TABLE READS BEHIND TABLE WRITES
  typedef struct {
    int width;
    int height;
    real table_latency_ns;              // B latency of write ID 1
    real plane_latency_ns;
    real read_latency_ns;
    int row_idle [3];
    real release_phase;                 // core reset release after a fwd_clk edge
  } read_round_t;

  localparam logic [27:0] READ_ROUND_BASE = 28'h0CE0000;
  localparam int START_TRANSIT = 16;    // core edges from a FRAME_START capture into the core

  bit table_reads_watched = 1'b0;
  logic [40:0] read_round_order [$];    // {write ID 1, address} of each accepted AW
  logic [15:0] table_open_sequence [$]; // sequence numbers of table writes without a B response
  longint table_issued [logic [39:0]];  // AW cycle of each table write of the round
  longint table_read [logic [39:0]];    // first AR cycle of each table entry in the round
  longint sequence_answered [int];      // last table B response of each sequence number
  int table_reads_seen = 0;
  int centred_blocks = 0;               // block records of the round with NO_PRED clear

  function automatic bit in_round_table(logic [39:0] address);
    for (int buffer = 0; buffer < 3; buffer++) begin
      logic [39:0] first = table_address(config_now.base[buffer], 0);
      if (address >= first && address < first + 40'(ENTRY_BYTES * 256)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Table writes are single beats on one ID, so their B responses follow W order.
  always @(posedge clk_core) begin
    if (!axi_aresetn) begin
      read_round_order.delete();
      table_open_sequence.delete();
    end else begin
      if (axi_awvalid && axi_awready) begin
        read_round_order.push_back({axi_awid == 4'd1, axi_awaddr});
        if (table_reads_watched && axi_awid == 4'd1 && !table_issued.exists(axi_awaddr)) begin
          table_issued[axi_awaddr] = core_cycle;
        end
      end
      if (axi_wvalid && axi_wready && read_round_order.size() > 0) begin
        if (read_round_order[0][40]) begin
          table_open_sequence.push_back(axi_wdata[47:32]);
        end
        if (axi_wlast) begin
          void'(read_round_order.pop_front());
        end
      end
      if (axi_bvalid && axi_bready && axi_bid == 4'd1 && table_open_sequence.size() > 0) begin
        sequence_answered[int'(table_open_sequence.pop_front())] = core_cycle;
      end
      if (res_valid === 1'b1 && res_ready === 1'b1 && res_data[63:62] == REC_BLOCK && !res_data[60] && table_reads_watched) begin
        centred_blocks++;
      end
      if (axi_arvalid && axi_arready && table_reads_watched && in_round_table(axi_araddr)) begin
        table_reads_seen++;
        if (!table_read.exists(axi_araddr)) begin
          table_read[axi_araddr] = core_cycle;
        end
      end
    end
  end

  // Three frames back to back after a core reset, with table B responses
  // later than a frame, so that frame 0 still has table writes open when
  // frame 2 starts. The memory model flags a read between a table write's AW
  // and its B response, and a read ahead of the AW is flagged here.
  task automatic table_reads_behind_writes();
    read_round_t rounds [3] = '{
      '{width: 64, height: 32, table_latency_ns: 3900.0, plane_latency_ns: 40.0, read_latency_ns: 80.0,
        row_idle: '{0, 4, 2}, release_phase: 0.21},
      '{width: 64, height: 40, table_latency_ns: 4400.0, plane_latency_ns: 20.0, read_latency_ns: 120.0,
        row_idle: '{1, 0, 3}, release_phase: 0.64},
      '{width: 128, height: 32, table_latency_ns: 5800.0, plane_latency_ns: 60.0, read_latency_ns: 40.0,
        row_idle: '{2, 1, 0}, release_phase: 1.02}};
    real plane_before = write_latency_ns;
    real read_before = read_latency_ns;
    int spacing_before = motion.spacing_ns;

    foreach (rounds[round]) begin
      read_round_t settings = rounds[round];
      frame_plan_t frames[$];
      int first;
      int block_rows = (settings.height + 31) / 32;
      int third_key;
      longint third_start;

      // Entries left valid with the sequence numbers that the frames will reuse
      configure(settings.width, settings.height, 16'd900, READ_ROUND_BASE);
      clear_status();
      for (int buffer = 0; buffer < 3; buffer++) begin
        for (int entry = 0; entry < block_rows; entry++) begin
          stale_entry(config_now.base[buffer], entry, buffer);
        end
        stale_entry(config_now.base[buffer], FRAME_ENTRY, buffer);
      end

      // Core reset, with the design quiet since the last check
      wait_checked();
      compare_blocks(1'b0);
      core_rst_n = 1'b0;
      table_writes_seen.delete();
      wait_core(20);
      @(posedge fwd_clk);
      #(settings.release_phase);
      core_rst_n = 1'b1;
      model.core_reset();
      wait_core(300);

      // Frames with 8 IDLE words between them
      for (int frame = 0; frame < 3; frame++) begin
        frame_plan_t plan = new_plan();
        plan.header_idle = 64;
        plan.row_idle = settings.row_idle[frame];
        plan.blanking = 8;
        plan.status_pending = 1'b1;
        frames.push_back(plan);
      end
      motion.spacing_ns = 0;
      samples_up_to(frames[2].timestamp + 16'(FRAME_TICKS + 256));
      motion.spacing_ns = spacing_before;
      wait_core(400);
      write_latency_ns = settings.plane_latency_ns;
      write_id_latency_ns[1] = settings.table_latency_ns;
      read_latency_ns = settings.read_latency_ns;
      table_issued.delete();
      table_read.delete();
      sequence_answered.delete();
      table_reads_seen = 0;
      centred_blocks = 0;
      table_reads_watched = 1'b1;
      if (!checking) begin
        bench_error($sformatf("table read round %0d: reads are not checked against open writes", round));
      end
      first = plans.size();
      foreach (frames[frame]) begin
        start_frame(frames[frame]);
      end
      wait_frame_sent(first + 2);
      wait_quiet(QUIET_CYCLES);
      table_reads_watched = 1'b0;

      // Reads ahead of the AW
      foreach (table_issued[address]) begin
        if (table_read.exists(address) && table_read[address] < table_issued[address]) begin
          bench_error($sformatf("table read round %0d: entry 0x%010h read in cycle %0d, before its write was issued in cycle %0d",
                                round, address, table_read[address], table_issued[address]));
        end
      end

      // Frame 0 still writing when frame 2 started
      third_key = marker_key(first + 2, 8191);
      third_start = marker_cycle.exists(third_key) ? marker_cycle[third_key] + START_TRANSIT : core_cycle;
      if (!sequence_answered.exists(0) || sequence_answered[0] <= third_start) begin
        bench_error($sformatf("table read round %0d: no table write of frame 0 was open when frame 2 started in cycle %0d",
                              round, third_start));
      end else begin
        $display("NOTE table read round %0d: frame 0's last table B response %0d core cycles after frame 2 started, %0d table reads, %0d blocks with a centre",
                 round, sequence_answered[0] - third_start, table_reads_seen, centred_blocks);
      end
      for (int frame = 0; frame < 3; frame++) begin
        string list = "";
        for (int entry = 0; entry < block_rows; entry++) begin
          if (!table_written(config_now.base[frame], entry, frame)) begin
            list = {list, $sformatf(" %0d", entry)};
          end
        end
        if (frame < 2 && !table_written(config_now.base[frame], FRAME_ENTRY, frame)) begin
          list = {list, " frame"};
        end
        $display("NOTE table read round %0d frame %0d: entries not written:%s", round, first + frame,
                 (list == "") ? " none" : list);
      end
      if (table_reads_seen == 0) begin
        bench_error($sformatf("table read round %0d: no table entry was read", round));
      end

      // Records against the entries that the block wrote
      model.table_writes = table_writes_seen;
      model.follow_table_writes = 1'b1;
      for (int frame = first; frame < first + 3; frame++) begin
        plans[frame].status_pending = 1'b0;
      end
      wait_checked();
      compare_blocks(1'b1);
      model.follow_table_writes = 1'b0;
      write_id_latency_ns[1] = 0.0;
      write_latency_ns = plane_before;
      read_latency_ns = read_before;
      reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);
    end
  endtask

  // SEARCH BEHIND THE NEXT FRAME'S TABLE WRITES
  localparam logic [27:0] BEHIND_BASE = 28'h0CF0000;

  bit behind_watched = 1'b0;
  int behind_blocks = 0;                // block records of the middle frame (sequence number 1)
  longint behind_last_block = 0;        // core edge that took the last of them

  always @(posedge clk_core) begin
    if (behind_watched && res_valid === 1'b1 && res_ready === 1'b1 && res_data[63:62] == REC_BLOCK &&
        res_data[41:40] == 2'd1) begin
      behind_blocks++;
      behind_last_block = core_cycle;
    end
  end

  function automatic int table_writes_open_of(int sequence_number);
    int count = 0;
    foreach (table_open_sequence[index]) begin
      count += int'(table_open_sequence[index] == 16'(sequence_number));
    end
    return count;
  endfunction

  // Three frames back to back after a core reset. The first frame's table
  // writes are answered at once, the middle frame's 4 us late and the last
  // frame's 12 us late, so the middle frame still has block rows to search
  // when the last one starts. From then on its block rows wait only for its
  // own table writes, and every one of its block records must come within
  // 1,000 core cycles a block, plus one block, of its last table B response,
  // while the last frame's table writes are still open.
  task automatic search_behind_next_frame();
    frame_plan_t frames[$];
    real plane_before = write_latency_ns;
    real read_before = read_latency_ns;
    int spacing_before = motion.spacing_ns;
    int frame_blocks;
    int first;
    int waited = 0;
    int owed = 0;
    int next_open_at_settle = 0;
    int next_open_at_deadline = 0;
    longint next_start;
    longint settled_cycle = -1;
    longint deadline = 0;

    configure(64, 96, 16'd900, BEHIND_BASE);
    clear_status();
    frame_blocks = (config_now.width / 32) * ((config_now.height + 31) / 32);

    // Core reset, so that the frames take sequence numbers 0 to 2
    wait_checked();
    compare_blocks(1'b0);
    core_rst_n = 1'b0;
    table_writes_seen.delete();
    wait_core(20);
    @(posedge fwd_clk);
    #(0.46);
    core_rst_n = 1'b1;
    model.core_reset();
    wait_core(300);

    for (int frame = 0; frame < 3; frame++) begin
      frame_plan_t plan = new_plan();
      plan.header_idle = 64;
      plan.row_idle = 2;
      plan.blanking = 8;
      plan.status_pending = 1'b1;
      frames.push_back(plan);
    end
    motion.spacing_ns = 0;
    samples_up_to(frames[2].timestamp + 16'(FRAME_TICKS + 256));
    motion.spacing_ns = spacing_before;
    wait_core(400);
    write_latency_ns = 40.0;
    read_latency_ns = 80.0;
    write_id_latency_ns[1] = 0.0;
    behind_blocks = 0;
    behind_watched = 1'b1;
    first = plans.size();
    foreach (frames[frame]) begin
      start_frame(frames[frame]);
    end

    // Table B latency
    // Raised on the falling edge after the W beat of each frame entry, so
    // that the memory model has already timed that entry at the old latency.
    // A frame's own block-row entries follow its frame entry by 16 rows.
    for (int frame = 0; frame < 2 && waited < 40000; frame++) begin
      while (!table_written(config_now.base[frame], FRAME_ENTRY, frame) && waited < 40000) begin
        @(negedge clk_core);
        waited++;
      end
      write_id_latency_ns[1] = (frame == 0) ? 4000.0 : 12000.0;
    end
    if (waited >= 40000) begin
      bench_error("search behind the next frame: no frame entry was written for frames 0 and 1");
    end

    // Middle frame settled, then its deadline
    waited = 0;
    while ((settled_cycle < 0 || core_cycle < deadline) && waited < 40000) begin
      @(negedge clk_core);
      waited++;
      if (settled_cycle < 0 && table_written(config_now.base[1], FRAME_ENTRY, 1) && table_writes_open_of(1) == 0) begin
        settled_cycle = sequence_answered[1];
        owed = frame_blocks - behind_blocks;
        next_open_at_settle = table_writes_open_of(2);
        deadline = settled_cycle + longint'(BLOCK_CYCLES_GOAL) * (owed + 1);
      end
    end
    next_open_at_deadline = table_writes_open_of(2);
    next_start = marker_cycle.exists(marker_key(first + 2, 8191)) ? marker_cycle[marker_key(first + 2, 8191)] + START_TRANSIT : -1;

    if (settled_cycle < 0) begin
      bench_error("search behind the next frame: the table writes of frame 1 never settled");
    end else if (owed == 0 || next_open_at_settle == 0 || next_open_at_deadline == 0) begin
      bench_error($sformatf("search behind the next frame: %0d blocks of frame 1 owed when its table writes settled, frame 2 had %0d and %0d table writes open then and at the deadline",
                            owed, next_open_at_settle, next_open_at_deadline));
    end else if (behind_blocks < frame_blocks) begin
      bench_error($sformatf("search behind the next frame: %0d of %0d block records of frame 1 by %0d core cycles after its last table B response, with %0d owed then and %0d table writes of frame 2 open",
                            behind_blocks, frame_blocks, core_cycle - settled_cycle, owed, next_open_at_deadline));
    end else begin
      $display("NOTE search behind the next frame: frame 1's last table B response %0d core cycles after frame 2 started, with %0d blocks owed; the last came %0d core cycles later (bound %0d), with %0d table writes of frame 2 open",
               settled_cycle - next_start, owed, behind_last_block - settled_cycle, deadline - settled_cycle,
               next_open_at_deadline);
    end
    behind_watched = 1'b0;
    wait_quiet(QUIET_CYCLES);

    // Records against the entries that the block wrote
    model.table_writes = table_writes_seen;
    model.follow_table_writes = 1'b1;
    for (int frame = first; frame < first + 3; frame++) begin
      plans[frame].status_pending = 1'b0;
    end
    wait_checked();
    compare_blocks(1'b1);
    model.follow_table_writes = 1'b0;
    write_id_latency_ns[1] = 0.0;
    write_latency_ns = plane_before;
    read_latency_ns = read_before;
    reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);
  endtask
