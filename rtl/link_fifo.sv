// Sixteen-word flop FIFO from the forwarded clock to the core clock.
module link_fifo
  import bayonne_pkg::*;
(
  // WRITE SIDE
  input  logic              fwd_clk,
  input  logic              fwd_rst,
  input  logic              scan_en,
  input  logic              wvalid,
  input  logic [FIFO_W-1:0] wdata,
  input  logic              accept,      // the capture side's permission to accept words

  // READ SIDE
  input  logic              clk,
  input  logic              rst,
  output logic              rvalid,
  input  logic              rready,
  output logic [FIFO_W-1:0] rdata,
  output logic              overflow,    // pulse, a word was lost
  output logic              link_reset,  // level, the write side is or was just in reset
  output logic              closing      // level, words accepted before the last core reset may still arrive
);

  localparam int PTR_W = $clog2(FIFO_DEPTH) + 1;

  logic [FIFO_DEPTH-1:0][FIFO_W-1:0] entries;
  logic [PTR_W-1:0]  read_bin;
  logic [PTR_W-1:0]  read_gray;
  logic [PTR_W-1:0]  read_next;
  logic              empty;
  logic              load;
  logic              reset_held;

  // WRITE POINTER
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] read_gray_fwd;
  logic             restart;
  logic             restart_flag;
  logic             reset_ack;
  logic             full;
  logic             overflow_toggle;

  sync_bits #(.WIDTH(PTR_W)) u_read_gray_sync (
    .clk (fwd_clk),
    .d   (read_gray),
    .q   (read_gray_fwd)
  );

  sync_bits #(.WIDTH(1)) u_reset_ack_sync (
    .clk (fwd_clk),
    .d   (reset_held),
    .q   (reset_ack)
  );

  // RESTART HANDSHAKE
  // A write-side reset is held as restart until the read side has seen it and
  // cleared its pointer, however short the reset and whatever the clock ratio.
  // Until then the read pointer seen here may be stale or half-way through its
  // jump to zero, so full counts from zero instead. No mix of old and new bits
  // can read zero before the jump is complete.
  always_ff @(posedge fwd_clk) begin
    if (fwd_rst) begin
      restart <= 1'b1;
    end else if (reset_ack && read_gray_fwd == '0) begin
      restart <= 1'b0;
    end
    restart_flag <= fwd_rst | restart;
  end

  assign full = restart ? (write_gray == {2'b11, {(PTR_W-2){1'b0}}})
                        : (write_gray == {~read_gray_fwd[PTR_W-1:PTR_W-2], read_gray_fwd[PTR_W-3:0]});
  assign write_next = write_bin + 1'b1;

  always_ff @(posedge fwd_clk) begin
    if (fwd_rst) begin
      write_bin <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (wvalid && !full) begin
        write_bin <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (wvalid && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // WORD WRITES
  // Each entry has a clock gate of its own in place of a hold multiplexer,
  // because synthesis gates no register written at a run-time index. The
  // entries stay one packed bus, the name under which the crossing is listed.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk     (fwd_clk),
      .en      (wvalid && !full && write_bin[PTR_W-2:0] == (PTR_W-1)'(entry)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= wdata;
    end
  end

  // ACCEPT ECHO
  // Falls at the edge that writes the last word accepted under the old
  // permission, so the core knows when no such word is left in flight.
  logic accept_echo;

  always_ff @(posedge fwd_clk) begin
    if (fwd_rst) begin
      accept_echo <= 1'b0;
    end else begin
      accept_echo <= accept;
    end
  end

  // CROSSINGS INTO THE CORE
  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] write_gray_late;
  logic             reset_seen;
  logic             overflow_sync;
  logic             overflow_late;
  logic             overflow_last;

  sync_bits #(.WIDTH(PTR_W)) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  sync_bits #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (restart_flag),
    .q   (reset_seen)
  );

  logic             echo_sync;
  logic             echo_late;
  logic             echo_last;

  sync_bits #(.WIDTH(1)) u_accept_echo_sync (
    .clk (clk),
    .d   (accept_echo),
    .q   (echo_sync)
  );

  sync_bits #(.WIDTH(1)) u_overflow_sync (
    .clk (clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  // The write pointer and the overflow toggle jump when the write side resets.
  // They take one stage more than the reset, so the read side is always in
  // its flush before a jumped value reaches it. The flush also lasts one cycle
  // past the reset, so the pointer it sees afterwards has settled.
  always_ff @(posedge clk) begin
    write_gray_late <= write_gray_sync;
    overflow_late <= overflow_sync;
    overflow_last <= overflow_late;
    reset_held <= reset_seen;
    echo_late <= echo_sync;
    echo_last <= echo_late;
  end

  assign link_reset = reset_seen | reset_held;

  // READ POINTER AND HEAD WORD
  // The oldest word is moved into a head register, so the stream controller
  // decodes it from a flop and the crossing ends at a flop.
  logic              flush;
  logic              head_valid;
  logic [FIFO_W-1:0] head_word;
  logic              take;

  assign empty = (read_gray == write_gray_late);
  assign read_next = read_bin + 1'b1;

  // CORE RESET CLOSE
  // A short core reset can end before the words that the capture side took
  // as it began reach this side. The FIFO stays closed, and its words are
  // dropped, until the echo shows that the capture side has stopped and the
  // FIFO is empty. The echo runs a stage behind the write pointer, so the
  // pointer seen here is complete by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b1;
    end else if (!echo_last && empty) begin
      closing <= 1'b0;
    end
  end

  // The flush flag is a register to keep the core reset off the read path.
  // It trails the reset by a cycle, which is still ahead of a jumped pointer.
  always_ff @(posedge clk) begin
    flush <= rst | closing | link_reset;
  end

  assign rvalid = head_valid & ~flush;
  assign take = rvalid & rready;

  // In a core reset alone, and while the FIFO is closed after it, the words
  // still held are read and dropped one a cycle, so the read pointer only
  // ever moves in Gray steps.
  assign load = ~empty & ~link_reset & (rst | closing | (~flush & (~head_valid | take)));

  always_ff @(posedge clk) begin
    if (link_reset) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (flush || link_reset) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_word <= entries[read_bin[PTR_W-2:0]];
    end
  end

  assign rdata = head_word;

  // OVERFLOW PULSE
  always_ff @(posedge clk) begin
    overflow <= (overflow_late ^ overflow_last) & ~link_reset & ~rst;
  end

endmodule
