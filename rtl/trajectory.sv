// Row displacement prediction from the gyro and lens-shift sample rings.
module trajectory
  import bayonne_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t              cfg,      // focal scale only

  // FRAME AND ROW EVENTS
  input  frame_t            frame,    // width is not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              frame_start,
  input  logic              header_taken,
  input  logic [15:0]       header_time,
  input  logic              frame_end,
  input  logic              frame_abort,
  input  logic              row_start,
  input  logic [12:0]       row_index,

  // SAMPLE RINGS
  input  logic              ring_rst,
  input  logic [7:0]        gyro_wptr,
  output logic              gyro_ren,
  output logic [6:0]        gyro_raddr,
  input  logic [63:0]       gyro_rdata,
  input  logic [7:0]        ois_wptr,
  output logic              ois_ren,
  output logic [6:0]        ois_raddr,
  input  logic [63:0]       ois_rdata,

  // ROW RECORDS
  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [REC_W-1:0]  rec_data,

  // PREDICTION TABLE WRITES
  output logic              wvalid,
  input  logic              wready,
  output logic [ADDR_W-1:0] waddr,
  output logic              wfirst,
  output logic              wlast,
  output logic [DATA_W-1:0] wdata,
  input  logic              wdone,
  output logic [7:0]        block_rows,
  output logic              table_pending,
  output logic              table_prior_pending,
  input  logic [7:0]        lookup_row,       // table entries written, for the matcher
  input  logic [1:0]        lookup_current,
  input  logic [1:0]        lookup_reference,
  output logic              current_written,
  output logic              reference_written,

  output logic              sample_flag,
  output logic              row_lost
);

  localparam logic [27:0] TABLE_PAGE = TABLE_OFFSET[39:12];

  // CLOCK GATE
  logic gclk;
  logic clock_en;
  logic busy;
  logic gyro_active;
  logic ois_active;

  logic activity;

  // The unit's own activity reaches the gate through a flop on the free clock,
  // to keep the gate's enable path short. A gated cycle lost at the start of
  // an activity only stalls the unit, because every gated register holds. The
  // frame start is counted too, so that the header's search loses no cycle.
  always_ff @(posedge clk) begin
    activity <= busy || gyro_active || ois_active || frame_start || header_taken;
  end

  assign clock_en = rst || ring_rst || frame_start || header_taken || frame_end || frame_abort || wdone || activity;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ROW MARKER
  // The marker comes straight from the FIFO's read decode, so it is registered
  // before it fans out, and the row's cycles count from this register. Rows
  // come only inside a frame, which keeps the clock running for them.
  // A marker in the cycle of a frame step's start or the next waits, so that
  // row 0 reaches the shared operand registers only after the frame step has
  // left them. A marker also waits while either ring searches for the
  // header's time, so that a row close behind the header takes the sample
  // that the search finds (about 30 cycles at most, inside the 64 IDLE words
  // that the link format puts after ROW_TIME), and while an earlier row is in
  // cycles 1 to 8, whose context and snapshot a new row would replace. Rows
  // come that close only when a frame restarts right behind a row marker.
  logic        row_taken;
  logic        row_waiting;
  logic [12:0] row_taken_index;
  logic        step_start;
  logic        step_entry;        // the frame step is in its first two cycles
  logic        row_blocked;
  logic        gyro_searching;
  logic        ois_searching;
  logic        frame_ended;       // the last frame ended with FRAME_END
  logic [9:1]  row_stage;
  logic [9:1]  frame_stage;

  assign step_start = frame_start && frame_ended && frame.has_reference;
  assign step_entry = step_start || frame_stage[1];
  assign row_blocked = step_entry || gyro_searching || ois_searching || (|row_stage[8:1]);

  always_ff @(posedge gclk) begin
    if (rst) begin
      row_taken <= 1'b0;
      row_waiting <= 1'b0;
    end else begin
      row_taken <= (row_start || row_waiting) && !row_blocked;
      row_waiting <= (row_start || row_waiting) && row_blocked;
    end
  end

  always_ff @(posedge gclk) begin
    if (!row_waiting) begin
      row_taken_index <= row_index;
    end
  end

  // FRAME CONTEXT
  logic        frame_active;
  logic [15:0] row_time;
  logic [12:0] frame_height;
  logic [15:0] frame_seq;
  logic [27:0] frame_base;
  logic [27:0] frame_table;       // table page of the frame's buffer
  logic [1:0]  frame_buffer;
  logic [15:0] frame_focal;

  always_ff @(posedge gclk) begin
    if (rst) begin
      frame_active <= 1'b0;
      frame_ended <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      frame_ended <= 1'b0;
    end else if (frame_end) begin
      frame_active <= 1'b0;
      frame_ended <= frame_active;
    end else if (frame_abort) begin
      frame_active <= 1'b0;
      frame_ended <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (frame_start) begin
      row_time <= frame.row_time;
      frame_height <= frame.height;
      frame_seq <= frame.seq_number;
      frame_base <= frame.base;
      frame_focal <= cfg.focal;
      frame_buffer <= frame.buffer;
    end
  end

  // Ready a cycle after the frame start, which leaves the old page to the frame step.
  always_ff @(posedge gclk) begin
    frame_table <= frame_base + TABLE_PAGE;
  end

  // ROW TIMES
  // The brackets are settled for the next row's time, and through blanking for
  // the time after the last row. A frame start searches them afresh.
  logic [23:0] next_time;
  logic [23:0] last_time;
  logic [23:0] following_time;
  logic [23:0] row_step;

  assign following_time = next_time + {8'h00, row_time};

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_time <= '0;
      last_time <= '0;
    end else if (header_taken) begin
      next_time <= {header_time, 8'h00};
    end else if (row_taken) begin
      next_time <= following_time;
      last_time <= next_time;
    end
  end

  always_ff @(posedge gclk) begin
    row_step <= next_time - last_time;
  end

  // SAMPLE TRACKERS
  logic [47:0] gyro_base;
  logic [50:0] gyro_diff;
  logic [15:0] gyro_frac;
  logic        gyro_flag;
  logic [31:0] ois_base;
  logic [33:0] ois_diff;
  logic [15:0] ois_frac;
  logic        ois_flag;

  traj_tracker #(.FIELDS(3)) u_gyro (
    .clk        (gclk),
    .rst        (rst),
    .clear      (ring_rst),
    .wptr_gray  (gyro_wptr),
    .ren        (gyro_ren),
    .raddr      (gyro_raddr),
    .rdata      (gyro_rdata),
    .row        (row_taken),
    .row_time   (next_time),
    .row_step   (row_step),
    .retime     (row_taken || header_taken),
    .seek       (header_taken),
    .snap_base  (gyro_base),
    .snap_diff  (gyro_diff),
    .snap_frac  (gyro_frac),
    .snap_flag  (gyro_flag),
    .searching  (gyro_searching),
    .active     (gyro_active)
  );

  traj_tracker #(.FIELDS(2)) u_ois (
    .clk        (gclk),
    .rst        (rst),
    .clear      (ring_rst),
    .wptr_gray  (ois_wptr),
    .ren        (ois_ren),
    .raddr      (ois_raddr),
    .rdata      (ois_rdata),
    .row        (row_taken),
    .row_time   (next_time),
    .row_step   (row_step),
    .retime     (row_taken || header_taken),
    .seek       (header_taken),
    .snap_base  (ois_base),
    .snap_diff  (ois_diff),
    .snap_frac  (ois_frac),
    .snap_flag  (ois_flag),
    .searching  (ois_searching),
    .active     (ois_active)
  );

  // OPERATIONS IN FLIGHT
  // Rows and the frame step carry their own context. The frame step runs only
  // when F is wanted, which needs the last frame to have ended with FRAME_END,
  // so no row of that frame is still in the pipeline. A frame start after an
  // abort runs no step, and a row of the aborted frame finishes undisturbed.

  always_ff @(posedge gclk) begin
    if (rst) begin
      row_stage <= '0;
      frame_stage <= '0;
    end else begin
      row_stage <= {row_stage[8:1], row_taken};
      frame_stage <= {frame_stage[8:1], step_start};
    end
  end

  logic table_busy;
  logic held_valid;

  assign busy = frame_active || (|row_stage) || (|frame_stage) || rec_valid || held_valid || sample_flag || table_busy;

  // ROW CONTEXT
  logic [12:0] row_number;
  logic        row_first;
  logic        row_middle;          // middle row of its block row
  logic [7:0]  row_block;
  logic [15:0] row_seq;
  logic [27:0] row_table;
  logic [1:0]  row_buffer;
  logic [15:0] row_focal;
  logic        row_gyro_flag;
  logic        row_ois_flag;
  logic [12:0] rows_left;
  logic [4:0]  middle_offset;

  assign rows_left = frame_height - {row_taken_index[12:5], 5'd0};
  assign middle_offset = (rows_left >= 13'd32) ? 5'd16 : rows_left[5:1];

  always_ff @(posedge gclk) begin
    if (row_taken) begin
      row_number <= row_taken_index;
      row_first <= (row_taken_index == 13'd0);
      row_middle <= (row_taken_index[4:0] == middle_offset);
      row_block <= row_taken_index[12:5];
      row_seq <= frame_seq;
      row_table <= frame_table;
      row_buffer <= frame_buffer;
      row_focal <= frame_focal;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_stage[1]) begin
      row_gyro_flag <= gyro_flag;
      row_ois_flag <= ois_flag;
    end
  end

  // FRAME STEP CONTEXT
  // F takes the focal scale, table and sequence number of the frame that ended.
  logic [23:0] step_end;          // t(H-1) + RT of the frame that ended
  logic [23:0] step_gap;
  logic [15:0] step_seq;
  logic [27:0] step_table;
  logic [1:0]  step_buffer;
  logic [15:0] step_focal;

  always_ff @(posedge gclk) begin
    if (frame_start) begin
      step_seq <= frame_seq;
      step_table <= frame_table;
      step_buffer <= frame_buffer;
      step_focal <= frame_focal;
    end
  end

  always_ff @(posedge gclk) begin
    if (frame_end) begin
      step_end <= next_time;
    end
    if (frame_stage[1]) begin
      step_gap <= next_time - step_end;
    end
  end

  // OPERAND SELECTS
  // Flops of their own drive the AND-OR selects in front of the shared
  // multipliers, to keep those selects shallow.
  logic select_gyro_frac;     // cycles 1 and 3
  logic select_inc_first;     // cycle 3, rows and the frame step
  logic select_factor_gap;    // cycle 3 of the frame step

  always_ff @(posedge gclk) begin
    if (rst) begin
      select_gyro_frac <= 1'b0;
      select_inc_first <= 1'b0;
      select_factor_gap <= 1'b0;
    end else begin
      select_gyro_frac <= row_taken || row_stage[2];
      select_inc_first <= row_stage[2] || frame_stage[2];
      select_factor_gap <= frame_stage[2];
    end
  end

  // INTERPOLATION, CYCLES 1 TO 4
  // Two lanes take pitch and yaw, then the OIS shifts, then roll, which the
  // projection does not need. v = (base * 2^16 + diff * frac) >>> 16 fits 32
  // bits because v lies between the two samples.
  logic [15:0]        lane_frac;
  logic [16:0]        lane_diff [2];
  logic signed [25:0] lane_part0 [2];
  logic signed [25:0] lane_part1 [2];
  logic [15:0]        lane_base [2];
  logic [31:0]        lane_sum [2];
  logic signed [15:0] rate [3];     // interpolated gyro rates of the last row
  logic signed [15:0] shift_x;
  logic signed [15:0] shift_y;

  assign lane_frac = ({16{select_gyro_frac}} & gyro_frac) | ({16{row_stage[2]}} & ois_frac);
  assign lane_diff[0] = ({17{row_stage[1]}} & gyro_diff[16:0]) | ({17{row_stage[2]}} & ois_diff[16:0]) | ({17{row_stage[3]}} & gyro_diff[50:34]);
  assign lane_diff[1] = ({17{row_stage[1]}} & gyro_diff[33:17]) | ({17{row_stage[2]}} & ois_diff[33:17]);
  assign lane_base[0] = ({16{row_stage[2]}} & gyro_base[15:0]) | ({16{row_stage[3]}} & ois_base[15:0]) | ({16{row_stage[4]}} & gyro_base[47:32]);
  assign lane_base[1] = ({16{row_stage[2]}} & gyro_base[31:16]) | ({16{row_stage[3]}} & ois_base[31:16]);

  always_ff @(posedge gclk) begin
    if (row_stage[1] || row_stage[2] || row_stage[3]) begin
      for (int i = 0; i < 2; i++) begin
        lane_part0[i] <= $signed(lane_diff[i]) * $signed({1'b0, lane_frac[7:0]});
        lane_part1[i] <= $signed(lane_diff[i]) * $signed({1'b0, lane_frac[15:8]});
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lane_sum[i] = {lane_base[i], 16'h0000} + 32'(lane_part0[i]) + {lane_part1[i][23:0], 8'h00};
    end
  end

  always_ff @(posedge gclk) begin
    if (row_stage[2]) begin
      rate[0] <= lane_sum[0][31:16];
      rate[1] <= lane_sum[1][31:16];
    end
    if (row_stage[3]) begin
      shift_x <= lane_sum[0][31:16];
      shift_y <= lane_sum[1][31:16];
    end
    if (row_stage[4]) begin
      rate[2] <= lane_sum[0][31:16];
    end
  end

  // INCREMENT, CYCLES 3 TO 6
  // The frame step multiplies the last row's rates by the blanking gap instead
  // of the row time, so the lanes take 24 bits.
  logic [15:0]        inc_rate [2];
  logic [23:0]        step_factor;
  logic signed [24:0] inc_part0 [2];
  logic signed [24:0] inc_part1 [2];
  logic signed [24:0] inc_part2 [2];
  logic signed [39:0] inc_sum [2];
  logic signed [31:0] increment [3];

  assign inc_rate[0] = ({16{select_inc_first}} & rate[0]) | ({16{row_stage[5]}} & rate[2]);
  assign inc_rate[1] = rate[1];
  assign step_factor = select_factor_gap ? step_gap : {8'h00, row_time};

  always_ff @(posedge gclk) begin
    if (row_stage[3] || row_stage[5] || frame_stage[3]) begin
      for (int i = 0; i < 2; i++) begin
        inc_part0[i] <= $signed(inc_rate[i]) * $signed({1'b0, step_factor[7:0]});
        inc_part1[i] <= $signed(inc_rate[i]) * $signed({1'b0, step_factor[15:8]});
        inc_part2[i] <= $signed(inc_rate[i]) * $signed({1'b0, step_factor[23:16]});
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      inc_sum[i] = 40'(inc_part0[i]) + (40'(inc_part1[i]) <<< 8) + (40'(inc_part2[i]) <<< 16);
    end
  end

  always_ff @(posedge gclk) begin
    if (row_stage[4] || frame_stage[4]) begin
      increment[0] <= inc_sum[0][39:8];
      increment[1] <= inc_sum[1][39:8];
    end
    if (row_stage[6]) begin
      increment[2] <= inc_sum[0][39:8];
    end
  end

  // INTEGRATOR, CYCLES 5 AND 7
  // The frame step leaves F in the integrator, and row 0 clears all three axes
  // in its cycle 4, after the frame step's projection has read F.
  logic signed [31:0] angle [3];
  logic signed [31:0] angle_next [3];
  logic signed [32:0] angle_sum [3];
  logic [2:0]         angle_clipped;
  logic [2:0]         angle_load;

  assign angle_load[0] = row_stage[5] || frame_stage[5];
  assign angle_load[1] = row_stage[5] || frame_stage[5];
  assign angle_load[2] = row_stage[7];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      angle_sum[i] = 33'(angle[i]) + 33'(increment[i]);
      angle_clipped[i] = (angle_sum[i][32] != angle_sum[i][31]);
      if (angle_clipped[i]) begin
        angle_next[i] = angle_sum[i][32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
      end else begin
        angle_next[i] = angle_sum[i][31:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 3; i++) begin
      if (rst || (row_stage[4] && row_first)) begin
        angle[i] <= '0;
      end else if (angle_load[i]) begin
        angle[i] <= angle_next[i];
      end
    end
  end

  // PROJECTION, CYCLES 6 TO 8
  // Yaw (x) goes first. The operands are loaded straight from the integrator,
  // so that no select stands in front of the multiplier.
  logic [15:0]        focal;
  logic [31:0]        proj_angle;
  logic signed [39:0] proj_part0;
  logic signed [39:0] proj_part1;
  logic [23:0]        proj_sum;     // bits 47:24 of the product
  logic signed [15:0] projected_x;
  logic signed [15:0] projected_y;
  logic               proj_clipped;
  logic [12:0]        roll;

  always_ff @(posedge gclk) begin
    if (row_stage[5] || row_stage[6] || frame_stage[5] || frame_stage[6]) begin
      focal <= (frame_stage[5] || frame_stage[6]) ? step_focal : row_focal;
      proj_angle <= angle_load[1] ? angle_next[1] : angle[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (row_stage[6] || row_stage[7] || frame_stage[6] || frame_stage[7]) begin
      proj_part0 <= $signed(proj_angle) * $signed({1'b0, focal[7:0]});
      proj_part1 <= $signed(proj_angle) * $signed({1'b0, focal[15:8]});
    end
    if (row_stage[8]) begin
      roll <= angle[2][31:19];
    end
  end

  assign proj_sum = 24'((48'(proj_part0) + {proj_part1, 8'h00}) >> 24);

  always_ff @(posedge gclk) begin
    proj_clipped <= clips16(proj_sum);
    if (row_stage[7] || frame_stage[7]) begin
      projected_x <= saturate16(proj_sum);
    end
    if (row_stage[8] || frame_stage[8]) begin
      projected_y <= saturate16(proj_sum);
    end
  end

  // OIS SUBTRACTION, CYCLES 8 AND 9
  logic signed [23:0] pred_diff_x;
  logic signed [23:0] pred_diff_y;
  logic signed [15:0] pred_x;
  logic signed [15:0] pred_y;

  assign pred_diff_x = 24'(projected_x) - 24'(shift_x);
  assign pred_diff_y = 24'(projected_y) - 24'(shift_y);
  assign pred_y = saturate16(pred_diff_y);

  always_ff @(posedge gclk) begin
    if (row_stage[8]) begin
      pred_x <= saturate16(pred_diff_x);
    end
  end

  // SATURATION FLAG
  logic row_saturated;
  logic record_saturated;

  always_ff @(posedge gclk) begin
    if (row_stage[5]) begin
      row_saturated <= angle_clipped[0] || angle_clipped[1];
    end else if (row_stage[7]) begin
      row_saturated <= row_saturated || angle_clipped[2];
    end else if (row_stage[8]) begin
      row_saturated <= row_saturated || proj_clipped || clips16(pred_diff_x);
    end
  end

  assign record_saturated = row_saturated || proj_clipped || clips16(pred_diff_y);

  // ROW RECORDS
  // The output register and a held entry queue two records in order while the
  // port is held. The link cannot be stalled, so a record that finds both
  // taken is dropped and reported, even if the output is taken in that cycle.
  // This keeps rec_ready off the held entry's enable.
  logic [REC_W-1:0] record;
  logic             record_new;
  logic             record_free;
  logic [REC_W-1:0] held_data;

  assign record_new = row_stage[9];
  assign record = {REC_ROW, row_gyro_flag, row_ois_flag, record_saturated, row_first, row_number, roll, pred_y, pred_x};
  assign record_free = !rec_valid || rec_ready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      held_valid <= 1'b0;
      sample_flag <= 1'b0;
      row_lost <= 1'b0;
    end else begin
      sample_flag <= record_new && (row_gyro_flag || row_ois_flag);
      row_lost <= record_new && held_valid;
      if (record_free) begin
        rec_valid <= held_valid || record_new;
        held_valid <= 1'b0;
      end else if (record_new) begin
        held_valid <= 1'b1;
      end
    end
  end

  // The output register has a gate of its own that opens without
  // record_free, which keeps rec_ready, from the results arbiter, off the
  // gate's enable.
  logic record_clk;

  clock_gate u_record_gate (
    .clk     (gclk),
    .en      (held_valid || record_new),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_free) begin
      rec_data <= held_valid ? held_data : record;
    end
  end

  always_ff @(posedge gclk) begin
    if (record_new && !held_valid) begin
      held_data <= record;
    end
  end

  // PREDICTION TABLE
  logic        entry_new;
  logic [35:0] entry_addr;
  logic [47:0] entry_data;
  logic        entry_counts;
  logic [1:0]  entry_buffer;

  always_comb begin
    if (frame_stage[9]) begin
      entry_new = 1'b1;
      entry_addr = {step_table, 8'(TABLE_FRAME_ENTRY)};
      entry_data = {step_seq, projected_y, projected_x};
      entry_counts = 1'b0;
      entry_buffer = step_buffer;
    end else begin
      entry_new = row_stage[9] && row_middle;
      entry_addr = {row_table, row_block};
      entry_data = {row_seq, pred_y, pred_x};
      entry_counts = 1'b1;
      entry_buffer = row_buffer;
    end
  end

  traj_table u_table (
    .clk              (gclk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_buffer     (frame.buffer),
    .current_buffer   (frame_buffer),
    .entry_new        (entry_new),
    .entry_addr       (entry_addr),
    .entry_data       (entry_data),
    .entry_counts     (entry_counts),
    .entry_buffer     (entry_buffer),
    .wvalid           (wvalid),
    .wready           (wready),
    .waddr            (waddr),
    .wdata            (wdata),
    .wdone            (wdone),
    .block_rows       (block_rows),
    .pending          (table_busy),
    .prior_pending    (table_prior_pending),
    .lookup_row       (lookup_row),
    .lookup_current   (lookup_current),
    .lookup_reference (lookup_reference),
    .current_written  (current_written),
    .reference_written (reference_written)
  );

  assign table_pending = table_busy;

  assign wfirst = 1'b1;
  assign wlast = 1'b1;

  // SATURATION
  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end else if (value < -24'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic clips16(input logic signed [23:0] value);
    return (value > 24'sd32767) || (value < -24'sd32768);
  endfunction

endmodule
