// One SAD column: an 8x8 reference band, the current 8x8 block and a pipelined 64-input SAD.
module sad_column #(
  parameter int BAND_BYTES = 16,        // band width, positions per row plus 7
  parameter int POSITIONS = 9,          // candidate positions per band row
  parameter int HALF_POSITIONS = 9,     // steps of a half level band row
  parameter int TAG_W = 14
) (
  input  logic                    clk,         // gated column clock
  input  logic                    cur_clk,     // gated clock of the current block rows
  input  logic                    rst,
  input  logic [1:0]              op,          // rotate, jump, shift up, or half level jump
  input  logic [8*BAND_BYTES-1:0] feed_row,    // new bottom row, window column 0 first
  input  logic [63:0]             cur_row,     // new bottom row of the current block
  input  logic                    in_valid,
  input  logic [TAG_W-1:0]        in_tag,
  output logic                    out_valid,
  output logic [TAG_W-1:0]        out_tag,
  output logic [13:0]             out_sad
);

  localparam logic [1:0] BAND_ROTATE = 2'd0;
  localparam logic [1:0] BAND_JUMP = 2'd1;
  localparam logic [1:0] BAND_HALF_JUMP = 2'd3;
  localparam int REALIGN = POSITIONS - 1;
  localparam int HALF_REALIGN = HALF_POSITIONS - 1;

  // REFERENCE BAND
  // Rotate moves every row one position left, circularly. Jump shifts the rows
  // up, loads the new bottom row and turns the kept rows back by POSITIONS - 1,
  // so that a band row starts at position 0 again after its last candidate.
  // The half level jump turns them back by HALF_POSITIONS - 1.
  // Register arrays here are packed because the RTL check pairs flops by name,
  // and only a packed array gets the same flop names from synthesis and the check.
  logic [7:0][BAND_BYTES-1:0][7:0] band;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      for (int pos = 0; pos < BAND_BYTES; pos++) begin
        if (op == BAND_ROTATE) begin
          band[row][pos] <= band[row][(pos + 1) % BAND_BYTES];
        end else if (row == 7) begin
          band[row][pos] <= feed_row[8*pos +: 8];
        end else if (op == BAND_JUMP) begin
          band[row][pos] <= band[row + 1][(pos + BAND_BYTES - REALIGN) % BAND_BYTES];
        end else if (op == BAND_HALF_JUMP) begin
          band[row][pos] <= band[row + 1][(pos + BAND_BYTES - HALF_REALIGN) % BAND_BYTES];
        end else begin
          band[row][pos] <= band[row + 1][pos];
        end
      end
    end
  end

  // CURRENT BLOCK
  logic [7:0][7:0][7:0] cur;

  always_ff @(posedge cur_clk) begin
    for (int row = 0; row < 8; row++) begin
      for (int col = 0; col < 8; col++) begin
        if (row == 7) begin
          cur[row][col] <= cur_row[8*col +: 8];
        end else begin
          cur[row][col] <= cur[row + 1][col];
        end
      end
    end
  end

  // ABSOLUTE DIFFERENCES AND PAIR SUMS
  // A negative difference is inverted rather than negated, and its missing 1
  // is added back in the pair sum.
  logic [8:0] diff [64];
  logic [7:0] magnitude [64];
  logic [31:0][8:0] pair_sum;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      diff[i] = {1'b0, band[i / 8][i % 8]} - {1'b0, cur[i / 8][i % 8]};
      magnitude[i] = diff[i][7:0] ^ {8{diff[i][8]}};
    end
    for (int i = 0; i < 32; i++) begin
      pair_sum[i] = {1'b0, magnitude[2*i]} + {1'b0, magnitude[2*i + 1]} + {8'd0, diff[2*i][8]} + {8'd0, diff[2*i + 1][8]};
    end
  end

  // PIPELINE
  logic [31:0][8:0] stage_a;
  logic             valid_a;
  logic [TAG_W-1:0] tag_a;
  logic [3:0][11:0] stage_b;
  logic             valid_b;
  logic [TAG_W-1:0] tag_b;
  logic [3:0][11:0] group_sum;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_sum[g] = 12'(stage_a[8*g]) + 12'(stage_a[8*g + 1]) + 12'(stage_a[8*g + 2]) + 12'(stage_a[8*g + 3])
                   + 12'(stage_a[8*g + 4]) + 12'(stage_a[8*g + 5]) + 12'(stage_a[8*g + 6]) + 12'(stage_a[8*g + 7]);
    end
  end

  always_ff @(posedge clk) begin
    stage_a <= pair_sum;
    tag_a <= in_tag;
    stage_b <= group_sum;
    tag_b <= tag_a;
    out_sad <= 14'(stage_b[0]) + 14'(stage_b[1]) + 14'(stage_b[2]) + 14'(stage_b[3]);
    out_tag <= tag_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_a <= in_valid;
      valid_b <= valid_a;
      out_valid <= valid_b;
    end
  end

endmodule
