`timescale 1ns/1ps
// System memory seen through an AXI4 slave with read latency and back-pressure.
module axi_memory
  import bayonne_bench_pkg::*;
(
  input  logic         clk,
  input  logic         aresetn,
  input  logic         checking,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [3:0] id;
    longint beat;                       // address bits 39:4 of the first beat
    int length;                         // beats
    int done;                           // beats written or returned
    real due;                           // earliest response
  } burst_t;

  burst_t writes[$];
  burst_t responses[$];
  burst_t reads[$];
  int read_turn = 0;                    // burst on the R channel, -1 for none
  int b_turn = 0;                       // response on the B channel
  bit [15:0] read_ids = '0;

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace_axi");

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic void check_burst(string channel, logic [39:0] address, logic [7:0] length);
    if (length[7:4] != 0) begin
      bench_error($sformatf("%s burst of %0d beats at 0x%010h", channel, length + 1, address));
    end
    if (address[3:0] != 0) begin
      bench_error($sformatf("%s address 0x%010h not aligned to a beat", channel, address));
    end
    if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096) begin
      bench_error($sformatf("%s burst at 0x%010h of %0d beats crosses 4 KB", channel, address, length + 1));
    end
  endfunction

  // WRITE ADDRESS AND DATA
  always @(posedge clk) begin
    if (!aresetn) begin
      writes.delete();
      responses.delete();
      pending_writes.delete();
      write_burst_open = 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      burst_t burst;
      logic [127:0] word;
      longint beat;
      bit stalled;

      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen);
        if (awid > 1) begin
          bench_error($sformatf("AWID %0d", awid));
        end
        burst.id = awid;
        burst.beat = longint'(awaddr) >>> 4;
        burst.length = int'(awlen) + 1;
        burst.done = 0;
        burst.due = 0.0;
        writes.push_back(burst);
        if (trace) begin
          $display("AXI %0.1f AW id %0d addr %010h len %0d", $realtime, awid, awaddr, awlen);
        end
        for (int beat = 0; beat < burst.length; beat++) begin
          pending_writes[burst.beat + beat] = pending_writes.exists(burst.beat + beat) ? pending_writes[burst.beat + beat] + 1 : 1;
        end
        write_bursts++;
      end

      if (wvalid && wready) begin
        beat = writes[0].beat + writes[0].done;
        word = memory.exists(beat) ? memory[beat] : '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (wstrb[lane]) begin
            word[8 * lane +: 8] = wdata[8 * lane +: 8];
            written_bytes[(beat << 4) + lane] = 1'b1;
          end
        end
        if (wstrb != 0) begin
          memory[beat] = word;
        end
        writes[0].done++;
        if (wlast != (writes[0].done == writes[0].length)) begin
          bench_error($sformatf("WLAST %0d on beat %0d of %0d", wlast, writes[0].done, writes[0].length));
        end
        if (writes[0].done == writes[0].length) begin
          burst = writes.pop_front();
          burst.due = $realtime + ((write_id_latency_ns[burst.id] > 0.0) ? write_id_latency_ns[burst.id] : write_latency_ns);
          responses.push_back(burst);
        end
        write_beats++;
      end

      if (bvalid && bready) begin
        burst = responses[b_turn];
        responses.delete(b_turn);
        for (int beat = 0; beat < burst.length; beat++) begin
          pending_writes[burst.beat + beat]--;
          if (pending_writes[burst.beat + beat] == 0) begin
            pending_writes.delete(burst.beat + beat);
          end
        end
      end
      // Responses of a held ID wait, and the others may pass them.
      if (!bvalid || bready) begin
        b_turn = -1;
        foreach (responses[index]) begin
          if (b_turn < 0 && responses[index].due <= $realtime && !b_held_ids[responses[index].id]) begin
            b_turn = index;
          end
        end
        if (b_turn >= 0 && chance(b_valid_percent)) begin
          bvalid <= 1'b1;
          bid <= responses[b_turn].id;
          bresp <= b_error_next ? 2'b10 : 2'b00;
          b_error_next = 1'b0;
        end else begin
          bvalid <= 1'b0;
        end
      end

      write_burst_open = (writes.size() > 0) && (writes[0].done > 0);
      stalled = ($realtime >= w_stall_from) && ($realtime < w_stall_until);
      if (stalled && wvalid) begin
        w_stalled_cycles++;
      end
      awready <= chance(aw_ready_percent);
      wready <= (writes.size() > 0) && !stalled && chance(w_ready_percent);
    end
  end

  // READ ADDRESS AND DATA
  always @(posedge clk) begin
    if (!aresetn) begin
      reads.delete();
      read_turn = -1;
      read_ids = '0;
      reads_outstanding = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      burst_t burst;
      longint beat;
      int ready_count;
      int pick;

      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen);
        if (read_ids[arid]) begin
          bench_error($sformatf("ARID %0d reused while its burst is outstanding", arid));
        end
        read_ids[arid] = 1'b1;
        burst.id = arid;
        burst.beat = longint'(araddr) >>> 4;
        burst.length = int'(arlen) + 1;
        burst.done = 0;
        burst.due = $realtime + read_latency_ns - 0.5 * core_period;
        for (int beat = 0; beat < burst.length; beat++) begin
          if (checking && pending_writes.exists(burst.beat + beat)) begin
            bench_error($sformatf("read of 0x%010h overtakes its write", (burst.beat + beat) << 4));
          end
        end
        reads.push_back(burst);
        read_bursts++;
        if (trace) begin
          $display("AXI %0.1f AR id %0d addr %010h len %0d", $realtime, arid, araddr, arlen);
        end
        reads_outstanding = reads.size();
        if (reads_outstanding > reads_outstanding_peak) begin
          reads_outstanding_peak = reads_outstanding;
        end
      end

      if (rvalid && rready) begin
        if (trace) begin
          $display("AXI %0.1f R id %0d last %0d", $realtime, rid, rlast);
        end
        reads[read_turn].done++;
        read_beats++;
        if (reads[read_turn].done == reads[read_turn].length) begin
          read_ids[reads[read_turn].id] = 1'b0;
          reads.delete(read_turn);
          reads_outstanding = reads.size();
          read_turn = -1;
        end else if (read_interleave) begin
          read_turn = -1;
        end
      end

      if (!rvalid || rready) begin
        if (read_turn < 0) begin
          ready_count = 0;
          foreach (reads[index]) begin
            if (reads[index].due <= $realtime) begin
              ready_count++;
            end
          end
          if (ready_count > 0) begin
            pick = read_interleave ? $urandom_range(ready_count - 1) : 0;
            foreach (reads[index]) begin
              if (reads[index].due <= $realtime) begin
                if (pick == 0 && read_turn < 0) begin
                  read_turn = index;
                end
                pick--;
              end
            end
          end
        end
        if (read_turn >= 0 && chance(r_valid_percent)) begin
          beat = reads[read_turn].beat + reads[read_turn].done;
          rvalid <= 1'b1;
          rid <= reads[read_turn].id;
          rdata <= memory.exists(beat) ? memory[beat] : {8{16'hDEAD}};
          rresp <= 2'b00;
          rlast <= (reads[read_turn].done + 1 == reads[read_turn].length);
        end else begin
          rvalid <= 1'b0;
          if (read_interleave) begin
            read_turn = -1;
          end
        end
      end

      arready <= chance(ar_ready_percent);
    end
  end

endmodule
