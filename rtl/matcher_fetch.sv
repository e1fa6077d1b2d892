// Read requests of the matcher and routing of the returned beats into its memories.
module matcher_fetch
  import bayonne_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // JOBS
  input  logic                     job_valid,
  output logic                     job_ready,
  input  logic                     job_table,       // the three table entries of a block row
  input  logic                     job_buffer,      // strip buffer of a strip job
  input  logic [7:0]               job_block_row,
  input  logic [7:0]               job_first_block,
  input  logic [2:0]               job_blocks,      // 1 to 4
  input  logic signed [11:0]       job_qx,          // quarter level centre
  input  logic signed [11:0]       job_qy,

  // FRAME GEOMETRY
  input  logic [27:0]              cur_base,
  input  logic [27:0]              ref_base,
  input  logic [12:0]              cur_quarter_rows_last,
  input  logic [12:0]              cur_half_rows_last,
  input  logic [12:0]              ref_quarter_cols_last,
  input  logic [12:0]              ref_quarter_rows_last,
  input  logic [12:0]              ref_half_cols_last,
  input  logic [12:0]              ref_half_rows_last,

  // STATUS
  output logic [1:0]               strip_done,      // every burst of the buffer's job returned
  output logic                     table_done,
  output logic [2:0][48:0]         entries,         // current row, reference row, reference frame

  // READ CHANNEL
  output logic                     rq_valid,
  input  logic                     rq_ready,
  output logic [ADDR_W-1:0]        rq_addr,
  output logic [3:0]               rq_len,          // beats minus one
  output logic [7:0]               rq_tag,
  input  logic                     rd_valid,
  input  logic [DATA_W-1:0]        rd_data,
  input  logic [7:0]               rd_tag,
  input  logic                     rd_last,

  // MEMORY WRITES
  output logic                     wr_valid,
  output logic [2:0]               wr_target,       // 0 to 3 window SRAMs, 4 block SRAMs
  output logic [7:0]               wr_addr,
  output logic [DATA_W-1:0]        wr_data
);

  localparam logic [2:0] KIND_QUARTER_WINDOW = 3'd0;
  localparam logic [2:0] KIND_HALF_WINDOW = 3'd1;
  localparam logic [2:0] KIND_QUARTER_BLOCK = 3'd2;
  localparam logic [2:0] KIND_HALF_BLOCK = 3'd3;
  localparam logic [2:0] KIND_TABLE = 3'd4;
  localparam logic [2:0] TARGET_BLOCKS = 3'd4;
  localparam logic [2:0] TARGET_TABLE = 3'd5;
  localparam logic [1:0] WRAP_4 = 2'd0;
  localparam logic [1:0] WRAP_8 = 2'd1;
  localparam logic [1:0] WRAP_NONE = 2'd2;
  localparam logic [27:0] QUARTER_PAGE = QUARTER_OFFSET[39:12];
  localparam logic [27:0] TABLE_PAGE = TABLE_OFFSET[39:12];
  localparam int SLOTS = READS_OUTSTANDING;

  // JOB STATE
  typedef enum logic [2:0] {IDLE, SETUP_RANGE, SETUP_BEATS, ROWS, DRAIN} state_t;

  state_t             state;
  logic [2:0]         kind;
  logic               table_job;
  logic               buffer;
  logic [7:0]         block_row;
  logic [7:0]         first_block;
  logic [2:0]         blocks;
  logic signed [11:0] qx;
  logic signed [11:0] qy;

  assign job_ready = state == IDLE;

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      table_job <= job_table;
      buffer <= job_buffer;
      block_row <= job_block_row;
      first_block <= job_first_block;
      blocks <= job_blocks;
      qx <= job_qx;
      qy <= job_qy;
    end
  end

  // ROW AND COLUMN RANGE OF A KIND
  logic signed [14:0] range_row;
  logic signed [14:0] range_col_first;
  logic signed [14:0] range_col_end;
  logic [12:0]        range_rows_last;
  logic [12:0]        range_cols_last;
  logic [5:0]         range_count;
  logic signed [14:0] row_first;
  logic signed [14:0] col_first;
  logic signed [14:0] col_end;
  logic [12:0]        rows_last;
  logic [12:0]        cols_last;
  logic [5:0]         row_count;

  always_comb begin
    range_rows_last = 13'h1fff;
    range_cols_last = 13'h1fff;
    range_row = 15'sd0;
    range_col_first = 15'sd0;
    range_col_end = 15'sd0;
    range_count = 6'd3;
    case (kind)
      KIND_QUARTER_WINDOW: begin
        range_row = 15'({block_row, 3'b000}) + 15'(qy) - 15'sd8;
        range_col_first = 15'({first_block, 3'b000}) + 15'(qx) - 15'sd8;
        range_col_end = range_col_first + 15'({blocks, 3'b000}) + 15'sd15;
        range_rows_last = ref_quarter_rows_last;
        range_cols_last = ref_quarter_cols_last;
        range_count = 6'd24;
      end
      KIND_HALF_WINDOW: begin
        range_row = 15'({block_row, 4'b0000}) + 15'(qy) + 15'(qy) - 15'sd18;
        range_col_first = 15'({first_block, 4'b0000}) + 15'(qx) + 15'(qx) - 15'sd18;
        range_col_end = range_col_first + 15'({blocks, 4'b0000}) + 15'sd35;
        range_rows_last = ref_half_rows_last;
        range_cols_last = ref_half_cols_last;
        range_count = 6'd52;
      end
      KIND_QUARTER_BLOCK: begin
        range_row = 15'({block_row, 3'b000});
        range_col_first = 15'({first_block, 3'b000});
        range_col_end = range_col_first + 15'({blocks, 3'b000}) - 15'sd1;
        range_rows_last = cur_quarter_rows_last;
        range_count = 6'd8;
      end
      KIND_HALF_BLOCK: begin
        range_row = 15'({block_row, 4'b0000});
        range_col_first = 15'({first_block, 4'b0000});
        range_col_end = range_col_first + 15'({blocks, 4'b0000}) - 15'sd1;
        range_rows_last = cur_half_rows_last;
        range_count = 6'd16;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_RANGE) begin
      row_first <= range_row;
      col_first <= range_col_first;
      col_end <= range_col_end;
      rows_last <= range_rows_last;
      cols_last <= range_cols_last;
      row_count <= range_count;
    end
  end

  // BEATS OF A KIND
  // Columns outside the plane are not fetched. The feed repeats the edge
  // columns, so a burst stays inside its row and never crosses 4 KB.
  logic [7:0] beat_lo;
  logic [3:0] beat_len;
  logic [7:0] clamped_first;
  logic [7:0] clamped_end;

  always_comb begin
    if (col_first < 0) begin
      clamped_first = 8'd0;
    end else if (col_first > 15'(cols_last)) begin
      clamped_first = cols_last[11:4];
    end else begin
      clamped_first = 8'(col_first >>> 4);
    end
    if (col_end < 0) begin
      clamped_end = 8'd0;
    end else if (col_end > 15'(cols_last)) begin
      clamped_end = cols_last[11:4];
    end else begin
      clamped_end = 8'(col_end >>> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_BEATS) begin
      beat_lo <= clamped_first;
      beat_len <= 4'(clamped_end - clamped_first);
    end
  end

  // ROW REQUESTS
  // The kind's setup waits until its last request has left the pre stage,
  // because the request is formed from the kind's registers.
  logic               pre_valid;
  logic               pre_take;
  logic [12:0]        pre_y;
  logic [5:0]         pre_index;
  logic [2:0]         pre_kind;
  logic               pre_last;
  logic [5:0]         row;
  logic signed [14:0] row_y;
  logic               row_last;

  assign row_y = row_first + 15'(row);
  assign row_last = row == row_count - 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pre_valid <= 1'b0;
    end else begin
      if (pre_take) begin
        pre_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= SETUP_RANGE;
          end
        end
        SETUP_RANGE: begin
          state <= SETUP_BEATS;
        end
        SETUP_BEATS: begin
          state <= ROWS;
        end
        ROWS: begin
          if (!pre_valid || pre_take) begin
            pre_valid <= 1'b1;
            if (row_last) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (pre_take) begin
            state <= (table_job || kind == KIND_TABLE) ? IDLE : SETUP_RANGE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      kind <= job_table ? KIND_TABLE : KIND_QUARTER_WINDOW;
      row <= 6'd0;
    end else if (state == ROWS && (!pre_valid || pre_take)) begin
      if (row_last) begin
        kind <= kind == KIND_HALF_BLOCK ? KIND_TABLE : kind + 3'd1;
        row <= 6'd0;
      end else begin
        row <= row + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROWS && (!pre_valid || pre_take)) begin
      if (row_y < 0) begin
        pre_y <= 13'd0;
      end else if (row_y > 15'(rows_last)) begin
        pre_y <= rows_last;
      end else begin
        pre_y <= 13'(row_y);
      end
      pre_index <= row;
      pre_kind <= kind;
      pre_last <= row_last && (table_job || kind == KIND_HALF_BLOCK);
    end
  end

  // SLOTS
  logic [SLOTS-1:0] slot_busy;
  logic             slot_free;
  logic [3:0]       slot;

  always_comb begin
    slot_free = 1'b0;
    slot = 4'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        slot_free = 1'b1;
        slot = 4'(i);
      end
    end
  end

  // ADDRESS AND DESTINATION
  logic [27:0] page;
  logic [11:0] page_offset;
  logic [2:0]  target;
  logic [7:0]  target_word;
  logic [1:0]  target_wrap;
  logic [1:0]  group;

  always_comb begin
    page = ref_base + QUARTER_PAGE + 28'(pre_y[12:1]);
    page_offset = {pre_y[0], beat_lo[6:0], 4'b0000};
    target = {1'b0, buffer, pre_index[0]};
    target_word = {2'b00, pre_index[4:1], beat_lo[1:0]};
    target_wrap = WRAP_4;
    group = {1'b0, buffer};
    case (pre_kind)
      KIND_HALF_WINDOW: begin
        page = ref_base + 28'(pre_y);
        page_offset = {beat_lo[7:0], 4'b0000};
        target_word = 8'd48 + {pre_index[5:1], beat_lo[2:0]};
        target_wrap = WRAP_8;
      end
      KIND_QUARTER_BLOCK: begin
        page = cur_base + QUARTER_PAGE + 28'(pre_y[12:1]);
        target = TARGET_BLOCKS;
        target_word = {buffer, 3'b000, pre_index[2:0], 1'b0};
        target_wrap = WRAP_NONE;
      end
      KIND_HALF_BLOCK: begin
        page = cur_base + 28'(pre_y);
        page_offset = {beat_lo[7:0], 4'b0000};
        target = TARGET_BLOCKS;
        target_word = {buffer, 7'd16 + {1'b0, pre_index[3:0], 2'b00}};
        target_wrap = WRAP_NONE;
      end
      KIND_TABLE: begin
        page = (pre_index == 6'd0 ? cur_base : ref_base) + TABLE_PAGE;
        page_offset = {(pre_index == 6'd2 ? 8'(TABLE_FRAME_ENTRY) : block_row), 4'b0000};
        target = TARGET_TABLE;
        target_word = {6'd0, pre_index[1:0]};
        target_wrap = WRAP_NONE;
        group = 2'd2;
      end
      default: begin
      end
    endcase
  end

  logic rq_last;
  logic [1:0] rq_group;

  assign pre_take = pre_valid && slot_free && (!rq_valid || rq_ready);

  // The request register's own gate opens on pre_valid and slot_free alone,
  // which keeps rq_ready, from the AXI4 master, off the gate's enable.
  logic request_clk;

  clock_gate u_request_gate (
    .clk     (clk),
    .en      (pre_valid && slot_free),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (pre_take) begin
      rq_addr <= {page, page_offset};
      rq_len <= pre_kind == KIND_TABLE ? 4'd0 : beat_len;
      rq_tag <= {4'd0, slot};
      rq_last <= pre_last;
      rq_group <= group;
    end
  end

  // RETURNED BEATS
  // Beats are registered before the context lookup, because the read tag
  // already comes through the tag table of the AXI4 master.
  logic         beat_valid;
  logic         beat_last;
  logic [3:0]   beat_slot;
  logic [2:0]   beat_target;
  logic [127:0] beat_data;

  // BURST CONTEXTS
  logic [2:0] context_target [SLOTS];
  logic [7:0] context_word [SLOTS];
  logic [1:0] context_wrap [SLOTS];
  logic [1:0] context_group [SLOTS];
  logic [7:0] beat_word;
  logic [1:0] beat_wrap;
  logic [7:0] next_word;

  assign beat_word = context_word[beat_slot];
  assign beat_wrap = context_wrap[beat_slot];

  always_comb begin
    next_word = beat_word + 8'd1;
    if (beat_wrap == WRAP_4) begin
      next_word[7:2] = beat_word[7:2];
    end else if (beat_wrap == WRAP_8) begin
      next_word[7:3] = beat_word[7:3];
    end
  end

  always_ff @(posedge clk) begin
    if (pre_take) begin
      context_target[slot] <= target;
      context_wrap[slot] <= target_wrap;
      context_group[slot] <= group;
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (pre_take && slot == 4'(i)) begin
        context_word[i] <= target_word;
      end else if (beat_valid && beat_slot == 4'(i)) begin
        context_word[i] <= next_word;
      end
    end
  end

  // The target is looked up on arrival, so that the write enables of the
  // memories come from flops. The beat register has a gate of its own, which
  // keeps rd_valid, from the AXI4 master, off the shared gate's enable.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= rd_last;
    beat_slot <= rd_tag[3:0];
    beat_target <= context_target[rd_tag[3:0]];
    beat_data <= rd_data;
  end

  // BEAT WRITES
  logic beat_table;

  assign beat_table = beat_target == TARGET_TABLE;
  assign wr_valid = beat_valid && !beat_table;
  assign wr_target = beat_target;
  assign wr_addr = beat_word;
  assign wr_data = beat_data;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_table) begin
      entries[beat_word[1:0]] <= beat_data[48:0];
    end
  end

  // OUTSTANDING BURSTS
  // A group is a strip buffer or the table entries. It is done once its job
  // has issued every request and every burst has returned its last beat.
  logic [2:0] issuing;
  logic [4:0] outstanding [3];
  logic [1:0] done_group;
  logic       rq_accept;

  assign rq_accept = rq_valid && rq_ready;
  assign done_group = context_group[beat_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= 1'b0;
      beat_valid <= 1'b0;
      slot_busy <= '0;
      issuing <= 3'b000;
      for (int g = 0; g < 3; g++) begin
        outstanding[g] <= 5'd0;
      end
    end else begin
      beat_valid <= rd_valid;
      if (pre_take) begin
        rq_valid <= 1'b1;
      end else if (rq_ready) begin
        rq_valid <= 1'b0;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (pre_take && slot == 4'(i)) begin
          slot_busy[i] <= 1'b1;
        end else if (beat_valid && beat_last && beat_slot == 4'(i)) begin
          slot_busy[i] <= 1'b0;
        end
      end
      if (job_valid && job_ready && job_table) begin
        issuing[2] <= 1'b1;
      end
      if (job_valid && job_ready && !job_table) begin
        issuing[{1'b0, job_buffer}] <= 1'b1;
      end
      if (rq_accept && rq_last) begin
        issuing[rq_group] <= 1'b0;
      end
      for (int g = 0; g < 3; g++) begin
        outstanding[g] <= outstanding[g] + 5'(pre_take && group == 2'(g)) - 5'(beat_valid && beat_last && done_group == 2'(g));
      end
    end
  end

  assign strip_done[0] = !issuing[0] && outstanding[0] == 5'd0;
  assign strip_done[1] = !issuing[1] && outstanding[1] == 5'd0;
  assign table_done = !issuing[2] && outstanding[2] == 5'd0;

  logic unused_fetch;

  assign unused_fetch = ^rd_tag[7:4];

endmodule
