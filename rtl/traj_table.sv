// Prediction table writer: single-beat bursts and the count of acknowledged block rows.
module traj_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,
  input  logic         generation,       // of the current frame

  // NEW ENTRIES
  input  logic         entry_new,
  input  logic [35:0]  entry_addr,       // address bits 39:4
  input  logic [47:0]  entry_data,
  input  logic         entry_counts,     // a block row entry
  input  logic         entry_generation,

  // WRITE CHANNEL
  output logic         wvalid,
  input  logic         wready,
  output logic [39:0]  waddr,
  output logic [127:0] wdata,
  input  logic         wdone,
  output logic [7:0]   block_rows,

  output logic         pending
);

  // WAITING ENTRY
  logic        slot_valid;
  logic [35:0] slot_addr;
  logic [47:0] slot_data;
  logic        slot_counts;
  logic        slot_generation;

  // OFFERED ENTRY
  logic [35:0] out_addr;
  logic [47:0] out_data;
  logic        out_counts;
  logic        out_generation;

  // ACKNOWLEDGE ORDER
  // Table writes share one ID, so their responses come back in the order accepted.
  logic [3:0]  tag_counts;
  logic [3:0]  tag_generation;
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
  // the write channel stalled for several hundred cycles.
  always_ff @(posedge clk) begin
    if (out_free && slot_valid && room) begin
      out_addr <= slot_addr;
      out_data <= slot_data;
      out_counts <= slot_counts;
      out_generation <= slot_generation;
    end else if (out_free && entry_new && room) begin
      out_addr <= entry_addr;
      out_data <= entry_data;
      out_counts <= entry_counts;
      out_generation <= entry_generation;
    end
    if (entry_new && !(out_free && !slot_valid && room)) begin
      slot_addr <= entry_addr;
      slot_data <= entry_data;
      slot_counts <= entry_counts;
      slot_generation <= entry_generation;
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
      tag_generation <= {1'b0, tag_generation[3:1]};
    end
    if (accept) begin
      tag_counts[push_index] <= out_counts;
      tag_generation[push_index] <= out_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      block_rows <= '0;
    end else if (retire && tag_counts[0] && (tag_generation[0] == generation)) begin
      block_rows <= block_rows + 8'd1;
    end
  end

  assign pending = wvalid || slot_valid || (tags_used != 3'd0);

endmodule
