`timescale 1ns/1ps
// Result port hold-off: the last block record ahead of an expected row marker is offered 24 cycles before it.
module result_arb_hold_off_tb;
  import bayonne_pkg::*;

  localparam int HOLD_OFF = 24;      // cycles, as the interface specification states
  localparam int SPACING = 100;      // cycles between row markers
  localparam int ROWS = 40;
  localparam int ROW_DELAY = 13;     // marker to row record

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             core_rst_req = 1'b0;
  logic             axi_rst = 1'b0;
  logic             frame_start = 1'b0;
  logic             frame_end = 1'b0;
  logic             frame_abort = 1'b0;
  logic             row_start = 1'b0;
  logic             row_lost = 1'b0;
  logic             row_valid = 1'b0;
  logic             row_ready;
  logic [REC_W-1:0] row_data = '0;
  logic             blk_valid = 1'b1;
  logic             blk_ready;
  logic [REC_W-1:0] blk_data = '0;
  logic             res_valid;
  logic             res_ready = 1'b1;
  logic [REC_W-1:0] res_data;

  result_arb u_result_arb (.*);

  always #0.4165 clk = ~clk;

  // RECORDS
  // Row records carry bit 63 set, block records a running count.
  int cycle = 0;
  int markers [ROWS];
  int accepted [ROWS];
  int blocks_taken = 0;
  int rows_seen = 0;
  int errors = 0;

  // Each figure is the cycle that ends at this edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (row_start) begin
      markers[rows_seen] = cycle;
      rows_seen <= rows_seen + 1;
    end
    if (blk_valid && blk_ready) begin
      blk_data <= blk_data + 1'b1;
      blocks_taken <= blocks_taken + 1;
    end
    if (res_valid && res_ready && res_data[63]) begin
      accepted[res_data[15:0]] = cycle;
    end
  end

  // HOLD-OFF CHECK
  always @(posedge clk) begin
    if (res_valid && !res_data[63]) begin
      for (int row = 2; row < ROWS; row++) begin
        automatic int expected = markers[row - 1] + SPACING;
        if (markers[row - 1] > 0 && cycle > expected - HOLD_OFF && (accepted[row] == 0 || cycle <= accepted[row])) begin
          $error("block record %0d on res_data in cycle %0d, %0d cycles before the expected marker of row %0d",
                 res_data[15:0], cycle, expected - cycle, row);
          errors++;
        end
      end
    end
  end

  // STIMULUS
  initial begin
    foreach (markers[row]) begin
      markers[row] = 0;
      accepted[row] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      repeat (SPACING - 1) @(posedge clk);
      row_start <= 1'b1;
      @(posedge clk);
      row_start <= 1'b0;
      fork
        automatic int number = row;
        begin
          repeat (ROW_DELAY - 1) @(posedge clk);
          row_valid <= 1'b1;
          row_data <= {1'b1, 47'd0, 16'(number)};
          do @(posedge clk); while (!row_ready);
          row_valid <= 1'b0;
        end
      join_none
    end
    repeat (SPACING) @(posedge clk);

    // Block records must flow between the windows, or the check above proves nothing.
    if (blocks_taken < ROWS * (SPACING - HOLD_OFF - ROW_DELAY) / 2) begin
      $error("only %0d block records taken", blocks_taken);
      errors++;
    end
    for (int row = 0; row < ROWS; row++) begin
      if (accepted[row] == 0) begin
        $error("row record %0d never accepted", row);
        errors++;
      end
    end
    $display("%0d rows, %0d block records, %0d errors", ROWS, blocks_taken, errors);
    if (errors == 0) begin
      $display("HOLD-OFF PASS");
    end else begin
      $display("HOLD-OFF FAIL");
    end
    $finish;
  end

endmodule
