// Block matcher: frame and buffer tracking, strip scheduling, window memories and the SAD search.
module matcher_ctrl
  import bayonne_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  cfg_t              cfg,
  input  frame_t            frame,
  input  logic              frame_start,
  input  logic              frame_abort,
  input  logic [7:0]        pyr_block_rows,
  input  logic [7:0]        tab_block_rows,
  input  logic              tab_pending,
  input  logic              tab_prior_pending,
  output logic [7:0]        tab_lookup_row,
  output logic [1:0]        tab_lookup_current,
  output logic [1:0]        tab_lookup_reference,
  input  logic              tab_current_written,
  input  logic              tab_reference_written,
  output logic [2:0]        buffers_busy,
  output logic              rq_valid,
  input  logic              rq_ready,
  output logic [ADDR_W-1:0] rq_addr,
  output logic [3:0]        rq_len,
  output logic [7:0]        rq_tag,
  input  logic              rd_valid,
  input  logic [DATA_W-1:0] rd_data,
  input  logic [7:0]        rd_tag,
  input  logic              rd_last,
  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [REC_W-1:0]  rec_data
);

  localparam int COLUMNS = SAD_COLUMNS;
  localparam int POSITIONS = (17 + COLUMNS - 1) / COLUMNS;
  localparam int BAND_BYTES = POSITIONS + 7;
  localparam int LAST_OFFSET = (COLUMNS - 1) * POSITIONS > 8 ? (COLUMNS - 1) * POSITIONS : (COLUMNS > 1 ? 8 : 0);
  localparam int FEED_BYTES = LAST_OFFSET + BAND_BYTES;
  localparam int TAG_W = 14;
  localparam int HALF_SWEEPS = COLUMNS > 1 ? 1 : 2;
  localparam int HALF_POSITIONS = COLUMNS > 1 ? POSITIONS : 5;
  localparam logic [1:0] BAND_ROTATE = 2'd0;
  localparam logic [1:0] BAND_JUMP = 2'd1;
  localparam logic [1:0] BAND_SHIFT = 2'd2;
  localparam logic [1:0] BAND_HALF_JUMP = 2'd3;

  // FRAMES IN THE BUFFERS
  // The row counts follow the unit that writes the buffer until the next frame
  // starts, or until 1,024 cycles after an abort, so that writes already issued
  // still count. They keep their value after that.
  localparam logic [9:0] ABORT_CYCLES = 10'd1023;

  logic [9:0]  abort_count;
  logic [2:0]  queued;
  logic [2:0]  with_reference;
  logic [2:0]  writing;
  logic [7:0]  pyr_rows [3];
  logic [7:0]  tab_rows [3];
  logic [12:0] frame_width [3];
  logic [12:0] frame_height [3];
  logic [15:0] frame_sequence [3];
  logic [27:0] frame_base [3];
  logic        frame_done;
  logic [1:0]  head_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_count <= 10'd0;
      queued <= 3'b000;
      writing <= 3'b000;
      for (int n = 0; n < 3; n++) begin
        pyr_rows[n] <= 8'd0;
        tab_rows[n] <= 8'd0;
      end
    end else begin
      for (int n = 0; n < 3; n++) begin
        if (writing[n] && !frame_start) begin
          pyr_rows[n] <= pyr_block_rows;
          tab_rows[n] <= tab_block_rows;
        end
      end
      if (frame_abort) begin
        abort_count <= ABORT_CYCLES;
      end else if (abort_count != 10'd0) begin
        abort_count <= abort_count - 10'd1;
      end
      if (abort_count == 10'd1) begin
        writing <= 3'b000;
      end
      if (frame_done) begin
        queued[head_buffer] <= 1'b0;
      end
      if (frame_start) begin
        abort_count <= 10'd0;
        writing <= 3'b001 << frame.buffer;
        queued[frame.buffer] <= 1'b1;
        pyr_rows[frame.buffer] <= 8'd0;
        tab_rows[frame.buffer] <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      with_reference[frame.buffer] <= frame.has_reference;
      frame_width[frame.buffer] <= frame.width;
      frame_height[frame.buffer] <= frame.height;
      frame_sequence[frame.buffer] <= frame.seq_number;
      case (frame.buffer)
        2'd0: frame_base[0] <= frame.base;
        2'd1: frame_base[1] <= frame.base;
        default: frame_base[2] <= frame.base;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffers_busy <= 3'b000;
    end else begin
      for (int n = 0; n < 3; n++) begin
        buffers_busy[n] <= queued[n] || (queued[(n + 1) % 3] && with_reference[(n + 1) % 3]);
      end
    end
  end

  // FRAME ORDER
  logic [1:0] order [3];
  logic [1:0] order_count;

  assign head_buffer = order[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= 2'd0;
    end else begin
      order_count <= order_count + 2'(frame_start) - 2'(frame_done);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      order[0] <= order[1];
      order[1] <= order[2];
    end
    if (frame_start) begin
      order[frame_done ? order_count - 2'd1 : order_count] <= frame.buffer;
    end
  end

  // FRAME GEOMETRY OF THE SEARCHED FRAME
  logic [1:0]  cur_buffer;
  logic [1:0]  ref_buffer;
  logic        has_reference;
  logic [15:0] sequence_number;
  logic [7:0]  block_cols;
  logic [7:0]  block_rows;
  logic [27:0] cur_base;
  logic [27:0] ref_base;
  logic [12:0] cur_quarter_rows_last;
  logic [12:0] cur_half_rows_last;
  logic [12:0] ref_quarter_cols_last;
  logic [12:0] ref_quarter_rows_last;
  logic [12:0] ref_half_cols_last;
  logic [12:0] ref_half_rows_last;
  logic [1:0]  head_reference;

  assign head_reference = head_buffer == 2'd0 ? 2'd2 : head_buffer - 2'd1;

  // BLOCK ROW PLANNER
  typedef enum logic [3:0] {
    PLAN_IDLE, PLAN_FRAME, PLAN_ROW, PLAN_TABLE, PLAN_TABLE_WAIT, PLAN_CENTRE, PLAN_ROUND, PLAN_CHECK, PLAN_STRIPS,
    PLAN_FRAME_END
  } plan_t;

  plan_t       plan;
  logic [7:0]  plan_row;
  logic [7:0]  plan_block;
  logic        plan_buffer;
  logic        row_search;
  logic        row_no_pred;
  logic        row_clamped;
  logic signed [11:0] centre_qx;
  logic signed [11:0] centre_qy;
  logic        centre_x_odd;
  logic        centre_y_odd;
  logic        job_valid;
  logic        job_ready;
  logic        job_table;
  logic        table_done;
  logic [1:0]  strip_done;
  logic [2:0][48:0] entries;

  // Strip descriptors, one for each strip buffer
  logic        strip_full [2];
  logic        strip_search [2];
  logic        strip_no_pred [2];
  logic        strip_clamped [2];
  logic        strip_last [2];
  logic [7:0]  strip_row [2];
  logic [7:0]  strip_first [2];
  logic [2:0]  strip_blocks [2];
  logic signed [11:0] strip_qx [2];
  logic signed [11:0] strip_qy [2];
  logic        strip_x_odd [2];
  logic        strip_y_odd [2];
  logic        strip_release;
  logic        compute_buffer;

  logic        row_complete;
  logic        row_written;
  logic        table_owed;
  logic [7:0]  blocks_left;
  logic [2:0]  plan_blocks;
  logic        plan_store;

  assign tab_lookup_row = plan_row;
  assign tab_lookup_current = cur_buffer;
  assign tab_lookup_reference = ref_buffer;
  assign row_complete = pyr_rows[cur_buffer] > plan_row && tab_rows[cur_buffer] > plan_row;
  assign row_written = pyr_rows[cur_buffer] > plan_row;

  // A frame that is no longer written may still have table writes without a
  // response. They belong to an earlier frame once the next one has started,
  // and to the aborted one once the abort count has run out.
  assign table_owed = tab_prior_pending || (writing == 3'b000 && tab_pending);
  assign blocks_left = block_cols - plan_block;
  assign plan_blocks = blocks_left > 8'd4 ? 3'd4 : blocks_left[2:0];
  assign plan_store = plan == PLAN_STRIPS && !strip_full[plan_buffer] && (!row_search || job_ready);
  assign job_valid = (plan == PLAN_TABLE) || (plan_store && row_search);
  assign job_table = plan == PLAN_TABLE;

  // Centre from the three table entries
  logic               entries_written;
  logic               entries_ok;
  logic signed [17:0] sum_x;
  logic signed [17:0] sum_y;
  logic signed [15:0] saturated_x;
  logic signed [15:0] saturated_y;
  logic signed [15:0] centre_x;
  logic signed [15:0] centre_y;
  logic signed [16:0] rounded_x;
  logic signed [16:0] rounded_y;

  always_comb begin
    entries_ok = entries_written
              && entries[0][48] && entries[1][48] && entries[2][48]
              && entries[0][47:32] == sequence_number
              && entries[1][47:32] == sequence_number - 16'd1
              && entries[2][47:32] == sequence_number - 16'd1;
    sum_x = 18'(signed'(entries[2][15:0])) + 18'(signed'(entries[0][15:0])) - 18'(signed'(entries[1][15:0]));
    sum_y = 18'(signed'(entries[2][31:16])) + 18'(signed'(entries[0][31:16])) - 18'(signed'(entries[1][31:16]));
    if (!entries_ok) begin
      saturated_x = 16'sd0;
    end else if (sum_x > 18'sd32767) begin
      saturated_x = 16'sh7fff;
    end else if (sum_x < -18'sd32768) begin
      saturated_x = -16'sd32768;
    end else begin
      saturated_x = 16'(sum_x);
    end
    if (!entries_ok) begin
      saturated_y = 16'sd0;
    end else if (sum_y > 18'sd32767) begin
      saturated_y = 16'sh7fff;
    end else if (sum_y < -18'sd32768) begin
      saturated_y = -16'sd32768;
    end else begin
      saturated_y = 16'(sum_y);
    end
    rounded_x = (17'(centre_x) + 17'sd8) >>> 4;
    rounded_y = (17'(centre_y) + 17'sd8) >>> 4;
  end

  // Reference rows that the search may read, and clamping of the block row
  logic signed [14:0] reach_last;
  logic [12:0]        reach_row;
  logic signed [14:0] quarter_top;
  logic               quarter_rows_clamped;
  logic               cur_rows_clamped;

  always_comb begin
    reach_last = 15'({plan_row, 4'b0000}) + 15'(centre_qy) + 15'(centre_qy) + 15'sd33;
    if (reach_last < 0) begin
      reach_row = 13'd0;
    end else if (reach_last > 15'(ref_half_rows_last)) begin
      reach_row = ref_half_rows_last;
    end else begin
      reach_row = 13'(reach_last);
    end
    quarter_top = 15'({plan_row, 3'b000}) + 15'(centre_qy) - 15'sd8;
    quarter_rows_clamped = quarter_top < 0 || quarter_top + 15'sd23 > 15'(ref_quarter_rows_last);
    cur_rows_clamped = 13'({plan_row, 3'b111}) > cur_quarter_rows_last || 13'({plan_row, 4'b1111}) > cur_half_rows_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan <= PLAN_IDLE;
      plan_buffer <= 1'b0;
    end else begin
      case (plan)
        PLAN_IDLE: begin
          if (order_count != 2'd0) begin
            plan <= PLAN_FRAME;
          end
        end
        PLAN_FRAME: begin
          plan <= PLAN_ROW;
        end
        PLAN_ROW: begin
          // A block row that its frame never completed, and every block row
          // of a frame without a reference, is recorded as INVALID and NO_PRED.
          // No table entry is read before its write response.
          if (row_complete || (!writing[cur_buffer] && !table_owed)) begin
            plan <= (has_reference && row_written) ? PLAN_TABLE : PLAN_STRIPS;
          end
        end
        PLAN_TABLE: begin
          if (job_ready) begin
            plan <= PLAN_TABLE_WAIT;
          end
        end
        PLAN_TABLE_WAIT: begin
          if (table_done) begin
            plan <= PLAN_CENTRE;
          end
        end
        PLAN_CENTRE: begin
          plan <= PLAN_ROUND;
        end
        PLAN_ROUND: begin
          plan <= PLAN_CHECK;
        end
        PLAN_CHECK: begin
          plan <= PLAN_STRIPS;
        end
        PLAN_STRIPS: begin
          if (plan_store) begin
            plan_buffer <= !plan_buffer;
            if (plan_blocks == blocks_left[2:0] && blocks_left <= 8'd4) begin
              plan <= (plan_row == block_rows - 8'd1) ? PLAN_FRAME_END : PLAN_ROW;
            end
          end
        end
        PLAN_FRAME_END: begin
          if (frame_done) begin
            plan <= PLAN_IDLE;
          end
        end
        default: begin
          plan <= PLAN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (plan)
      PLAN_FRAME: begin
        cur_buffer <= head_buffer;
        ref_buffer <= head_reference;
        has_reference <= with_reference[head_buffer];
        sequence_number <= frame_sequence[head_buffer];
        block_cols <= frame_width[head_buffer][12:5];
        block_rows <= 8'((frame_height[head_buffer] + 13'd31) >> 5);
        cur_base <= frame_base[head_buffer];
        ref_base <= frame_base[head_reference];
        cur_quarter_rows_last <= (frame_height[head_buffer] >> 2) - 13'd1;
        cur_half_rows_last <= (frame_height[head_buffer] >> 1) - 13'd1;
        ref_quarter_cols_last <= (frame_width[head_reference] >> 2) - 13'd1;
        ref_quarter_rows_last <= (frame_height[head_reference] >> 2) - 13'd1;
        ref_half_cols_last <= (frame_width[head_reference] >> 1) - 13'd1;
        ref_half_rows_last <= (frame_height[head_reference] >> 1) - 13'd1;
        plan_row <= 8'd0;
      end
      PLAN_ROW: begin
        plan_block <= 8'd0;
        row_search <= 1'b0;
        row_no_pred <= 1'b1;
        row_clamped <= 1'b0;
        centre_qx <= 12'sd0;
        centre_qy <= 12'sd0;
        centre_x_odd <= 1'b0;
        centre_y_odd <= 1'b0;
      end
      // Entries in memory outlive a core reset, and their valid bits and
      // sequence numbers can match again, so an entry counts only if the block
      // wrote it since the reset.
      PLAN_TABLE: begin
        entries_written <= tab_current_written && tab_reference_written;
      end
      PLAN_CENTRE: begin
        row_no_pred <= !entries_ok;
        centre_x <= saturated_x;
        centre_y <= saturated_y;
      end
      PLAN_ROUND: begin
        centre_qx <= 12'(rounded_x >>> 1);
        centre_qy <= 12'(rounded_y >>> 1);
        centre_x_odd <= rounded_x[0];
        centre_y_odd <= rounded_y[0];
      end
      PLAN_CHECK: begin
        row_search <= (reach_row >> 4) < 13'(pyr_rows[ref_buffer]);
        row_clamped <= quarter_rows_clamped || cur_rows_clamped;
      end
      PLAN_STRIPS: begin
        if (plan_store) begin
          plan_block <= plan_block + 8'd4;
          if (blocks_left <= 8'd4) begin
            plan_row <= plan_row + 8'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_full[0] <= 1'b0;
      strip_full[1] <= 1'b0;
    end else begin
      if (strip_release) begin
        strip_full[compute_buffer] <= 1'b0;
      end
      if (plan_store) begin
        strip_full[plan_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_store) begin
      strip_search[plan_buffer] <= row_search;
      strip_no_pred[plan_buffer] <= row_no_pred;
      strip_clamped[plan_buffer] <= row_clamped;
      strip_last[plan_buffer] <= plan_row == block_rows - 8'd1 && blocks_left <= 8'd4;
      strip_row[plan_buffer] <= plan_row;
      strip_first[plan_buffer] <= plan_block;
      strip_blocks[plan_buffer] <= plan_blocks;
      strip_qx[plan_buffer] <= centre_qx;
      strip_qy[plan_buffer] <= centre_qy;
      strip_x_odd[plan_buffer] <= centre_x_odd;
      strip_y_odd[plan_buffer] <= centre_y_odd;
    end
  end

  // FETCH
  logic         wr_valid;
  logic [2:0]   wr_target;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;

  matcher_fetch u_matcher_fetch (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_table              (job_table),
    .job_buffer             (plan_buffer),
    .job_block_row          (plan_row),
    .job_first_block        (plan_block),
    .job_blocks             (plan_blocks),
    .job_qx                 (centre_qx),
    .job_qy                 (centre_qy),
    .cur_base               (cur_base),
    .ref_base               (ref_base),
    .cur_quarter_rows_last  (cur_quarter_rows_last),
    .cur_half_rows_last     (cur_half_rows_last),
    .ref_quarter_cols_last  (ref_quarter_cols_last),
    .ref_quarter_rows_last  (ref_quarter_rows_last),
    .ref_half_cols_last     (ref_half_cols_last),
    .ref_half_rows_last     (ref_half_rows_last),
    .strip_done             (strip_done),
    .table_done             (table_done),
    .entries                (entries),
    .rq_valid               (rq_valid),
    .rq_ready               (rq_ready),
    .rq_addr                (rq_addr),
    .rq_len                 (rq_len),
    .rq_tag                 (rq_tag),
    .rd_valid               (rd_valid),
    .rd_data                (rd_data),
    .rd_tag                 (rd_tag),
    .rd_last                (rd_last),
    .wr_valid               (wr_valid),
    .wr_target              (wr_target),
    .wr_addr                (wr_addr),
    .wr_data                (wr_data)
  );

  // REFERENCE WINDOW MEMORIES
  // RW0 and RW1 hold the even and odd window rows of strip buffer 0, RW2 and
  // RW3 those of strip buffer 1. Writes go to the buffer that is not searched.
  logic             feed_read;
  logic [1:0]       feed_sram;
  logic [7:0]       feed_addr;
  logic [3:0][127:0] window_rdata;
  logic [3:0]       window_ce;
  logic [3:0]       window_we;
  logic [7:0]       window_addr [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_we[i] = wr_valid && wr_target == 3'(i);
      window_ce[i] = window_we[i] || (feed_read && feed_sram == 2'(i));
      window_addr[i] = window_we[i] ? wr_addr : feed_addr;
    end
  end

  sram_256x128 u_rw0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_ce[0]),
    .we      (window_we[0]),
    .addr    (window_addr[0]),
    .wdata   (wr_data),
    .rdata   (window_rdata[0])
  );

  sram_256x128 u_rw1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_ce[1]),
    .we      (window_we[1]),
    .addr    (window_addr[1]),
    .wdata   (wr_data),
    .rdata   (window_rdata[1])
  );

  sram_256x128 u_rw2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_ce[2]),
    .we      (window_we[2]),
    .addr    (window_addr[2]),
    .wdata   (wr_data),
    .rdata   (window_rdata[2])
  );

  sram_256x128 u_rw3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_ce[3]),
    .we      (window_we[3]),
    .addr    (window_addr[3]),
    .wdata   (wr_data),
    .rdata   (window_rdata[3])
  );

  // CURRENT BLOCK MEMORIES
  // CB0 holds the low and CB1 the high 8 bytes of each 16-byte beat, so a beat
  // is written in one cycle. Strip buffer 0 is at words 0 to 79 and strip
  // buffer 1 at 128 to 207. Beat writes win, and a block load waits for them.
  logic        load_read;
  logic [7:0]  load_addr;
  logic        blocks_we;
  logic        blocks_ce;
  logic [7:0]  blocks_addr;
  logic [63:0] blocks_rdata [2];

  assign blocks_we = wr_valid && wr_target == 3'd4;
  assign blocks_ce = blocks_we || load_read;
  assign blocks_addr = blocks_we ? wr_addr : load_addr;

  sram_256x64 u_cb0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (blocks_ce),
    .we      (blocks_we),
    .addr    (blocks_addr),
    .wdata   (wr_data[63:0]),
    .rdata   (blocks_rdata[0])
  );

  sram_256x64 u_cb1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (blocks_ce),
    .we      (blocks_we),
    .addr    (blocks_addr),
    .wdata   (wr_data[127:64]),
    .rdata   (blocks_rdata[1])
  );

  // BLOCK SEARCH SEQUENCE
  typedef enum logic [3:0] {
    RUN_IDLE, RUN_BLOCK, RUN_QUARTER, RUN_QUARTER_BAND, RUN_QUARTER_BEST, RUN_HALF, RUN_HALF_BAND, RUN_HALF_BEST, RUN_RECORD
  } run_t;

  run_t               run;
  logic [2:0]         block;
  logic               sweep;
  logic [7:0]         block_col;
  logic signed [13:0] quarter_col;
  logic signed [13:0] half_col;
  logic signed [14:0] half_row;
  logic [4:0]         best_dy;
  logic [4:0]         best_dx;
  logic [13:0]        best_quarter_sad;
  logic [2:0]         best_ry;
  logic [2:0]         best_rx;
  logic [15:0]        best_half_sad;
  logic               block_clamped;
  logic               quarter_seen;
  logic               half_seen;
  logic               band_start;
  logic               band_done;
  logic               load_start;
  logic [7:0]         load_base;
  logic [2:0]         load_stride;
  logic               feed_start;
  logic               q_done;
  logic [4:0]         q_dy;
  logic [4:0]         q_dx;
  logic [13:0]        q_sad;
  logic               h_done;
  logic [2:0]         h_ry;
  logic [2:0]         h_rx;
  logic [15:0]        h_sad;
  logic               record_free;

  // Window columns are registered a state ahead of their use.
  logic signed [13:0] next_quarter_col;
  logic signed [13:0] next_half_col;
  logic signed [14:0] next_half_row;

  assign block_col = strip_first[compute_buffer] + 8'(block);
  assign next_quarter_col = 14'({block_col, 3'b000}) + 14'(strip_qx[compute_buffer]) - 14'sd8;
  assign next_half_col = 14'({block_col, 4'b0000}) + 14'(strip_qx[compute_buffer]) + 14'(strip_qx[compute_buffer]) + 14'({q_dx, 1'b0}) - 14'sd18;
  assign next_half_row = 15'({strip_row[compute_buffer], 4'b0000}) + 15'(strip_qy[compute_buffer]) + 15'(strip_qy[compute_buffer]) + 15'({q_dy, 1'b0}) - 15'sd18;
  assign record_free = !rec_valid || rec_ready;
  assign strip_release = run == RUN_RECORD && record_free && block == strip_blocks[compute_buffer] - 3'd1;
  assign frame_done = strip_release && strip_last[compute_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= RUN_IDLE;
      compute_buffer <= 1'b0;
      quarter_seen <= 1'b0;
      half_seen <= 1'b0;
    end else begin
      if (q_done) begin
        quarter_seen <= 1'b1;
      end
      if (h_done) begin
        half_seen <= 1'b1;
      end
      case (run)
        RUN_IDLE: begin
          if (strip_full[compute_buffer] && (!strip_search[compute_buffer] || strip_done[compute_buffer])) begin
            run <= RUN_BLOCK;
          end
        end
        RUN_BLOCK: begin
          run <= strip_search[compute_buffer] ? RUN_QUARTER : RUN_RECORD;
        end
        RUN_QUARTER: begin
          quarter_seen <= 1'b0;
          run <= RUN_QUARTER_BAND;
        end
        RUN_QUARTER_BAND: begin
          if (band_done) begin
            run <= RUN_QUARTER_BEST;
          end
        end
        RUN_QUARTER_BEST: begin
          if (quarter_seen) begin
            run <= RUN_HALF;
          end
        end
        RUN_HALF: begin
          half_seen <= 1'b0;
          run <= RUN_HALF_BAND;
        end
        RUN_HALF_BAND: begin
          if (band_done) begin
            run <= (sweep == 1'(HALF_SWEEPS - 1)) ? RUN_HALF_BEST : RUN_HALF;
          end
        end
        RUN_HALF_BEST: begin
          if (half_seen) begin
            run <= RUN_RECORD;
          end
        end
        RUN_RECORD: begin
          if (record_free) begin
            if (strip_release) begin
              compute_buffer <= !compute_buffer;
              run <= RUN_IDLE;
            end else begin
              run <= RUN_BLOCK;
            end
          end
        end
        default: begin
          run <= RUN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (run)
      RUN_IDLE: begin
        block <= 3'd0;
      end
      RUN_BLOCK: begin
        sweep <= 1'b0;
        block_clamped <= strip_clamped[compute_buffer];
        quarter_col <= next_quarter_col;
      end
      RUN_QUARTER: begin
        if (quarter_col < 0 || quarter_col + 14'sd23 > 14'(ref_quarter_cols_last)) begin
          block_clamped <= 1'b1;
        end
      end
      RUN_QUARTER_BEST: begin
        best_dy <= q_dy;
        best_dx <= q_dx;
        best_quarter_sad <= q_sad;
        half_col <= next_half_col;
        half_row <= next_half_row;
      end
      RUN_HALF: begin
        if (half_col < 0 || half_col + 14'sd19 > 14'(ref_half_cols_last)) begin
          block_clamped <= 1'b1;
        end
        if (half_row < 0 || half_row + 15'sd19 > 15'(ref_half_rows_last)) begin
          block_clamped <= 1'b1;
        end
      end
      RUN_HALF_BAND: begin
        if (band_done) begin
          sweep <= 1'b1;
        end
      end
      RUN_HALF_BEST: begin
        best_ry <= h_ry;
        best_rx <= h_rx;
        best_half_sad <= h_sad;
      end
      RUN_RECORD: begin
        if (record_free) begin
          block <= block + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // WINDOW ROW FEED
  logic [8*FEED_BYTES-1:0] feed_row;
  logic                    feed_ready;
  logic                    feed_take;
  logic signed [13:0]      feed_col;
  logic [5:0]              feed_first_row;

  assign feed_start = run == RUN_QUARTER || run == RUN_HALF;
  assign feed_col = run == RUN_QUARTER ? quarter_col : half_col + 14'({sweep, 3'b000});
  assign feed_first_row = run == RUN_QUARTER ? 6'd0 : {best_dy, 1'b0};

  matcher_feed #(
    .FEED_BYTES (FEED_BYTES)
  ) u_matcher_feed (
    .clk         (clk),
    .rst         (rst),
    .start       (feed_start),
    .half        (run == RUN_HALF),
    .first_col   (feed_col),
    .first_row   (feed_first_row),
    .rows        (run == RUN_QUARTER ? 6'd24 : 6'd20),
    .plane_last  (run == RUN_QUARTER ? ref_quarter_cols_last : ref_half_cols_last),
    .buffer      (compute_buffer),
    .take        (feed_take),
    .row_ready   (feed_ready),
    .head_row    (feed_row),
    .read_en     (feed_read),
    .read_sram   (feed_sram),
    .read_addr   (feed_addr),
    .sram_rdata  (window_rdata)
  );

  // CURRENT BLOCK LOADS
  // Eight rows go into every column. A half level sweep loads rows 0 to 7,
  // and rows 8 to 15 after the last candidate of the upper quadrants.
  logic       load_active;
  logic [2:0] load_count;
  logic       load_shift;
  logic       load_second;
  logic       load_select [COLUMNS];
  logic       load_ready;
  logic [2:0] load_step;

  assign load_read = load_active && !blocks_we;
  assign load_ready = !load_active && !load_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_shift <= 1'b0;
    end else begin
      load_shift <= load_read;
      if (load_start || load_second) begin
        load_active <= 1'b1;
      end else if (load_read && load_count == 3'd7) begin
        load_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_addr <= load_base;
      load_step <= load_stride;
      load_count <= 3'd0;
    end else if (load_second) begin
      load_count <= 3'd0;
    end else if (load_read) begin
      load_addr <= load_addr + 8'(load_step);
      load_count <= load_count + 3'd1;
    end
  end

  always_comb begin
    load_start = feed_start;
    if (run == RUN_QUARTER) begin
      load_base = {compute_buffer, 6'd0, block[1]};
      load_stride = 3'd2;
    end else begin
      load_base = {compute_buffer, 7'd16 + 7'(block)};
      load_stride = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (run == RUN_QUARTER) begin
          load_select[c] <= block[0];
        end else if (COLUMNS == 1) begin
          load_select[c] <= sweep;
        end else begin
          load_select[c] <= c == 1;
        end
      end
    end
  end

  // BAND PROGRAM
  // Eight shifts fill the band, then each band row gives POSITIONS candidates
  // and a jump to the next row, and two rotations flush the SAD pipeline.
  // Half level band rows 5 to 7 take one shift each. A single column also ends
  // each half level band row after its five candidates, because it would
  // otherwise spend most of a block on positions that hold none. With more
  // columns the window reads bound the block, so half level rows keep
  // POSITIONS steps and the bands need no second realignment.
  typedef enum logic [1:0] {BAND_IDLE, BAND_FILL, BAND_RUN, BAND_FLUSH} band_t;

  band_t            band;
  logic             band_half;
  logic [2:0]       band_count;
  logic [4:0]       band_row;
  logic [4:0]       band_pos;
  logic             band_last_sweep;
  logic             band_first_sweep;
  logic [4:0]       band_rows_last;
  logic             step;
  logic [1:0]       step_op;
  logic             step_valid;
  logic [TAG_W-1:0] step_tag;
  logic             step_done;
  logic             stepped;

  logic             next_step;
  logic [1:0]       next_op;
  logic             next_valid;
  logic [TAG_W-1:0] next_tag;
  logic             candidate_valid;
  logic             pass_row;        // half level band rows 5 to 7
  logic             row_last_step;
  logic             candidate_last_row;

  assign band_start = feed_start;
  assign feed_take = step && step_op != BAND_ROTATE;
  assign pass_row = band_half && band_row > 5'd4 && band_row < 5'd8;
  assign row_last_step = band_half ? pass_row || band_pos == 5'(HALF_POSITIONS - 1) : band_pos == 5'(POSITIONS - 1);
  assign candidate_last_row = band_row == band_rows_last;
  assign candidate_valid = !pass_row && (!band_half || band_pos < 5'd5);
  assign load_second = band == BAND_RUN && band_half && next_step && band_row == 5'd4 && row_last_step;

  always_comb begin
    next_step = 1'b0;
    next_op = BAND_ROTATE;
    next_valid = 1'b0;
    // tag fields as best_select reads them
    next_tag = '0;
    next_tag[4:0] = band_pos;
    next_tag[9:5] = band_row;
    next_tag[10] = band_half;
    if (band_half) begin
      next_tag[11] = band_first_sweep && band_row < 5'd5;
      next_tag[12] = band_last_sweep && band_row > 5'd7;
      next_tag[13] = band_last_sweep && candidate_last_row && band_pos == 5'd4;
    end else begin
      next_tag[11] = band_row == 5'd0 && band_pos == 5'd0;
      next_tag[13] = candidate_last_row && row_last_step;
    end
    case (band)
      BAND_FILL: begin
        next_op = BAND_SHIFT;
        next_step = feed_ready;
      end
      BAND_RUN: begin
        if (!row_last_step || candidate_last_row) begin
          next_op = BAND_ROTATE;
        end else if (pass_row) begin
          next_op = BAND_SHIFT;
        end else if (band_half) begin
          next_op = BAND_HALF_JUMP;
        end else begin
          next_op = BAND_JUMP;
        end
        next_valid = candidate_valid;
        next_step = (next_op == BAND_ROTATE || feed_ready) && (!candidate_valid || load_ready);
      end
      BAND_FLUSH: begin
        next_step = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      band <= BAND_IDLE;
      step <= 1'b0;
      step_valid <= 1'b0;
      step_done <= 1'b0;
      stepped <= 1'b0;
    end else begin
      step <= next_step;
      step_valid <= next_step && next_valid;
      stepped <= step;
      step_done <= 1'b0;
      case (band)
        BAND_IDLE: begin
          if (band_start) begin
            band <= BAND_FILL;
          end
        end
        BAND_FILL: begin
          if (next_step && band_count == 3'd7) begin
            band <= BAND_RUN;
          end
        end
        BAND_RUN: begin
          if (next_step && candidate_last_row && row_last_step) begin
            band <= BAND_FLUSH;
          end
        end
        BAND_FLUSH: begin
          if (band_count == 3'd1) begin
            band <= BAND_IDLE;
            step_done <= 1'b1;
          end
        end
        default: begin
          band <= BAND_IDLE;
        end
      endcase
    end
  end

  assign band_done = step_done;

  always_ff @(posedge clk) begin
    step_op <= next_op;
    step_tag <= next_tag;
    if (band_start) begin
      band_half <= run == RUN_HALF;
      band_rows_last <= run == RUN_HALF ? 5'd12 : 5'd16;
      band_first_sweep <= !sweep;
      band_last_sweep <= sweep == 1'(HALF_SWEEPS - 1);
      band_count <= 3'd0;
      band_row <= 5'd0;
      band_pos <= 5'd0;
    end else if (next_step) begin
      case (band)
        BAND_FILL: begin
          band_count <= band_count + 3'd1;
        end
        BAND_RUN: begin
          band_count <= 3'd0;
          if (row_last_step) begin
            band_pos <= 5'd0;
            band_row <= band_row + 5'd1;
          end else begin
            band_pos <= band_pos + 5'd1;
          end
        end
        BAND_FLUSH: begin
          band_count <= band_count + 3'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // SAD COLUMNS
  logic [COLUMNS-1:0]            col_valid;
  logic [COLUMNS-1:0][TAG_W-1:0] col_tag;
  logic [COLUMNS-1:0][13:0]      col_sad;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int QUARTER_OFFSET_BYTES = c * POSITIONS;
    localparam int HALF_OFFSET_BYTES = c == 1 ? 8 : 0;

    logic                    column_clk;
    logic                    cur_clk;
    logic [8*BAND_BYTES-1:0] band_row_in;
    logic [63:0]             cur_row_in;

    clock_gate u_clock_gate (
      .clk     (clk),
      .en      (step || rst),
      .test_en (scan_en),
      .gclk    (column_clk)
    );

    clock_gate u_cur_gate (
      .clk     (clk),
      .en      (load_shift || rst),
      .test_en (scan_en),
      .gclk    (cur_clk)
    );

    assign band_row_in = band_half ? feed_row[8*HALF_OFFSET_BYTES +: 8*BAND_BYTES] : feed_row[8*QUARTER_OFFSET_BYTES +: 8*BAND_BYTES];
    assign cur_row_in = blocks_rdata[load_select[c]];

    sad_column #(
      .BAND_BYTES     (BAND_BYTES),
      .POSITIONS      (POSITIONS),
      .HALF_POSITIONS (HALF_POSITIONS),
      .TAG_W          (TAG_W)
    ) u_sad_column (
      .clk       (column_clk),
      .cur_clk   (cur_clk),
      .rst       (rst),
      .op        (step_op),
      .feed_row  (band_row_in),
      .cur_row   (cur_row_in),
      .in_valid  (step_valid),
      .in_tag    (step_tag),
      .out_valid (col_valid[c]),
      .out_tag   (col_tag[c]),
      .out_sad   (col_sad[c])
    );
  end

  best_select #(
    .COLUMNS   (COLUMNS),
    .POSITIONS (POSITIONS),
    .TAG_W     (TAG_W)
  ) u_best_select (
    .clk       (clk),
    .rst       (rst),
    .advance   (stepped),
    .col_valid (col_valid),
    .col_tag   (col_tag),
    .col_sad   (col_sad),
    .q_done    (q_done),
    .q_dy      (q_dy),
    .q_dx      (q_dx),
    .q_sad     (q_sad),
    .h_done    (h_done),
    .h_ry      (h_ry),
    .h_rx      (h_rx),
    .h_sad     (h_sad)
  );

  // BLOCK RECORDS
  logic signed [5:0] vector_x;
  logic signed [5:0] vector_y;
  logic              searched;

  assign searched = strip_search[compute_buffer];
  assign vector_x = 6'({best_dx, 1'b0}) + 6'(best_rx) - 6'd18 - 6'(strip_x_odd[compute_buffer]);
  assign vector_y = 6'({best_dy, 1'b0}) + 6'(best_ry) - 6'd18 - 6'(strip_y_odd[compute_buffer]);

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (run == RUN_RECORD && record_free) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // The record register's own gate opens on the state alone, which keeps
  // record_free, a ready from the results arbiter, off the gate's enable.
  logic record_clk;

  clock_gate u_record_gate (
    .clk     (clk),
    .en      (run == RUN_RECORD),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_free) begin
      rec_data[63:62] <= REC_BLOCK;
      rec_data[61] <= !searched;
      rec_data[60] <= strip_no_pred[compute_buffer];
      rec_data[59] <= searched && block_clamped;
      rec_data[58] <= strip_release && strip_last[compute_buffer];
      rec_data[57:50] <= block_col;
      rec_data[49:42] <= strip_row[compute_buffer];
      rec_data[41:40] <= sequence_number[1:0];
      rec_data[39:34] <= searched ? vector_x : 6'd0;
      rec_data[33:28] <= searched ? vector_y : 6'd0;
      rec_data[27:16] <= !searched ? 12'd0 : best_quarter_sad > 14'd4095 ? 12'd4095 : best_quarter_sad[11:0];
      rec_data[15:0] <= searched ? best_half_sad : 16'd0;
    end
  end

  logic unused_ctrl;

  assign unused_ctrl = ^{frame.timestamp, frame.row_time, cfg};

endmodule
