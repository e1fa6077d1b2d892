// Results port: row predictions ahead of block records, with the hold-off before row markers.
module result_arb
  import bayonne_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             core_rst_req,
  input  logic             axi_rst,
  input  logic             frame_start,
  input  logic             frame_end,
  input  logic             frame_abort,
  input  logic             row_start,
  input  logic             row_lost,      // the trajectory dropped a row record
  input  logic             row_valid,
  output logic             row_ready,
  input  logic [REC_W-1:0] row_data,
  input  logic             blk_valid,
  output logic             blk_ready,
  input  logic [REC_W-1:0] blk_data,
  output logic             res_valid,
  input  logic             res_ready,
  output logic [REC_W-1:0] res_data
);

  localparam int LEAD = 24;    // cycles of hold-off before an expected marker
  localparam int GRACE = 64;   // cycles past the expected marker before giving up

  // PORT REGISTER AND SKID BUFFER
  logic             hold;
  logic             take_row;
  logic             take_block;
  logic             port_free;
  logic             res_row;   // the record on the port is a row record
  logic             skid_valid;
  logic             skid_row;
  logic [REC_W-1:0] skid_data;
  logic             row_accepted;

  // RESET REQUESTS
  // Both requests rise at once with their pins, so they steer the port only
  // through flops of this clock. The first cycle of rst from a core reset
  // request is the last one in which the matcher still holds its record.
  logic rst_last;
  logic core_request;
  logic port_request;
  logic request_cycle;

  always_ff @(posedge clk) begin
    rst_last <= rst;
    core_request <= core_rst_req;
    port_request <= axi_rst;
  end

  assign request_cycle = rst & !rst_last & !port_request;

  // Row records stop with the core reset, because they belong to the frame
  // that the reset ends. A block record that is complete in its first cycle is
  // still taken, past the hold-off, because its frame may be finished.
  assign row_ready = !skid_valid & !rst;
  assign blk_ready = !skid_valid & (request_cycle | (!rst & !row_valid & !hold));
  assign take_row = row_valid & row_ready;
  assign take_block = blk_valid & blk_ready;
  assign port_free = !res_valid | res_ready;
  assign row_accepted = res_valid & res_ready & res_row;

  // On a core reset the records on the port and in the skid entry stay until
  // they are accepted. Only both reset requests together, as at power-up,
  // clear them at once.
  always_ff @(posedge clk) begin
    if (port_request && core_request) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        res_valid <= skid_valid | take_row | take_block;
      end
      if (port_free) begin
        skid_valid <= 1'b0;
      end else if (take_row || take_block) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // The port register loads only while a record is offered, since port_free
    // alone is high whenever the port is ready. An untaken record is loaded
    // too and leaves res_valid low.
    if (port_free && (skid_valid || row_valid || blk_valid)) begin
      if (skid_valid) begin
        res_data <= skid_data;
        res_row <= skid_row;
      end else if (take_row) begin
        res_data <= row_data;
        res_row <= 1'b1;
      end else begin
        res_data <= blk_data;
        res_row <= 1'b0;
      end
    end
    if (!port_free && !skid_valid) begin
      skid_data <= take_row ? row_data : blk_data;
      skid_row <= take_row;
    end
  end

  // ROW MARKER TIMING
  logic [15:0] since;          // cycles since the last row marker, saturating
  logic [15:0] since_next;
  logic [15:0] spacing;        // last row-to-row spacing
  logic        spacing_valid;
  logic        first_row;      // the next marker opens a frame
  logic        opens_frame;    // a marker now would open a frame
  logic        expecting;      // a frame is open, so another marker will come
  logic [2:0]  rows_pending;   // markers seen whose records are not yet accepted or lost
  logic        row_inside;
  logic        window;
  logic [16:0] window_open;
  logic [16:0] window_close;

  // A marker in the cycle of the frame start is the frame's first.
  assign opens_frame = first_row | frame_start;
  assign since_next = row_start ? 16'd1 : since + {15'd0, since != 16'hFFFF};
  assign window_open = (spacing > 16'(LEAD)) ? {1'b0, spacing} - 17'(LEAD) : 17'd0;
  assign window_close = {1'b0, spacing} + 17'(GRACE);
  assign row_inside = (res_valid & res_row) | (skid_valid & skid_row) | row_valid;

  always_ff @(posedge clk) begin
    since <= since_next;
    if (row_start && !opens_frame) begin
      spacing <= since;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_valid <= 1'b0;
      first_row <= 1'b1;
      expecting <= 1'b0;
      rows_pending <= 3'd0;
      window <= 1'b0;
    end else begin
      if (row_start && !opens_frame) begin
        spacing_valid <= since != 16'hFFFF;
      end
      if (row_start) begin
        first_row <= 1'b0;
      end else if (frame_start) begin
        first_row <= 1'b1;
      end
      if (frame_end || frame_abort) begin
        expecting <= 1'b0;
      end else if (row_start) begin
        expecting <= 1'b1;
      end

      // Every marker holds block records back until its own record has been
      // accepted, also when the record of an earlier marker is accepted in
      // between, as after a res_ready hold over two markers. A record that
      // the trajectory drops counts as done, and one that never comes
      // releases the hold after GRACE cycles.
      if (!row_start && since >= 16'(GRACE) && !row_inside) begin
        rows_pending <= 3'd0;
      end else begin
        rows_pending <= rows_pending + 3'(row_start && rows_pending != 3'd7)
                                     - 3'(row_accepted && rows_pending != 3'd0)
                                     - 3'(row_lost && rows_pending > 3'(row_accepted));
      end

      window <= expecting & !frame_end & !frame_abort & spacing_valid & !row_start & ({1'b0, since_next} >= window_open) & ({1'b0, since_next} <= window_close);
    end
  end

  assign hold = window | (rows_pending != 3'd0);

endmodule
