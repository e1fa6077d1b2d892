// Window row feed of the SAD columns, which aligns each row and repeats the plane edge columns.
module matcher_feed #(
  parameter int FEED_BYTES = 25
) (
  input  logic                    clk,
  input  logic                    rst,

  // SWEEP
  input  logic                    start,
  input  logic                    half,          // half level window layout
  input  logic signed [13:0]      first_col,     // plane column of band position 0
  input  logic [5:0]              first_row,     // window row of the first band row
  input  logic [5:0]              rows,
  input  logic [12:0]             plane_last,    // last column of the plane
  input  logic                    buffer,        // strip buffer that holds the window

  // ROWS TO THE BAND
  input  logic                    take,
  output logic                    row_ready,     // a row is at the head in the next cycle
  output logic [8*FEED_BYTES-1:0] head_row,

  // WINDOW READS
  output logic                    read_en,
  output logic [1:0]              read_sram,     // {buffer, odd window row}
  output logic [7:0]              read_addr,
  input  logic [3:0][127:0]       sram_rdata
);

  localparam logic [7:0] HALF_BASE = 8'd48;

  // SWEEP SETUP
  logic               setup;
  logic               level_half;
  logic signed [13:0] col;
  logic [5:0]         row_base;
  logic [5:0]         row_count;
  logic [12:0]        col_last;
  logic               strip_buffer;
  logic [3:0]         offset;
  logic signed [9:0]  first_beat;
  logic [8:0]         beat_lo;
  logic [8:0]         beat_hi;
  logic [8:0]         last_beat;
  logic [3:0]         last_byte;
  logic [4:0]         left_count;
  logic [4:0]         right_from;

  always_ff @(posedge clk) begin
    if (start) begin
      level_half <= half;
      col <= first_col;
      row_base <= first_row;
      row_count <= rows;
      col_last <= plane_last;
      strip_buffer <= buffer;
    end
  end

  // Positions left of the plane take its column 0, positions right of it take
  // its last column. Word reads are kept inside the plane's beats.
  logic signed [13:0] col_end;
  logic signed [14:0] right_distance;
  logic signed [9:0]  end_beat;
  logic [8:0]         plane_beats;

  always_comb begin
    col_end = col + 14'sd24;
    right_distance = 15'(signed'({2'b00, col_last})) - 15'(col) + 15'sd1;
    end_beat = 10'(col_end >>> 4);
    plane_beats = col_last[12:4];
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      offset <= col[3:0];
      first_beat <= 10'(col >>> 4);
      last_beat <= plane_beats;
      last_byte <= col_last[3:0];
      if (col >= 0) begin
        left_count <= 5'd0;
      end else if (col < -14'sd25) begin
        left_count <= 5'd25;
      end else begin
        left_count <= 5'(-col);
      end
      if (right_distance < 0) begin
        right_from <= 5'd0;
      end else if (right_distance > 15'sd25) begin
        right_from <= 5'd25;
      end else begin
        right_from <= 5'(right_distance);
      end
      if (col < 0) begin
        beat_lo <= 9'd0;
      end else if (10'(col >>> 4) > signed'({1'b0, plane_beats})) begin
        beat_lo <= plane_beats;
      end else begin
        beat_lo <= 9'(col >>> 4);
      end
      if (col_end < 0) begin
        beat_hi <= 9'd0;
      end else if (end_beat > signed'({1'b0, plane_beats})) begin
        beat_hi <= plane_beats;
      end else begin
        beat_hi <= 9'(end_beat);
      end
    end
  end

  // POSITION MASKS
  logic [FEED_BYTES-1:0] left_mask;
  logic [FEED_BYTES-1:0] right_mask;
  logic [FEED_BYTES-1:0] word0_mask;
  logic [FEED_BYTES-1:0] word1_mask;

  always_comb begin
    for (int c = 0; c < FEED_BYTES; c++) begin
      left_mask[c] = c < int'(left_count);
      right_mask[c] = c >= int'(right_from);
      word0_mask[c] = c + int'(offset) < 16;
      word1_mask[c] = c + int'(offset) < 32;
    end
  end

  // READ SEQUENCE
  logic       active;
  logic       reading;
  logic [5:0] row;
  logic [8:0] beat;
  logic [1:0] filling;
  logic [1:0] full;
  logic       head;
  logic       row_first_word;
  logic       row_last_word;
  logic       issue;
  logic [5:0] window_row;

  assign row_first_word = beat == beat_lo;
  assign row_last_word = beat == beat_hi;
  assign issue = reading && (!row_first_word || (!full[row[0]] && !filling[row[0]]));
  assign window_row = row_base + row;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup <= 1'b0;
      active <= 1'b0;
      reading <= 1'b0;
    end else begin
      setup <= start;
      if (setup) begin
        active <= 1'b1;
      end
      reading <= active;
      if (issue && row_last_word && row == row_count - 6'd1) begin
        active <= 1'b0;
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      row <= 6'd0;
    end else if (issue && row_last_word) begin
      row <= row + 6'd1;
    end
    if (active && !reading) begin
      beat <= beat_lo;
    end else if (issue) begin
      beat <= row_last_word ? beat_lo : beat + 9'd1;
    end
  end

  always_comb begin
    read_en = issue;
    read_sram = {strip_buffer, window_row[0]};
    if (level_half) begin
      read_addr = HALF_BASE + {window_row[5:1], beat[2:0]};
    end else begin
      read_addr = {1'b0, window_row[5:1], beat[1:0]};
    end
  end

  // WORD PIPELINE
  logic              read_valid;
  logic [1:0]        read_from;
  logic              read_row;
  logic [1:0]        read_word;
  logic              read_first_beat;
  logic              read_last_beat;
  logic              read_end;
  logic signed [10:0] beat_delta;
  logic              word_valid;
  logic [127:0]      word;
  logic              word_row;
  logic [1:0]        word_index;
  logic              word_first_beat;
  logic              word_last_beat;
  logic              word_end;

  assign beat_delta = 11'(signed'({2'b00, beat})) - 11'(first_beat);

  always_ff @(posedge clk) begin
    read_from <= read_sram;
    read_row <= row[0];
    read_word <= (beat_delta >= 0 && beat_delta <= 11'sd2) ? beat_delta[1:0] : 2'd3;
    read_first_beat <= beat == 9'd0;
    read_last_beat <= beat == last_beat;
    read_end <= row_last_word;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      word <= sram_rdata[read_from];
      word_row <= read_row;
      word_index <= read_word;
      word_first_beat <= read_first_beat;
      word_last_beat <= read_last_beat;
      word_end <= read_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      word_valid <= read_valid;
    end
  end

  // ALIGNMENT
  logic [7:0] aligned [16];
  logic [7:0] edge_left;
  logic [7:0] edge_right;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      aligned[i] = word[8*((i + int'(offset)) % 16) +: 8];
    end
    edge_left = word[7:0];
    edge_right = word[8*last_byte +: 8];
  end

  // ROW BUFFERS
  logic [7:0] row_buffer [2][FEED_BYTES];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int c = 0; c < FEED_BYTES; c++) begin
        if (left_mask[c]) begin
          if (word_first_beat) begin
            row_buffer[word_row][c] <= edge_left;
          end
        end else if (right_mask[c]) begin
          if (word_last_beat) begin
            row_buffer[word_row][c] <= edge_right;
          end
        end else if (word0_mask[c] ? word_index == 2'd0 : word1_mask[c] ? word_index == 2'd1 : word_index == 2'd2) begin
          row_buffer[word_row][c] <= aligned[c % 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || setup) begin
      filling <= 2'b00;
      full <= 2'b00;
      head <= 1'b0;
    end else begin
      if (issue && row_first_word) begin
        filling[row[0]] <= 1'b1;
      end
      if (word_valid && word_end) begin
        filling[word_row] <= 1'b0;
        full[word_row] <= 1'b1;
      end
      if (take) begin
        full[head] <= 1'b0;
        head <= !head;
      end
    end
  end

  assign row_ready = take ? full[!head] : full[head];

  always_comb begin
    for (int c = 0; c < FEED_BYTES; c++) begin
      head_row[8*c +: 8] = row_buffer[head][c];
    end
  end

endmodule
