  // TABLE ENTRIES THAT THE BLOCK DROPS
  typedef struct {
    int height;
    real table_latency_ns;              // B latency of write ID 1
    real plane_latency_ns;
    real read_latency_ns;
    int row_idle [3];
    real release_phase;                 // core reset release after a fwd_clk edge
  } drop_round_t;

  localparam int BLOCK_CYCLES_GOAL = 1000;

  bit table_writes_seen [bit [55:0]];   // {sequence number, address} of each table write
  logic [40:0] write_order [$];         // {write ID 1, address} of each accepted AW
  int table_writes_open = 0;            // table writes without a B response
  longint table_response_cycle = 0;     // core edge of the last table B response
  int blocks_taken = 0;                 // block records accepted
  int blocks_at_response = 0;           // block records accepted by the last table B response
  int frames_searched = 0;              // block records accepted with LAST

  // W beats follow AW order, and a drain beat with WSTRB zero writes nothing.
  always @(posedge clk_core) begin
    if (!axi_aresetn) begin
      write_order.delete();
      table_writes_open = 0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_order.push_back({axi_awid == 4'd1, axi_awaddr});
        table_writes_open += int'(axi_awid == 4'd1);
      end
      if (axi_wvalid && axi_wready && write_order.size() > 0) begin
        if (write_order[0][40] && axi_wstrb != '0) begin
          table_writes_seen[{axi_wdata[47:32], write_order[0][39:0]}] = 1'b1;
        end
        if (axi_wlast) begin
          void'(write_order.pop_front());
        end
      end
      if (axi_bvalid && axi_bready && axi_bid == 4'd1) begin
        table_writes_open--;
        table_response_cycle = core_cycle;
        blocks_at_response = blocks_taken;
      end
    end
    if (res_valid === 1'b1 && res_ready === 1'b1 && res_data[63:62] == REC_BLOCK) begin
      blocks_taken++;
      frames_searched += int'(res_data[58]);
    end
  end

  // Entry as a core reset leaves it behind: valid, with the sequence number
  // that the frame in this buffer will have again.
  function automatic void stale_entry(logic [27:0] base, int entry, int sequence_number);
    logic [39:0] address = table_address(base, entry);
    logic [127:0] word = table_word(16'(40 + 24 * (entry % 4) - 32 * sequence_number),
                                    16'(-56 + 16 * (entry % 3) + 24 * sequence_number), sequence_number);
    memory[longint'(address) >>> 4] = word;
    for (int index = 0; index < ENTRY_BYTES; index++) begin
      model.memory[address + 40'(index)] = word[8 * index +: 8];
    end
  endfunction

  function automatic bit table_written(logic [27:0] base, int entry, int sequence_number);
    return table_writes_seen.exists({16'(sequence_number), table_address(base, entry)});
  endfunction

  // Table write responses take microseconds while plane writes are answered
  // at once, and the block drops table entries. Memory holds a valid entry
  // with the matching sequence number at every address, and an entry that the
  // block did not write must still read as missing. The frames are checked
  // once their table writes have settled, against the writes seen at the port.
  task automatic table_entries_dropped();
    drop_round_t rounds [2] = '{
      '{height: 256, table_latency_ns: 7800.0, plane_latency_ns: 40.0, read_latency_ns: 80.0,
        row_idle: '{1, 0, 1}, release_phase: 0.0},
      '{height: 112, table_latency_ns: 5500.0, plane_latency_ns: 60.0, read_latency_ns: 120.0,
        row_idle: '{0, 1, 0}, release_phase: 0.53}};
    frame_plan_t frames[$];
    real plane_before = write_latency_ns;
    real read_before = read_latency_ns;
    int spacing_before = motion.spacing_ns;

    foreach (rounds[round]) begin
      drop_round_t settings = rounds[round];
      int first;
      int searched_before;
      int blocks_before;
      int blocks_owed;
      int round_blocks;
      longint sent_cycle;
      longint settled_cycle;
      longint deadline;
      int waited = 0;
      int dropped = 0;
      int block_rows = (settings.height + 31) / 32;

      configure(64, settings.height, 16'd900, 28'h0CC0000);
      clear_status();
      for (int buffer = 0; buffer < 3; buffer++) begin
        for (int entry = 0; entry < block_rows; entry++) begin
          stale_entry(config_now.base[buffer], entry, buffer);
        end
        stale_entry(config_now.base[buffer], FRAME_ENTRY, buffer);
      end

      // Core reset, so that sequence numbers start again at 0
      wait_checked();
      wait_quiet(QUIET_CYCLES);
      compare_blocks(1'b0);
      core_rst_n = 1'b0;
      table_writes_seen.delete();
      wait_core(20);
      @(posedge fwd_clk);
      #(settings.release_phase);
      core_rst_n = 1'b1;
      model.core_reset();
      wait_core(300);

      // Three frames back to back, and a fourth of one block row once every
      // record of the three is in
      frames.delete();
      for (int frame = 0; frame < 4; frame++) begin
        frame_plan_t plan = (frame < 3) ? new_plan() : new_plan(64, 32);
        plan.row_idle = (frame < 3) ? settings.row_idle[frame] : 1;
        plan.blanking = 2;
        plan.status_pending = 1'b1;
        frames.push_back(plan);
      end
      motion.spacing_ns = 0;
      samples_up_to(frames[3].timestamp + 16'(FRAME_TICKS + 256));
      motion.spacing_ns = spacing_before;
      wait_core(2000);
      write_latency_ns = settings.plane_latency_ns;
      write_id_latency_ns[1] = settings.table_latency_ns;
      read_latency_ns = settings.read_latency_ns;
      first = plans.size();
      searched_before = frames_searched;
      blocks_before = blocks_taken;
      round_blocks = 3 * (64 / 32) * block_rows;
      for (int frame = 0; frame < 3; frame++) begin
        start_frame(frames[frame]);
      end
      wait_frame_sent(first + 2, 100);
      sent_cycle = core_cycle;

      // ALL BLOCKS OF THE LAST FRAME
      // No frame follows the third, so its block rows are searched only as
      // their own entries settle, and a dropped entry has no response to wait
      // for. Once the last table write has its response, the blocks still
      // owed must come at the goal of 1,000 core cycles a block, counted from
      // that response or from the frame's last word, whichever is later.
      forever begin
        if (table_response_cycle > sent_cycle) begin
          settled_cycle = table_response_cycle;
          blocks_owed = round_blocks - (blocks_at_response - blocks_before);
        end else begin
          settled_cycle = sent_cycle;
          blocks_owed = round_blocks;
        end
        deadline = settled_cycle + longint'(BLOCK_CYCLES_GOAL) * blocks_owed;
        if (table_writes_open == 0 && (frames_searched >= searched_before + 3 || core_cycle > deadline)) begin
          break;
        end
        if (table_writes_open > 0 && waited >= 40000) begin
          break;
        end
        @(posedge clk_core);
        waited++;
      end
      if (table_writes_open > 0) begin
        bench_error($sformatf("table round %0d: %0d table writes still open, %0d frames searched", round,
                              table_writes_open, frames_searched - searched_before));
      end else if (frames_searched < searched_before + 3) begin
        bench_error($sformatf("table round %0d: %0d of %0d block records by %0d core cycles after the table writes settled, with %0d owed then",
                              round, blocks_taken - blocks_before, round_blocks, core_cycle - settled_cycle, blocks_owed));
      end else begin
        $display("NOTE table round %0d: %0d blocks owed at the last table B response, the last came %0d core cycles later (bound %0d)",
                 round, blocks_owed, core_cycle - settled_cycle, deadline - settled_cycle);
      end

      // Entries never written
      for (int frame = 0; frame < 3; frame++) begin
        string list = "";
        logic [27:0] base = config_now.base[frame];
        for (int entry = 0; entry < block_rows; entry++) begin
          if (!table_written(base, entry, frame)) begin
            list = {list, $sformatf(" %0d", entry)};
            dropped++;
          end
        end
        if (frame < 2 && !table_written(base, FRAME_ENTRY, frame)) begin
          list = {list, " frame"};
          dropped++;
        end
        $display("NOTE table round %0d frame %0d: entries not written:%s", round, first + frame,
                 (list == "") ? " none" : list);
      end
      if (dropped == 0) begin
        bench_error($sformatf("table round %0d: no entry was dropped, so no missing entry was checked", round));
      end

      // Checked before the fourth frame writes over the first frame's buffer
      model.table_writes = table_writes_seen;
      model.follow_table_writes = 1'b1;
      for (int frame = first; frame < first + 3; frame++) begin
        plans[frame].status_pending = 1'b0;
      end
      wait_checked();

      // Fourth frame
      // Its header writes the third frame's frame entry, and its block row
      // reads the third frame's entry 0 as the reference, which both rounds
      // drop. B responses are back to normal, so it drops none of its own.
      write_id_latency_ns[1] = 0.0;
      configure(64, 32, 16'd900, 28'h0CC0000);
      start_frame(frames[3]);
      wait_frame_sent(first + 3);
      wait_quiet(QUIET_CYCLES);
      model.table_writes = table_writes_seen;
      plans[first + 3].status_pending = 1'b0;
      drain_checks();
      model.follow_table_writes = 1'b0;
      write_latency_ns = plane_before;
      read_latency_ns = read_before;
      reg_expect(REG_STATUS, 32'h0000_0001, FAULT_BITS | 32'h1);
    end
  endtask
