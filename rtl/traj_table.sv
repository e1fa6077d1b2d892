// Prediction table writer: single-beat bursts, the count of acknowledged block rows and the entries written.
module traj_table
  import bayonne_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [1:0]   frame_buffer,     // of the frame begun at frame_start
  input  logic [1:0]   current_buffer,   // of the frame being written

  // NEW ENTRIES
  input  logic         entry_new,
  input  logic [35:0]  entry_addr,       // address bits 39:4
  input  logic [47:0]  entry_data,
  input  logic         entry_counts,     // a block row entry
  input  logic [1:0]   entry_buffer,

  // WRITE CHANNEL
  output logic         wvalid,
  input  logic         wready,
  output logic [39:0]  waddr,
  output logic [127:0] wdata,
  input  logic         wdone,
  output logic [7:0]   block_rows,       // block row entries acknowledged, and dropped once no write is open

  output logic         pending,
  output logic         prior_pending,    // an entry of an earlier frame is not yet acknowledged

  // ENTRIES WRITTEN
  input  logic [7:0]   lookup_row,
  input  logic [1:0]   lookup_current,
  input  logic [1:0]   lookup_reference,
  output logic         current_written,
  output logic         reference_written // the reference's block row entry and frame entry
);

  // WAITING ENTRY
  logic        slot_valid;
  logic [35:0] slot_addr;
  logic [47:0] slot_data;
  logic        slot_counts;
  logic [1:0]  slot_buffer;

  // OFFERED ENTRY
  logic [35:0] out_addr;
  logic [47:0] out_data;
  logic        out_counts;
  logic [1:0]  out_buffer;

  // ACKNOWLEDGE ORDER
  // Table writes share one ID, so their responses come back in the order accepted.
  logic [3:0]  tag_counts;
  logic [3:0][1:0] tag_buffer;
  logic [2:0]  tags_used;
  logic        accept;
  logic        retire;
  logic        room;
  logic        out_free;

  assign accept = wvalid && wready;
  assign retire = wdone && (tags_used != 3'd0);
  assign room = (tags_used < 3'd3);
  assign out_free = !wvalid || wready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid <= 1'b0;
      slot_valid <= 1'b0;
    end else if (out_free) begin
      if (slot_valid && room) begin
        wvalid <= 1'b1;
        slot_valid <= entry_new;
      end else if (!slot_valid && entry_new && room) begin
        wvalid <= 1'b1;
      end else begin
        wvalid <= 1'b0;
        slot_valid <= slot_valid || entry_new;
      end
    end else begin
      slot_valid <= slot_valid || entry_new;
    end
  end

  // A new entry that finds the waiting one still there replaces it. Three
  // entries in a row span at least 64 idle cycles and 16 rows, so this needs
  // table B responses later than about three block-row intervals, or the
  // write channel stalled for several hundred cycles.
  // The offered entry has a gate of its own that opens without out_free,
  // which keeps wready, from the AXI4 master, off the gate's enable. The waiting
  // entry takes every new one, since it is read only while slot_valid.
  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (room && (slot_valid || entry_new)),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free && slot_valid) begin
      out_addr <= slot_addr;
      out_data <= slot_data;
      out_counts <= slot_counts;
      out_buffer <= slot_buffer;
    end else if (out_free && entry_new) begin
      out_addr <= entry_addr;
      out_data <= entry_data;
      out_counts <= entry_counts;
      out_buffer <= entry_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_new) begin
      slot_addr <= entry_addr;
      slot_data <= entry_data;
      slot_counts <= entry_counts;
      slot_buffer <= entry_buffer;
    end
  end

  assign waddr = {out_addr, 4'h0};
  assign wdata = {79'd0, 1'b1, out_data};

  // OUTSTANDING WRITES
  logic [1:0] push_index;

  assign push_index = tags_used[1:0] - {1'b0, retire};

  always_ff @(posedge clk) begin
    if (rst) begin
      tags_used <= '0;
    end else begin
      tags_used <= tags_used + {2'b00, accept} - {2'b00, retire};
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      tag_counts <= {1'b0, tag_counts[3:1]};
      tag_buffer <= {2'b00, tag_buffer[3:1]};
    end
    if (accept) begin
      tag_counts[push_index] <= out_counts;
      tag_buffer[push_index] <= out_buffer;
    end
  end

  // BLOCK ROWS SETTLED
  // A dropped entry never gets a response. It counts as settled once no table
  // write is open, since every entry older than it has its response by then.
  logic [7:0] rows_acknowledged;
  logic [7:0] rows_dropped;
  logic       dropped;

  assign dropped = slot_valid && entry_new && !(out_free && room);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      rows_acknowledged <= '0;
    end else if (retire && tag_counts[0] && (tag_buffer[0] == current_buffer)) begin
      rows_acknowledged <= rows_acknowledged + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      rows_dropped <= '0;
    end else if (dropped && slot_counts && (slot_buffer == current_buffer)) begin
      rows_dropped <= rows_dropped + 8'd1;
    end
  end

  assign block_rows = (wvalid || tags_used != 3'd0) ? rows_acknowledged : rows_acknowledged + rows_dropped;

  assign pending = wvalid || slot_valid || (tags_used != 3'd0);

  // ENTRIES WRITTEN
  // An entry counts as written once its write is accepted, because an entry
  // can still be dropped from the waiting slot. The buffer's marks clear as
  // its next frame starts, which the matcher allows only when it has finished
  // with the frame and every table write of it has its response.
  localparam int ENTRY_ROWS = (MAX_HEIGHT + 31) / 32;

  logic [ENTRY_ROWS-1:0] rows_written [3];
  logic [2:0]            frame_written;
  logic [7:0]            written_index;

  assign written_index = out_addr[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 3; n++) begin
        rows_written[n] <= '0;
      end
      frame_written <= 3'b000;
    end else begin
      if (accept && written_index == 8'(TABLE_FRAME_ENTRY)) begin
        frame_written[out_buffer] <= 1'b1;
      end else if (accept && written_index < 8'(ENTRY_ROWS)) begin
        rows_written[out_buffer][written_index] <= 1'b1;
      end
      if (frame_start) begin
        rows_written[frame_buffer] <= '0;
        frame_written[frame_buffer] <= 1'b0;
      end
    end
  end

  always_comb begin
    current_written = 1'b0;
    reference_written = 1'b0;
    if (lookup_row < 8'(ENTRY_ROWS)) begin
      current_written = rows_written[lookup_current][lookup_row];
      reference_written = rows_written[lookup_reference][lookup_row] && frame_written[lookup_reference];
    end
  end

  // ENTRIES OF EARLIER FRAMES
  always_comb begin
    prior_pending = (slot_valid && slot_buffer != current_buffer) || (wvalid && out_buffer != current_buffer);
    for (int n = 0; n < 3; n++) begin
      if (3'(n) < tags_used && tag_buffer[n] != current_buffer) begin
        prior_pending = 1'b1;
      end
    end
  end

endmodule
