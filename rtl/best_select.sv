// Least-SAD tracking of the quarter and half level searches of one block.
module best_select #(
  parameter int COLUMNS = 2,
  parameter int POSITIONS = 9,          // quarter positions per column and band row
  parameter int TAG_W = 14
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              advance,    // column outputs are new this cycle
  input  logic [COLUMNS-1:0]                col_valid,
  input  logic [COLUMNS-1:0][TAG_W-1:0]     col_tag,
  input  logic [COLUMNS-1:0][13:0]          col_sad,
  output logic                              q_done,
  output logic [4:0]                        q_dy,       // 0 to 16, offset by 8
  output logic [4:0]                        q_dx,
  output logic [13:0]                       q_sad,
  output logic                              h_done,
  output logic [2:0]                        h_ry,       // 0 to 4, offset by 2
  output logic [2:0]                        h_rx,
  output logic [15:0]                       h_sad
);

  // CANDIDATE TAG FIELDS, AS MATCHER_CTRL PACKS THEM
  localparam int TAG_POS = 0;      // [4:0] position in the band row
  localparam int TAG_START = 5;    // [9:5] first window row of the band
  localparam int TAG_HALF = 10;
  localparam int TAG_INIT = 11;    // quarter: first candidate; half: first pass
  localparam int TAG_LAST = 12;    // half: last pass
  localparam int TAG_FINAL = 13;   // last candidate of the level
  localparam int HALF_CANDIDATES = 25;

  // QUARTER LEVEL, LEAST KEY OF THE COLUMNS
  // A key is the SAD above the row and column index, so the least key applies
  // the raster order rule on equal SADs.
  logic             q1_valid;
  logic [23:0]      q1_key;
  logic             q1_init;
  logic             q1_final;
  logic             column_ok [COLUMNS];
  logic [23:0]      column_key [COLUMNS];
  logic             group_ok;
  logic [23:0]      group_key;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_key[c][4:0] = 5'(c * POSITIONS) + col_tag[c][TAG_POS +: 5];
      column_key[c][9:5] = col_tag[c][TAG_START +: 5];
      column_key[c][23:10] = col_sad[c];
      column_ok[c] = advance && col_valid[c] && !col_tag[c][TAG_HALF] && (c * POSITIONS + int'(col_tag[c][TAG_POS +: 5]) <= 16);
    end
    group_ok = 1'b0;
    group_key = '1;
    for (int c = 0; c < COLUMNS; c++) begin
      if (column_ok[c] && (!group_ok || column_key[c] < group_key)) begin
        group_key = column_key[c];
        group_ok = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    q1_key <= group_key;
    q1_init <= col_tag[0][TAG_INIT];
    q1_final <= col_tag[0][TAG_FINAL];
  end

  // QUARTER LEVEL, RUNNING MINIMUM
  logic [23:0] q_best;

  always_ff @(posedge clk) begin
    if (q1_valid && (q1_init || q1_key < q_best)) begin
      q_best <= q1_key;
    end
  end

  assign q_dx = q_best[4:0];
  assign q_dy = q_best[9:5];
  assign q_sad = q_best[23:10];

  // HALF LEVEL, QUADRANT SUMS
  // Columns 0 and 1 search the left and right quadrants of a candidate in the
  // same cycle. A single column searches them in two sweeps.
  logic        h1_valid;
  logic [15:0] h1_sum;
  logic        h1_init;
  logic        h1_last;
  logic        h1_final;
  logic [2:0]  h1_row;
  logic [2:0]  h1_col;
  logic [15:0] column_pair;

  if (COLUMNS > 1) begin : g_pair
    assign column_pair = 16'(col_sad[0]) + 16'(col_sad[1]);
  end else begin : g_single
    assign column_pair = 16'(col_sad[0]);
  end

  always_ff @(posedge clk) begin
    h1_sum <= column_pair;
    h1_init <= col_tag[0][TAG_INIT];
    h1_last <= col_tag[0][TAG_LAST];
    h1_final <= col_tag[0][TAG_FINAL];
    h1_row <= col_tag[0][TAG_START +: 3];
    h1_col <= col_tag[0][TAG_POS +: 3];
  end

  // HALF LEVEL, CANDIDATE ACCUMULATION
  // Every pass delivers the 25 candidates in the same raster order, so the
  // partial sums wait in a 25-stage shift register for the next pass.
  logic [15:0] partial [HALF_CANDIDATES];
  logic [15:0] h_total;
  logic        h2_valid;
  logic        h2_final;
  logic [21:0] h2_key;

  assign h_total = h1_init ? h1_sum : partial[HALF_CANDIDATES-1] + h1_sum;

  always_ff @(posedge clk) begin
    if (h1_valid) begin
      partial[0] <= h_total;
      for (int i = 1; i < HALF_CANDIDATES; i++) begin
        partial[i] <= partial[i - 1];
      end
    end
    h2_key <= {h_total, h1_row, h1_col};
    h2_final <= h1_final;
  end

  // HALF LEVEL, RUNNING MINIMUM
  // The last pass runs at starts 8 to 12, whose low three bits are the
  // candidate rows 0 to 4. Candidate (0, 0) restarts the minimum.
  logic [21:0] h_best;

  always_ff @(posedge clk) begin
    if (h2_valid && (h2_key[5:0] == 6'd0 || h2_key < h_best)) begin
      h_best <= h2_key;
    end
  end

  assign h_rx = h_best[2:0];
  assign h_ry = h_best[5:3];
  assign h_sad = h_best[21:6];

  // Columns other than 0 share the pass flags of column 0.
  logic unused_tag_bits;

  always_comb begin
    unused_tag_bits = 1'b0;
    for (int c = 1; c < COLUMNS; c++) begin
      unused_tag_bits = unused_tag_bits ^ (^col_tag[c][TAG_FINAL:TAG_INIT]);
    end
  end

  // VALID AND DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      q1_valid <= 1'b0;
      q_done <= 1'b0;
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
      h_done <= 1'b0;
    end else begin
      q1_valid <= group_ok;
      q_done <= q1_valid && q1_final;
      h1_valid <= advance && col_valid[0] && col_tag[0][TAG_HALF];
      h2_valid <= h1_valid && h1_last;
      h_done <= h2_valid && h2_final;
    end
  end

endmodule
