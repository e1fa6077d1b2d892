// Pyramid builder: 2x2 reductions to half and quarter resolution, staged in the line buffers.
module pyramid
  import bayonne_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  cfg_t              cfg,
  input  frame_t            frame,
  input  logic              frame_start,
  input  logic              frame_end,
  input  logic              frame_abort,

  // PIXEL PAIRS
  input  logic              pix_valid,
  output logic              pix_ready,
  input  logic [15:0]       pix_data,
  input  logic [11:0]       pix_col,
  input  logic [12:0]       pix_row,

  // WRITE CHANNEL
  output logic              wvalid,
  input  logic              wready,
  output logic [ADDR_W-1:0] waddr,
  output logic              wfirst,
  output logic              wlast,
  output logic [DATA_W-1:0] wdata,
  input  logic              wdone,

  // FRAME EVENTS IN STEP WITH BLOCK_ROWS
  output logic [7:0]        block_rows,
  output logic              rows_start,
  output logic              rows_abort,
  output logic              begin_pending   // the frame has started, its second row must wait
);

  // Line buffer use, by full-resolution row 4z+n of the frame:
  //   n = 0, 2  even row written to LB0/LB1, 16 pixels an entry, in
  //             descending entries for n = 0
  //   n = 1     half row 2z to LB2, one beat an entry
  //   n = 3     half row 2z+1 to LB0/LB1 and quarter row z to LB2, over
  //             entries already read in this row
  // The writer reads the beats back for the write channel. A beat still to be
  // sent is never overwritten: the pixel stream stops instead, and the link
  // FIFO takes up the stall until it overflows.
  //
  // The 4K line buffers are 64 bits wide. LB0 holds the low and LB1 the high
  // half of each 128-bit entry at the same address, so the two act as one
  // buffer of 256 entries. LB2 holds each beat as two words, low word at 2e
  // and high word at 2e+1, written and read one word a cycle.

  // CLOCK GATE
  logic gclk;
  logic busy;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (rst | frame_start | busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // FRAME BEGIN
  // A frame starts while the writer may still send the beats of the last one.
  // Its first row only fills LB0 and LB1, so the pipeline and the writer take
  // the frame once the last one is sent, and the stream controller holds the
  // second row until then. An abort in the meantime belongs to the new frame
  // and must leave the last frame's beats alone.
  logic begin_frame;
  logic abort;
  logic abort_at_begin;
  logic writer_abort;
  logic drained;
  logic writer_sent;
  logic pipeline_empty;

  assign begin_frame = (frame_start | begin_pending) & drained;
  assign abort = frame_abort & ~begin_pending;
  assign writer_abort = abort | (begin_frame & (abort_at_begin | frame_abort));

  always_ff @(posedge gclk) begin
    if (rst || begin_frame) begin
      begin_pending <= 1'b0;
      abort_at_begin <= 1'b0;
    end else begin
      if (frame_start) begin
        begin_pending <= 1'b1;
      end
      if (frame_abort && begin_pending) begin
        abort_at_begin <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    drained <= pipeline_empty & writer_sent;
  end

  // FRAME STATE
  logic        frame_open;
  logic        accept;
  logic [7:0]  half_row_beats;
  logic [6:0]  quarter_row_beats;
  logic [11:0] half_row_count;
  logic [27:0] frame_base;
  logic        unused_inputs;

  logic [11:0] last_col;
  logic [8:0]  last_entry;
  logic [7:0]  last_half_beat;
  logic [6:0]  last_quarter_beat;

  assign accept = pix_valid & pix_ready;

  always_ff @(posedge gclk) begin
    if (frame_start) begin
      last_entry <= frame.width[12:4] - 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (begin_frame) begin
      half_row_beats <= frame.width[12:5];
      quarter_row_beats <= frame.width[12:6] + {6'd0, frame.width[5]};
      half_row_count <= frame.height[12:1];
      last_col <= frame.width[12:1] - 1'b1;
      last_half_beat <= frame.width[12:5] - 1'b1;
      last_quarter_beat <= frame.width[12:6] + {6'd0, frame.width[5]} - 1'b1;
    end
  end

  assign frame_base = frame.base;

  assign unused_inputs = ^{frame, cfg};

  always_ff @(posedge gclk) begin
    if (rst || frame_abort || frame_end) begin
      frame_open <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
    end
  end

  // WRITER POSITION AND OVERWRITE CHECK
  logic [10:0] job_pair;
  logic [1:0]  job_phase;
  logic [7:0]  job_beat;

  function automatic logic unsent(input logic [10:0] pair, input logic [1:0] phase, input logic [7:0] beat,
                                  input logic [10:0] at_pair, input logic [1:0] at_phase, input logic [7:0] at_beat);
    logic behind;
    logic same;
    behind = (at_pair < pair) | ((at_pair == pair) & (at_phase < phase));
    same = (at_pair == pair) & (at_phase == phase);
    return behind | (same & (at_beat <= beat));
  endfunction

  // STAGE 0: PAIR IN
  logic        even_row;
  logic [2:0]  pair_slot;
  logic [8:0]  lb01_entry;
  logic [10:0] row_pair;
  logic        read_lb01;

  assign even_row = ~pix_row[0];
  assign pair_slot = pix_col[2:0];
  // Rows 4z and 4z+1 use the entries from the top down, so row 4z reaches the
  // entries of half row 2z-1 only in its second half. Ascending, a stall of a
  // few cycles at the end of row 4z-1 would already stop the stream.
  assign lb01_entry = pix_row[1] ? pix_col[11:3] : last_entry - pix_col[11:3];
  assign row_pair = pix_row[12:2];
  assign read_lb01 = accept & ~even_row & (pair_slot == 3'd0);

  // Full-resolution entries
  // An entry is written as its eighth pair arrives. In row 4z that entry may
  // still hold a beat of half row 2z-1, so the seventh and eighth pairs are
  // held back until the writer has read that beat.
  logic [111:0] full_pack;
  logic         full_write;
  logic         full_hazard;

  // The pairs are packed with constant selects. A variable select here turns
  // into a part-select with a negative base in the mutation netlist, which the
  // simulator reads from bit 0 instead.
  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 7; slot++) begin
      if (accept && even_row && pair_slot == 3'(slot)) begin
        full_pack[16*slot +: 16] <= pix_data;
      end
    end
  end

  // Before the frame begins, row 0 checks against the last frame's odd half
  // row, which stays in LB0 and LB1 until the writer is past its job.
  assign full_write = accept & even_row & (pair_slot == 3'd7);
  assign full_hazard = even_row & ~pix_row[1] & (pair_slot[2:1] == 2'b11)
                     & (lb01_entry < {1'b0, half_row_beats})
                     & ((row_pair != 11'd0) ? unsent(row_pair - 1'b1, 2'd1, lb01_entry[7:0], job_pair, job_phase, job_beat)
                                            : begin_pending & ~job_phase[1]);

  // STAGE 1: EVEN ROW PIXELS AND PAIR SUMS
  logic        s1_valid;
  logic [11:0] s1_col;
  logic [12:1] s1_row;
`ifndef BAYONNE_4K
  logic        s1_macro;
`endif
  logic [15:0] s1_pair;
  logic [DATA_W-1:0] even_hold;
  logic [DATA_W-1:0] lb01_rdata;
  logic [15:0] even_pixels;
`ifdef BAYONNE_4K
  logic [63:0] lb0_rdata;
  logic [63:0] lb1_rdata;
`else
  logic [DATA_W-1:0] lb0_rdata;
  logic [DATA_W-1:0] lb1_rdata;
`endif

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept & ~even_row;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      s1_col <= pix_col;
      s1_row <= pix_row[12:1];
`ifndef BAYONNE_4K
      s1_macro <= lb01_entry[0];
`endif
      s1_pair <= pix_data;
    end
  end

`ifdef BAYONNE_4K
  assign lb01_rdata = {lb1_rdata, lb0_rdata};
`else
  assign lb01_rdata = s1_macro ? lb1_rdata : lb0_rdata;
`endif
  assign even_pixels = (s1_col[2:0] == 3'd0) ? lb01_rdata[15:0] : even_hold[16*s1_col[2:0] +: 16];

  always_ff @(posedge gclk) begin
    if (s1_valid && s1_col[2:0] == 3'd0) begin
      even_hold <= lb01_rdata;
    end
  end

  logic       read_lb2;
  logic [8:0] s2_top_sum;
  logic [8:0] s2_bottom_sum;
  logic       s2_valid;
  logic [11:0] s2_col;
  logic [12:1] s2_row;

`ifdef BAYONNE_4K
  assign read_lb2 = s1_valid & s1_row[1] & (s1_col[2:0] == 3'd0);
`else
  assign read_lb2 = s1_valid & s1_row[1] & (s1_col[3:0] == 4'd0);
`endif

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s2_top_sum <= {1'b0, even_pixels[7:0]} + {1'b0, even_pixels[15:8]};
    s2_bottom_sum <= {1'b0, s1_pair[7:0]} + {1'b0, s1_pair[15:8]};
    s2_col <= s1_col;
    s2_row <= s1_row;
  end

  // STAGE 2: HALF PIXEL AND THE EVEN HALF ROW ABOVE IT
  logic [7:0]  half_pixel;
`ifdef BAYONNE_4K
  logic [63:0] lb2_rdata;
  logic [63:0] half_hold;
`else
  logic [DATA_W-1:0] lb2_rdata;
  logic [DATA_W-1:0] half_hold;
`endif
  logic [7:0]  half_above;
  logic        s3_valid;
  logic [11:0] s3_col;
  logic [12:1] s3_row;
  logic [7:0]  s3_half;
  logic [7:0]  s3_above;

  assign half_pixel = 8'(({1'b0, s2_top_sum} + {1'b0, s2_bottom_sum} + 10'd2) >> 2);
`ifdef BAYONNE_4K
  assign half_above = (s2_col[2:0] == 3'd0) ? lb2_rdata[7:0] : half_hold[8*s2_col[2:0] +: 8];

  always_ff @(posedge gclk) begin
    if (s2_valid && s2_row[1] && s2_col[2:0] == 3'd0) begin
      half_hold <= lb2_rdata;
    end
  end
`else
  assign half_above = (s2_col[3:0] == 4'd0) ? lb2_rdata[7:0] : half_hold[8*s2_col[3:0] +: 8];

  always_ff @(posedge gclk) begin
    if (s2_valid && s2_row[1] && s2_col[3:0] == 4'd0) begin
      half_hold <= lb2_rdata;
    end
  end
`endif

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s3_col <= s2_col;
    s3_row <= s2_row;
    s3_half <= half_pixel;
    s3_above <= half_above;
  end

  // STAGE 3: HALF BEATS
  logic [119:0]      half_pack;
  logic              half_valid;
  logic [DATA_W-1:0] half_data;
  logic [7:0]        half_entry;
  logic              half_to_lb2;
  logic              half_check;
  logic [1:0]        half_phase;
  logic [10:0]       half_pair;
  logic              half_hazard;
  logic              half_clear;
  logic              half_write;
  logic              half_done;
  logic [10:0]       s3_pair;

  assign half_done = s3_valid & (s3_col[3:0] == 4'd15);
  assign s3_pair = s3_row[12:2];

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 15; slot++) begin
      if (s3_valid && s3_col[3:0] == 4'(slot)) begin
        half_pack[8*slot +: 8] <= s3_half;
      end
    end
  end

  // Half row 2z goes over quarter row z-1 below its quarter beat count and
  // over half row 2z-2 above it.
`ifdef BAYONNE_4K
  logic half_word;       // next LB2 word of the half beat
  logic half_written;

  assign half_written = half_write & (~half_to_lb2 | half_word);

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      half_valid <= 1'b0;
    end else if (half_done) begin
      half_valid <= 1'b1;
    end else if (half_written) begin
      half_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || abort || half_done) begin
      half_word <= 1'b0;
    end else if (half_write && half_to_lb2) begin
      half_word <= ~half_word;
    end
  end
`else
  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      half_valid <= 1'b0;
    end else if (half_done) begin
      half_valid <= 1'b1;
    end else if (half_write) begin
      half_valid <= 1'b0;
    end
  end
`endif

  always_ff @(posedge gclk) begin
    if (half_done) begin
      half_data <= {s3_half, half_pack};
      half_entry <= s3_col[11:4];
      half_to_lb2 <= ~s3_row[1];
      half_check <= ~s3_row[1] & (s3_pair != 11'd0);
      half_phase <= (s3_col[11:4] < {1'b0, quarter_row_beats}) ? 2'd2 : 2'd0;
      half_pair <= s3_pair - 1'b1;
    end
  end

  // The write waits for a clear check made in the cycle before, which keeps
  // the overwrite check off the paths to the macro pins.
  assign half_hazard = half_check & unsent(half_pair, half_phase, half_entry, job_pair, job_phase, job_beat);

  always_ff @(posedge gclk) begin
    half_clear <= ~half_done & ~half_hazard;
  end

  // STAGE 3: QUARTER SUMS
  logic [8:0]  quarter_left;
  logic [8:0]  quarter_right;
  logic        s4_valid;
  logic [11:1] s4_col;
  logic [10:0] s4_pair;
  logic        s4_last;

  always_ff @(posedge gclk) begin
    if (s3_valid && s3_row[1] && !s3_col[0]) begin
      quarter_left <= {1'b0, s3_half} + {1'b0, s3_above};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & s3_row[1] & s3_col[0];
    end
  end

  always_ff @(posedge gclk) begin
    quarter_right <= {1'b0, s3_half} + {1'b0, s3_above};
    s4_col <= s3_col[11:1];
    s4_pair <= s3_pair;
    s4_last <= (s3_col == last_col);
  end

  // STAGE 4: QUARTER BEATS
  logic [7:0]        quarter_pixel;
  logic [3:0]        quarter_slot;
  logic [119:0]      quarter_pack;
  logic              quarter_done;
  logic              quarter_valid;
  logic [DATA_W-1:0] quarter_data;
  logic [6:0]        quarter_entry;
  logic [10:0]       quarter_pair;
  logic              quarter_hazard;
  logic              quarter_clear;
  logic              quarter_write;

  assign quarter_pixel = 8'(({1'b0, quarter_left} + {1'b0, quarter_right} + 10'd2) >> 2);
  assign quarter_slot = s4_col[4:1];
  assign quarter_done = s4_valid & ((quarter_slot == 4'd15) | s4_last);

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 15; slot++) begin
      if (s4_valid && quarter_slot == 4'(slot)) begin
        quarter_pack[8*slot +: 8] <= quarter_pixel;
      end
    end
  end

  // Quarter row z goes over half row 2z, whose entries this row has read.
`ifdef BAYONNE_4K
  logic quarter_word;    // next LB2 word of the quarter beat
  logic quarter_written;

  assign quarter_written = quarter_write & quarter_word;

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      quarter_valid <= 1'b0;
    end else if (quarter_done) begin
      quarter_valid <= 1'b1;
    end else if (quarter_written) begin
      quarter_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || abort || quarter_done) begin
      quarter_word <= 1'b0;
    end else if (quarter_write) begin
      quarter_word <= ~quarter_word;
    end
  end
`else
  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      quarter_valid <= 1'b0;
    end else if (quarter_done) begin
      quarter_valid <= 1'b1;
    end else if (quarter_write) begin
      quarter_valid <= 1'b0;
    end
  end
`endif

  // A row of a width that is an odd multiple of 32 ends in half a quarter beat,
  // whose upper half is written as zeros.
  always_ff @(posedge gclk) begin
    if (quarter_done) begin
      if (quarter_slot == 4'd7) begin
        quarter_data <= {64'd0, quarter_pixel, quarter_pack[55:0]};
      end else begin
        quarter_data <= {quarter_pixel, quarter_pack};
      end
      quarter_entry <= s4_col[11:5];
      quarter_pair <= s4_pair;
    end
  end

  assign quarter_hazard = unsent(quarter_pair, 2'd0, {1'b0, quarter_entry}, job_pair, job_phase, job_beat);

  always_ff @(posedge gclk) begin
    quarter_clear <= ~quarter_done & ~quarter_hazard;
  end

  // PRODUCER PROGRESS
  logic [11:0] half_rows;
  logic [7:0]  half_beats;
  logic [10:0] quarter_rows;
  logic [6:0]  quarter_beats;

`ifdef BAYONNE_4K
  always_ff @(posedge gclk) begin
    if (rst || begin_frame) begin
      half_rows <= '0;
      half_beats <= '0;
      quarter_rows <= '0;
      quarter_beats <= '0;
    end else begin
      if (half_written) begin
        if (half_beats == last_half_beat) begin
          half_beats <= '0;
          half_rows <= half_rows + 1'b1;
        end else begin
          half_beats <= half_beats + 1'b1;
        end
      end
      if (quarter_written) begin
        if (quarter_beats == last_quarter_beat) begin
          quarter_beats <= '0;
          quarter_rows <= quarter_rows + 1'b1;
        end else begin
          quarter_beats <= quarter_beats + 1'b1;
        end
      end
    end
  end
`else
  always_ff @(posedge gclk) begin
    if (rst || begin_frame) begin
      half_rows <= '0;
      half_beats <= '0;
      quarter_rows <= '0;
      quarter_beats <= '0;
    end else begin
      if (half_write) begin
        if (half_beats == last_half_beat) begin
          half_beats <= '0;
          half_rows <= half_rows + 1'b1;
        end else begin
          half_beats <= half_beats + 1'b1;
        end
      end
      if (quarter_write) begin
        if (quarter_beats == last_quarter_beat) begin
          quarter_beats <= '0;
          quarter_rows <= quarter_rows + 1'b1;
        end else begin
          quarter_beats <= quarter_beats + 1'b1;
        end
      end
    end
  end
`endif

  // LINE BUFFER PORTS
  // Pipeline reads come first because their data is used in the next cycle,
  // then the staged writes, then the writer.
  logic              writer_request;
  logic              writer_lb2;
  logic [7:0]        writer_entry;
  logic              writer_grant;
`ifndef BAYONNE_4K
  logic              writer_macro;
`endif
  logic [DATA_W-1:0] writer_rdata;
`ifdef BAYONNE_4K
  logic              writer_source;    // LB2, else LB0 and LB1
  logic              lb01_busy;
`else
  logic [1:0]        writer_source;
  logic [1:0]        lb01_busy;
  logic              half_macro;
`endif
  logic              lb2_busy;
  logic              half_lb2_pending;

`ifndef BAYONNE_4K
  assign half_macro = half_entry[0];
`endif
  assign half_lb2_pending = half_valid & half_to_lb2;

`ifdef BAYONNE_4K
  // The writer's LB2 beat takes two reads. The low word is read first and
  // held, and the grant comes with the read of the high word, so that the
  // writer sees one beat as in the base.
  logic        writer_low_read;
  logic        writer_low_pending;
  logic        writer_low_ready;
  logic [63:0] writer_low;

  always_comb begin
    lb01_busy = read_lb01 | full_write;
    half_write = half_valid & half_clear & (half_to_lb2 ? ~read_lb2 : ~lb01_busy);
    if (half_write && !half_to_lb2) begin
      lb01_busy = 1'b1;
    end
    lb2_busy = read_lb2 | half_lb2_pending;
    quarter_write = quarter_valid & quarter_clear & ~lb2_busy;
    if (quarter_write) begin
      lb2_busy = 1'b1;
    end
    writer_low_read = writer_request & writer_lb2 & ~writer_low_pending & ~writer_low_ready & ~lb2_busy;
    writer_grant = writer_request & (writer_lb2 ? (writer_low_pending | writer_low_ready) & ~lb2_busy
                                                : ~lb01_busy);
  end

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      writer_low_pending <= 1'b0;
      writer_low_ready <= 1'b0;
    end else begin
      writer_low_pending <= writer_low_read;
      if (writer_grant && writer_lb2) begin
        writer_low_ready <= 1'b0;
      end else if (writer_low_pending) begin
        writer_low_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (writer_low_pending) begin
      writer_low <= lb2_rdata;
    end
  end
`else
  // A quarter beat also waits while a half beat for LB2 is pending, so that
  // the LB2 data select is a register.
  always_comb begin
    lb01_busy = 2'b00;
    if (read_lb01 || full_write) begin
      lb01_busy[lb01_entry[0]] = 1'b1;
    end
    half_write = half_valid & half_clear & (half_to_lb2 ? ~read_lb2 : ~lb01_busy[half_macro]);
    if (half_write && !half_to_lb2) begin
      lb01_busy[half_macro] = 1'b1;
    end
    lb2_busy = read_lb2 | half_lb2_pending;
    quarter_write = quarter_valid & quarter_clear & ~lb2_busy;
    if (quarter_write) begin
      lb2_busy = 1'b1;
    end
    writer_macro = writer_entry[0];
    writer_grant = writer_request & (writer_lb2 ? ~lb2_busy : ~lb01_busy[writer_macro]);
  end
`endif

`ifdef BAYONNE_4K
  // LB0 AND LB1
  logic              lb01_ce;
  logic              lb01_we;
  logic [7:0]        lb01_addr;
  logic [DATA_W-1:0] lb01_wdata;

  always_comb begin
    lb01_ce = 1'b0;
    lb01_we = 1'b0;
    lb01_addr = writer_entry;
    lb01_wdata = full_write ? {pix_data, full_pack} : half_data;
    if (read_lb01 || full_write) begin
      lb01_ce = 1'b1;
      lb01_we = full_write;
      lb01_addr = lb01_entry[7:0];
    end else if (half_write && !half_to_lb2) begin
      lb01_ce = 1'b1;
      lb01_we = 1'b1;
      lb01_addr = half_entry;
    end else if (writer_grant && !writer_lb2) begin
      lb01_ce = 1'b1;
    end
  end

  sram_256x64 u_lb0 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (lb01_ce),
    .we      (lb01_we),
    .addr    (lb01_addr),
    .wdata   (lb01_wdata[63:0]),
    .rdata   (lb0_rdata)
  );

  sram_256x64 u_lb1 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (lb01_ce),
    .we      (lb01_we),
    .addr    (lb01_addr),
    .wdata   (lb01_wdata[127:64]),
    .rdata   (lb1_rdata)
  );

  // LB2
  logic        lb2_ce;
  logic        lb2_we;
  logic [7:0]  lb2_addr;
  logic [63:0] lb2_wdata;

  always_comb begin
    lb2_ce = 1'b0;
    lb2_we = 1'b0;
    lb2_addr = {writer_entry[6:0], writer_low_pending | writer_low_ready};
    if (half_lb2_pending) begin
      lb2_wdata = half_word ? half_data[127:64] : half_data[63:0];
    end else begin
      lb2_wdata = quarter_word ? quarter_data[127:64] : quarter_data[63:0];
    end
    if (read_lb2) begin
      lb2_ce = 1'b1;
      lb2_addr = s1_col[10:3];
    end else if (half_write && half_to_lb2) begin
      lb2_ce = 1'b1;
      lb2_we = 1'b1;
      lb2_addr = {half_entry[6:0], half_word};
    end else if (quarter_write) begin
      lb2_ce = 1'b1;
      lb2_we = 1'b1;
      lb2_addr = {quarter_entry, quarter_word};
    end else if (writer_low_read || (writer_grant && writer_lb2)) begin
      lb2_ce = 1'b1;
    end
  end

  sram_256x64 u_lb2 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (lb2_ce),
    .we      (lb2_we),
    .addr    (lb2_addr),
    .wdata   (lb2_wdata),
    .rdata   (lb2_rdata)
  );

  always_ff @(posedge gclk) begin
    if (writer_grant) begin
      writer_source <= writer_lb2;
    end
  end

  assign writer_rdata = writer_source ? {lb2_rdata, writer_low} : {lb1_rdata, lb0_rdata};
`else
  // LB0 AND LB1
  logic [1:0]        lb01_ce;
  logic [1:0]        lb01_we;
  logic [7:0]        lb01_addr [2];
  logic [DATA_W-1:0] lb01_wdata [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lb01_ce[m] = 1'b0;
      lb01_we[m] = 1'b0;
      lb01_addr[m] = {1'b0, writer_entry[7:1]};
      lb01_wdata[m] = full_write ? {pix_data, full_pack} : half_data;
      if ((read_lb01 || full_write) && lb01_entry[0] == 1'(m)) begin
        lb01_ce[m] = 1'b1;
        lb01_we[m] = full_write;
        lb01_addr[m] = lb01_entry[8:1];
      end else if (half_write && !half_to_lb2 && half_macro == 1'(m)) begin
        lb01_ce[m] = 1'b1;
        lb01_we[m] = 1'b1;
        lb01_addr[m] = {1'b0, half_entry[7:1]};
      end else if (writer_grant && !writer_lb2 && writer_macro == 1'(m)) begin
        lb01_ce[m] = 1'b1;
      end
    end
  end

  sram_256x128 u_lb0 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (lb01_ce[0]),
    .we      (lb01_we[0]),
    .addr    (lb01_addr[0]),
    .wdata   (lb01_wdata[0]),
    .rdata   (lb0_rdata)
  );

  sram_256x128 u_lb1 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (lb01_ce[1]),
    .we      (lb01_we[1]),
    .addr    (lb01_addr[1]),
    .wdata   (lb01_wdata[1]),
    .rdata   (lb1_rdata)
  );

  // LB2
  logic              lb2_ce;
  logic              lb2_we;
  logic [7:0]        lb2_addr;
  logic [DATA_W-1:0] lb2_wdata;

  always_comb begin
    lb2_ce = 1'b0;
    lb2_we = 1'b0;
    lb2_addr = writer_entry;
    lb2_wdata = half_lb2_pending ? half_data : quarter_data;
    if (read_lb2) begin
      lb2_ce = 1'b1;
      lb2_addr = s1_col[11:4];
    end else if (half_write && half_to_lb2) begin
      lb2_ce = 1'b1;
      lb2_we = 1'b1;
      lb2_addr = half_entry;
    end else if (quarter_write) begin
      lb2_ce = 1'b1;
      lb2_we = 1'b1;
      lb2_addr = {1'b0, quarter_entry};
    end else if (writer_grant && writer_lb2) begin
      lb2_ce = 1'b1;
    end
  end

  sram_256x128 u_lb2 (
    .clk     (gclk),
    .scan_en (scan_en),
    .ce      (lb2_ce),
    .we      (lb2_we),
    .addr    (lb2_addr),
    .wdata   (lb2_wdata),
    .rdata   (lb2_rdata)
  );

  always_ff @(posedge gclk) begin
    if (writer_grant) begin
      writer_source <= writer_lb2 ? 2'd2 : {1'b0, writer_macro};
    end
  end

  always_comb begin
    case (writer_source)
      2'd0: writer_rdata = lb0_rdata;
      2'd1: writer_rdata = lb1_rdata;
      default: writer_rdata = lb2_rdata;
    endcase
  end
`endif

  // WRITER
  logic writer_idle;
  logic rows_settled;
  logic last_rows_done;

  pyramid_writer u_writer (
    .clk           (gclk),
    .rst           (rst),
    .frame_start       (begin_frame),
    .frame_abort       (writer_abort),
    .frame_base        (frame_base),
    .half_row_beats    (half_row_beats),
    .quarter_row_beats (quarter_row_beats),
    .half_row_count    (half_row_count),
    .half_rows     (half_rows),
    .half_beats    (half_beats),
    .quarter_rows  (quarter_rows),
    .quarter_beats (quarter_beats),
    .read_request  (writer_request),
    .read_lb2      (writer_lb2),
    .read_entry    (writer_entry),
    .read_grant    (writer_grant),
    .read_data     (writer_rdata),
    .job_pair      (job_pair),
    .job_phase     (job_phase),
    .job_beat      (job_beat),
    .wvalid        (wvalid),
    .wready        (wready),
    .waddr         (waddr),
    .wfirst        (wfirst),
    .wlast         (wlast),
    .wdata         (wdata),
    .wdone         (wdone),
    .rows_restart  (rows_start),
    .block_rows    (block_rows),
    .rows_settled  (rows_settled),
    .last_rows_done (last_rows_done),
    .sent          (writer_sent),
    .idle          (writer_idle)
  );

  // BLOCK ROW COUNT
  // block_rows stays with the last frame until its marks are popped. The
  // matcher takes the frame start and abort in step with it, and a start
  // is held for the cycle in which the count's last value first shows.
  logic rows_ready;
  logic count_pending;
  logic rows_switch;
  logic rows_abort_held;

  assign rows_start = (frame_start & rows_ready) | rows_switch;
  assign rows_abort = ~count_pending & (frame_abort | rows_abort_held);

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_pending <= 1'b0;
      rows_switch <= 1'b0;
      rows_abort_held <= 1'b0;
    end else begin
      if (frame_start && !rows_ready) begin
        count_pending <= 1'b1;
      end else if (rows_switch) begin
        count_pending <= 1'b0;
      end
      rows_switch <= count_pending & ~begin_pending & last_rows_done & ~rows_switch;
      rows_abort_held <= count_pending & (rows_abort_held | frame_abort);
    end
  end

  always_ff @(posedge gclk) begin
    rows_ready <= drained & rows_settled & ~begin_pending & ~count_pending & ~frame_start;
  end

  // READY AND IDLE
  // Between frames pix_ready tells the stream controller that no frame start
  // is still held here, so that the next frame may start. After an abort it
  // also waits until the writer has sent its burst, so that a write port that
  // never takes the burst keeps the next frame out.
  logic blocked;
  logic idle;
  logic aborted;

  always_ff @(posedge gclk) begin
    if (rst || frame_start || frame_end) begin
      aborted <= 1'b0;
    end else if (frame_abort) begin
      aborted <= 1'b1;
    end
  end

  assign blocked = full_hazard | (half_valid & half_hazard) | (quarter_valid & quarter_hazard);
  assign pipeline_empty = ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~half_valid & ~quarter_valid;
  assign idle = ~frame_open & rows_ready & writer_idle;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pix_ready <= 1'b1;
      busy <= 1'b0;
    end else begin
      if (frame_start) begin
        pix_ready <= 1'b1;
      end else if (frame_open && !frame_end && !frame_abort) begin
        pix_ready <= ~blocked;
      end else begin
        pix_ready <= ~begin_pending & ~count_pending & (~aborted | drained) & ~frame_end & ~frame_abort;
      end
      busy <= ~idle | frame_start;
    end
  end

endmodule
