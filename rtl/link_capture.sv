// Lane capture, pixel rounding and FIFO word assembly on the forwarded clock.
module link_capture
  import bayonne_pkg::*;
(
  input  logic              fwd_clk,
  input  logic              fwd_rst,
  input  logic [LANE_W-1:0] lane0,
  input  logic [LANE_W-1:0] lane1,
  input  logic              accept,     // core takes frames, already synchronized
  output logic              wvalid,
  output logic [FIFO_W-1:0] wdata
);

  // CAPTURE FLOPS
  // These 22 flops are placed by script in a column at the west pins, so they
  // take the pins with no logic ahead and carry no reset.
  logic [LANE_W-1:0] lane0_q;
  logic [LANE_W-1:0] lane1_q;

  always_ff @(posedge fwd_clk) begin
    lane0_q <= lane0;
    lane1_q <= lane1;
  end

  // WORD DECODE
  logic       marker;
  logic       lanes_differ;
  logic [3:0] code;
  logic [7:0] even_pixel;
  logic [7:0] odd_pixel;

  assign marker = lane0_q[10] & lane1_q[10];
  assign lanes_differ = lane0_q[10] ^ lane1_q[10];

  // A word whose lanes disagree on the marker bit is passed on with a reserved
  // code, so the stream controller flags it like any other bad marker.
  assign code = lanes_differ ? 4'hF : lane0_q[9:6];

  // PIXEL ROUNDING
  // (p + 2) >> 2 reaches 256 only for p of 1022 and 1023, which saturate.
  logic [8:0] even_sum;
  logic [8:0] odd_sum;

  assign even_sum = {1'b0, lane0_q[9:2]} + {8'd0, lane0_q[1]};
  assign odd_sum = {1'b0, lane1_q[9:2]} + {8'd0, lane1_q[1]};
  assign even_pixel = even_sum[8] ? 8'hFF : even_sum[7:0];
  assign odd_pixel = odd_sum[8] ? 8'hFF : odd_sum[7:0];

  // FIFO WORD
  logic              word_valid;
  logic [FIFO_W-1:0] word;

  always_comb begin
    word = '0;
    if (marker || lanes_differ) begin
      word[FW_MARKER] = 1'b1;
      word[19:16] = code;
      word[15:0] = {lane0_q[5:0], lane1_q[9:0]};
    end else begin
      word[15:8] = odd_pixel;
      word[7:0] = even_pixel;
    end
  end

  assign word_valid = accept & ~(marker & (code == CODE_IDLE));

  always_ff @(posedge fwd_clk) begin
    if (fwd_rst) begin
      wvalid <= 1'b0;
    end else begin
      wvalid <= word_valid;
    end
  end

  always_ff @(posedge fwd_clk) begin
    wdata <= word;
  end

endmodule
