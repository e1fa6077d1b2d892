// Reset synchronizer: asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic arst_n,     // asynchronous, active low
  input  logic test_mode,  // the tester drives the reset directly
  output logic rst         // active high, synchronous release
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign rst = test_mode ? !arst_n : stages[1];

endmodule
