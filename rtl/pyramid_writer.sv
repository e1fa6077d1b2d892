// Burst scheduler of the pyramid: reads finished beats from the line buffers and pushes them to the write channel.
module pyramid_writer
  import bayonne_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              frame_start,
  input  logic              frame_abort,
  input  logic [27:0]       frame_base,      // address bits 39:12 of the frame's buffer
  input  logic [7:0]        half_row_beats,
  input  logic [6:0]        quarter_row_beats,
  input  logic [11:0]       half_row_count,

  // PRODUCER PROGRESS
  input  logic [11:0]       half_rows,       // half-resolution rows completely written
  input  logic [7:0]        half_beats,      // beats written of the next half row
  input  logic [10:0]       quarter_rows,
  input  logic [6:0]        quarter_beats,

  // LINE BUFFER READS
  output logic              read_request,
  output logic              read_lb2,        // LB2, else LB0 and LB1
  output logic [7:0]        read_entry,
  input  logic              read_grant,
  input  logic [DATA_W-1:0] read_data,       // in the cycle after the grant

  // POSITION, FOR THE OVERWRITE CHECKS
  output logic [10:0]       job_pair,        // half-resolution row pair
  output logic [1:0]        job_phase,       // 0 even half row, 1 odd half row, 2 quarter row
  output logic [7:0]        job_beat,        // beats of the job already read

  // WRITE CHANNEL
  output logic              wvalid,
  input  logic              wready,
  output logic [ADDR_W-1:0] waddr,
  output logic              wfirst,
  output logic              wlast,
  output logic [DATA_W-1:0] wdata,
  input  logic              wdone,

  input  logic              rows_restart,    // block_rows moves to the frame begun last
  output logic [7:0]        block_rows,
  output logic              rows_settled,    // no mark pending, for a cycle at least
  output logic              last_rows_done,  // every mark of the frame before is popped
  output logic              sent,
  output logic              idle
);

  typedef enum logic [1:0] {
    STOPPED,    // no job left, or the frame was aborted
    PLAN,       // size the next burst
    CHECK,      // wait until its beats are written
    BURST       // read its beats
  } state_t;

  state_t state;

  logic [27:0] base;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      base <= frame_base;
    end
  end

  // JOB POSITION
  logic        stopped;
  logic [11:0] job_row;
  logic [7:0]  job_length;

  assign job_row = {job_pair, job_phase[0]};
  assign job_length = (job_phase == 2'd2) ? {1'b0, quarter_row_beats} : half_row_beats;

  // BURST PLAN
  // A row is cut into bursts of 16 beats, and the tail is split so that no
  // burst is shorter than 4 beats unless the whole row is.
  logic [7:0]  remaining;
  logic [4:0]  burst_length;
  logic [7:0]  burst_end;
  logic        burst_mark;
  logic        job_last;
  logic [ADDR_W-1:0] burst_addr;
  logic [4:0]  planned_length;
  logic        next_half_exists;

  assign planned_length = (remaining > 8'd19) ? 5'd16 : (remaining > 8'd16) ? remaining[4:0] - 5'd4 : remaining[4:0];
  assign next_half_exists = ({job_pair, 1'b0} + 12'd1 + {11'd0, job_phase[1]}) < half_row_count;

  // The row address is added over the two CHECK cycles from operands set in
  // PLAN. Quarter row z starts at base + 0x1000000 + z * 2048, and z is below
  // 2048, so the offset is a set bit.
  logic [13:0] row_operand;
  logic [28:0] base_operand;
  logic        quarter_job;
  logic [13:0] low_sum;
  logic        low_carry;

  always_ff @(posedge clk) begin
    if (state == PLAN) begin
      remaining <= job_length - job_beat;
      job_last <= (job_phase != 2'd1) & ~next_half_exists;
      quarter_job <= (job_phase == 2'd2);
      if (job_phase == 2'd2) begin
        row_operand <= {3'b100, job_pair};
        base_operand <= {base, 1'b0};
        burst_addr[11:0] <= {1'b0, job_beat[6:0], 4'd0};
      end else begin
        row_operand <= {2'd0, job_row};
        base_operand <= {1'b0, base};
        burst_addr[11:0] <= {job_beat, 4'd0};
      end
    end
    if (state == CHECK && !planned) begin
      {low_carry, low_sum} <= {1'b0, base_operand[13:0]} + {1'b0, row_operand};
    end
    if (state == CHECK && planned) begin
      if (quarter_job) begin
        burst_addr[39:11] <= {base_operand[28:14] + {14'd0, low_carry}, low_sum};
      end else begin
        burst_addr[39:12] <= {base_operand[27:14] + {13'd0, low_carry}, low_sum};
      end
    end
    if (state == CHECK) begin
      burst_length <= planned_length;
      burst_end <= job_beat + {3'd0, planned_length};
      burst_mark <= ({3'd0, planned_length} == remaining) & (job_last | ((job_phase == 2'd2) & (job_pair[2:0] == 3'd7)));
    end
  end

  // BEATS WRITTEN SO FAR
  logic       row_complete;
  logic       row_current;
  logic [7:0] row_beats;
  logic       beats_ready;
  logic       planned;

  always_comb begin
    if (job_phase == 2'd2) begin
      row_complete = {1'b0, job_pair} < {1'b0, quarter_rows};
      row_current = job_pair == quarter_rows;
      row_beats = {1'b0, quarter_beats};
    end else begin
      row_complete = job_row < half_rows;
      row_current = job_row == half_rows;
      row_beats = half_beats;
    end
  end

  assign beats_ready = row_complete | (row_current & (row_beats >= burst_end));

  // SEQUENCE
  logic [4:0] burst_left;
  logic       first_pending;
  logic       in_flight;
  logic       in_flight_first;
  logic       in_flight_last;
  logic       in_flight_mark;
  logic       slot_free;

  logic       job_ending;

  assign slot_free = ~in_flight & (~wvalid | wready);

  // Grants are at least two cycles apart, so this compare of the beat count
  // is always up to date when the next grant comes.
  always_ff @(posedge clk) begin
    job_ending <= (job_beat + 1'b1 == job_length);
  end
  assign read_request = (state == BURST) & slot_free;
  assign read_lb2 = (job_phase != 2'd1);
  assign read_entry = job_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STOPPED;
      stopped <= 1'b0;
      planned <= 1'b0;
      in_flight <= 1'b0;
      job_pair <= '0;
      job_phase <= '0;
      job_beat <= '0;
    end else if (frame_start) begin
      state <= PLAN;
      stopped <= frame_abort;
      planned <= 1'b0;
      in_flight <= 1'b0;
      job_pair <= '0;
      job_phase <= '0;
      job_beat <= '0;
    end else begin
      in_flight <= read_grant;
      if (frame_abort) begin
        stopped <= 1'b1;
      end

      case (state)
        PLAN: begin
          state <= CHECK;
          planned <= 1'b0;
        end
        CHECK: begin
          if (stopped || frame_abort) begin
            state <= STOPPED;
          end else if (!planned) begin
            planned <= 1'b1;
          end else if (beats_ready) begin
            state <= BURST;
            burst_left <= burst_length;
            first_pending <= 1'b1;
          end
        end
        BURST: begin
          if (read_grant) begin
            job_beat <= job_beat + 1'b1;
            burst_left <= burst_left - 1'b1;
            first_pending <= 1'b0;
            in_flight_first <= first_pending;
            in_flight_last <= (burst_left == 5'd1);
            in_flight_mark <= burst_mark & (burst_left == 5'd1);
            if (burst_left == 5'd1) begin
              if (stopped || frame_abort) begin
                state <= STOPPED;
              end else if (!job_ending) begin
                state <= PLAN;
              end else if (job_last) begin
                state <= STOPPED;
              end else begin
                state <= PLAN;
                job_beat <= '0;
                if (job_phase == 2'd2) begin
                  job_phase <= 2'd0;
                  job_pair <= job_pair + 1'b1;
                end else begin
                  job_phase <= job_phase + 1'b1;
                end
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // OUTPUT BEAT
  logic wmark;

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid <= 1'b0;
    end else if (in_flight) begin
      wvalid <= 1'b1;
    end else if (wready) begin
      wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      wdata <= read_data;
      wfirst <= in_flight_first;
      wlast <= in_flight_last;
      wmark <= in_flight_mark;
      if (in_flight_first) begin
        waddr <= burst_addr;
      end
    end
  end

  // ACKNOWLEDGED BLOCK ROWS
  // A block row is complete when the burst that ends its last quarter row is
  // acknowledged. A mark holds the number of bursts sent ahead of that burst.
  // Bursts of one block row number at least 24, far more than the write path
  // can hold, so two pending marks are enough. The burst counts run on across
  // frames, because a frame can begin before the last one is acknowledged.
  logic [7:0] bursts_sent;
  logic [7:0] bursts_done;
  logic       mark_push;
  logic       mark_pop;
  logic [1:0] mark_valid;
  logic [1:0] marks_left;
  logic       push_first;
  logic       push_second;
  logic [7:0] mark_count [2];

  assign mark_push = wvalid & wready & wlast & wmark;
  assign mark_pop = wdone & mark_valid[0] & (bursts_done == mark_count[0]);
  assign marks_left = mark_pop ? {1'b0, mark_valid[1]} : mark_valid;
  assign push_first = mark_push & ~marks_left[0];
  assign push_second = mark_push & marks_left[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      bursts_sent <= '0;
      bursts_done <= '0;
      mark_valid <= '0;
    end else begin
      if (wvalid && wready && wlast) begin
        bursts_sent <= bursts_sent + 1'b1;
      end
      if (wdone) begin
        bursts_done <= bursts_done + 1'b1;
      end
      mark_valid <= marks_left | {push_second, push_first};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rows_restart) begin
      block_rows <= '0;
    end else if (mark_pop) begin
      block_rows <= block_rows + 1'b1;
    end
  end

  // Marks still pending when a frame begins belong to the frame before it.
  logic [1:0] last_marks;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_marks <= '0;
    end else if (frame_start) begin
      last_marks <= {1'b0, marks_left[0]} + {1'b0, marks_left[1]};
    end else if (mark_pop && last_marks != 2'd0) begin
      last_marks <= last_marks - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rows_settled <= (mark_valid == 2'b00);
  end

  assign last_rows_done = (last_marks == 2'd0);

  always_ff @(posedge clk) begin
    if (push_first) begin
      mark_count[0] <= bursts_sent;
    end else if (mark_pop) begin
      mark_count[0] <= mark_count[1];
    end
    if (push_second) begin
      mark_count[1] <= bursts_sent;
    end
  end

  assign sent = (state == STOPPED) & ~in_flight & ~wvalid;
  assign idle = sent & (bursts_sent == bursts_done);

endmodule
