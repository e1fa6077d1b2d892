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

  output logic [7:0]        block_rows,
  output logic              overflow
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

  // CLOCK GATE
  logic gclk;
  logic busy;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (rst | frame_start | busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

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
  assign half_row_beats = frame.width[12:5];
  assign quarter_row_beats = frame.width[12:6] + {6'd0, frame.width[5]};
  assign half_row_count = frame.height[12:1];

  always_ff @(posedge gclk) begin
    if (frame_start) begin
      last_col <= frame.width[12:1] - 1'b1;
      last_entry <= frame.width[12:4] - 1'b1;
      last_half_beat <= half_row_beats - 1'b1;
      last_quarter_beat <= quarter_row_beats - 1'b1;
    end
  end

  always_comb begin
    case (frame.buffer)
      2'd0: frame_base = cfg.base0;
      2'd1: frame_base = cfg.base1;
      default: frame_base = cfg.base2;
    endcase
  end

  assign unused_inputs = ^{frame, cfg.enable, cfg.width, cfg.height, cfg.focal, cfg.awqos, cfg.arqos};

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

  assign full_write = accept & even_row & (pair_slot == 3'd7);
  assign full_hazard = even_row & ~pix_row[1] & (row_pair != 11'd0) & (pair_slot[2:1] == 2'b11)
                     & (lb01_entry < {1'b0, half_row_beats})
                     & unsent(row_pair - 1'b1, 2'd1, lb01_entry[7:0], job_pair, job_phase, job_beat);

  // STAGE 1: EVEN ROW PIXELS AND PAIR SUMS
  logic        s1_valid;
  logic [11:0] s1_col;
  logic [12:1] s1_row;
  logic        s1_macro;
  logic [15:0] s1_pair;
  logic [DATA_W-1:0] even_hold;
  logic [DATA_W-1:0] lb01_rdata;
  logic [15:0] even_pixels;
  logic [DATA_W-1:0] lb0_rdata;
  logic [DATA_W-1:0] lb1_rdata;

  always_ff @(posedge gclk) begin
    if (rst || frame_abort) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept & ~even_row;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      s1_col <= pix_col;
      s1_row <= pix_row[12:1];
      s1_macro <= lb01_entry[0];
      s1_pair <= pix_data;
    end
  end

  assign lb01_rdata = s1_macro ? lb1_rdata : lb0_rdata;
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

  assign read_lb2 = s1_valid & s1_row[1] & (s1_col[3:0] == 4'd0);

  always_ff @(posedge gclk) begin
    if (rst || frame_abort) begin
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
  logic [DATA_W-1:0] lb2_rdata;
  logic [DATA_W-1:0] half_hold;
  logic [7:0]  half_above;
  logic        s3_valid;
  logic [11:0] s3_col;
  logic [12:1] s3_row;
  logic [7:0]  s3_half;
  logic [7:0]  s3_above;

  assign half_pixel = 8'(({1'b0, s2_top_sum} + {1'b0, s2_bottom_sum} + 10'd2) >> 2);
  assign half_above = (s2_col[3:0] == 4'd0) ? lb2_rdata[7:0] : half_hold[8*s2_col[3:0] +: 8];

  always_ff @(posedge gclk) begin
    if (s2_valid && s2_row[1] && s2_col[3:0] == 4'd0) begin
      half_hold <= lb2_rdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || frame_abort) begin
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
  always_ff @(posedge gclk) begin
    if (rst || frame_abort) begin
      half_valid <= 1'b0;
    end else if (half_done) begin
      half_valid <= 1'b1;
    end else if (half_write) begin
      half_valid <= 1'b0;
    end
  end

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
    if (rst || frame_abort) begin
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
  always_ff @(posedge gclk) begin
    if (rst || frame_abort) begin
      quarter_valid <= 1'b0;
    end else if (quarter_done) begin
      quarter_valid <= 1'b1;
    end else if (quarter_write) begin
      quarter_valid <= 1'b0;
    end
  end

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

  always_ff @(posedge gclk) begin
    if (rst || frame_start) begin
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

  // LINE BUFFER PORTS
  // Pipeline reads come first because their data is used in the next cycle,
  // then the staged writes, then the writer.
  logic              writer_request;
  logic              writer_lb2;
  logic [7:0]        writer_entry;
  logic              writer_grant;
  logic              writer_macro;
  logic [DATA_W-1:0] writer_rdata;
  logic [1:0]        writer_source;
  logic [1:0]        lb01_busy;
  logic              half_macro;
  logic              lb2_busy;
  logic              half_lb2_pending;

  assign half_macro = half_entry[0];
  assign half_lb2_pending = half_valid & half_to_lb2;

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
    .clk   (gclk),
    .ce    (lb01_ce[0]),
    .we    (lb01_we[0]),
    .addr  (lb01_addr[0]),
    .wdata (lb01_wdata[0]),
    .rdata (lb0_rdata)
  );

  sram_256x128 u_lb1 (
    .clk   (gclk),
    .ce    (lb01_ce[1]),
    .we    (lb01_we[1]),
    .addr  (lb01_addr[1]),
    .wdata (lb01_wdata[1]),
    .rdata (lb1_rdata)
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
    .clk   (gclk),
    .ce    (lb2_ce),
    .we    (lb2_we),
    .addr  (lb2_addr),
    .wdata (lb2_wdata),
    .rdata (lb2_rdata)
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

  // WRITER
  logic writer_idle;

  pyramid_writer u_writer (
    .clk           (gclk),
    .rst           (rst),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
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
    .block_rows    (block_rows),
    .idle          (writer_idle)
  );

  // READY, OVERFLOW AND IDLE
  // Between frames pix_ready tells the stream controller that every write of
  // the last frame is acknowledged, so that the next frame may start.
  logic blocked;
  logic pipeline_empty;
  logic idle;

  assign blocked = full_hazard | (half_valid & half_hazard) | (quarter_valid & quarter_hazard);
  assign pipeline_empty = ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~half_valid & ~quarter_valid;
  assign idle = ~frame_open & pipeline_empty & writer_idle;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pix_ready <= 1'b1;
      overflow <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (frame_start) begin
        pix_ready <= 1'b1;
      end else if (frame_open && !frame_end && !frame_abort) begin
        pix_ready <= ~blocked;
      end else begin
        pix_ready <= idle & ~frame_end & ~frame_abort;
      end
      overflow <= frame_abort & frame_open & ~pix_ready;
      busy <= ~idle | frame_start;
    end
  end

endmodule
