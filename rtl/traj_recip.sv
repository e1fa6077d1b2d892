// Radix-4 reciprocal of a sample span, floor(2^24 / span), in 13 steps.
module traj_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] span,
  output logic        busy,
  output logic        done,      // one cycle, recip valid from then on
  output logic [24:0] recip      // 0 for a span of 0
);

  logic [15:0] divisor;
  logic [17:0] divisor3;
  logic [15:0] remainder;
  logic [24:0] quotient;
  logic [3:0]  step;
  logic        zero;

  // STEP
  // The dividend 2^24 has a single set bit, so the first digit brings in 01
  // and every later digit brings in 00.
  logic [17:0] partial;
  logic [17:0] multiple1;
  logic [17:0] multiple2;
  logic [1:0]  digit;
  logic [15:0] remainder_next;

  assign partial = {remainder, (step == 4'd0) ? 2'b01 : 2'b00};
  assign multiple1 = {2'b00, divisor};
  assign multiple2 = {1'b0, divisor, 1'b0};

  always_comb begin
    if (partial >= divisor3) begin
      digit = 2'd3;
      remainder_next = 16'(partial - divisor3);
    end else if (partial >= multiple2) begin
      digit = 2'd2;
      remainder_next = 16'(partial - multiple2);
    end else if (partial >= multiple1) begin
      digit = 2'd1;
      remainder_next = 16'(partial - multiple1);
    end else begin
      digit = 2'd0;
      remainder_next = partial[15:0];
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 4'd12) && !start;
      if (start) begin
        busy <= 1'b1;
      end else if (step == 4'd12) begin
        busy <= 1'b0;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= span;
      divisor3 <= {2'b00, span} + {1'b0, span, 1'b0};
      zero <= (span == 16'd0);
      remainder <= '0;
      step <= '0;
    end else if (busy) begin
      remainder <= remainder_next;
      quotient <= {quotient[22:0], digit};
      step <= step + 4'd1;
    end
  end

  assign recip = zero ? 25'd0 : quotient;

endmodule
