// Link word decoder: frame header, row and pair counters, link errors and buffer rotation.
module stream_ctrl
  import bayonne_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  cfg_t              cfg,

  // LINK FIFO
  input  logic              fifo_rvalid,
  output logic              fifo_rready,
  input  logic [FIFO_W-1:0] fifo_rdata,
  input  logic              fifo_overflow,
  input  logic              link_reset,
  input  logic              link_closing,
  output logic              link_accept,

  // FRAMES
  input  logic [2:0]        buffers_busy,
  output frame_t            frame,
  output logic              frame_start,
  output logic              header_taken,
  output logic [15:0]       header_time,
  output logic              frame_end,
  output logic              frame_abort,
  output logic              row_start,    // in the cycle the ROW_START word leaves the FIFO
  output logic [12:0]       row_index,

  // PIXEL PAIRS
  output logic              pix_valid,
  input  logic              pix_ready,
  output logic [15:0]       pix_data,     // odd pixel above even pixel
  output logic [11:0]       pix_col,      // pair index in the row
  output logic [12:0]       pix_row,
  input  logic              pyramid_pending,  // the pyramid takes only row 0 so far

  // STATUS EVENTS
  output logic              link_error,
  output logic              write_overflow,
  output logic              buffer_drop
);

  typedef enum logic [2:0] {
    HUNT,       // drop words until FRAME_START
    BETWEEN,    // last frame ended, expect FRAME_START
    HEADER,     // FRAME_START taken, expect ROW_TIME
    WAIT,       // header complete, wait until the pyramid holds no earlier frame start
    ACTIVE      // frame started, rows and pairs
  } state_t;

  state_t state;
  logic   unused_fields;

  assign unused_fields = ^{cfg.focal, cfg.awqos, cfg.arqos};

  // WORD DECODE
  logic        take;
  logic        is_marker;
  logic [3:0]  code;
  logic [15:0] payload;
  logic        is_pixel;
  logic        is_frame_start;
  logic        is_row_time;
  logic        is_row_start;
  logic        is_frame_end;
  logic        is_reserved;

  assign take = fifo_rvalid & fifo_rready;
  assign is_marker = fifo_rdata[FW_MARKER];
  assign code = fifo_rdata[19:16];
  assign payload = fifo_rdata[15:0];
  assign is_pixel = ~is_marker;
  assign is_frame_start = is_marker & (code == CODE_FRAME_START);
  assign is_row_time = is_marker & (code == CODE_ROW_TIME);
  assign is_row_start = is_marker & (code == CODE_ROW_START);
  assign is_frame_end = is_marker & (code == CODE_FRAME_END);
  assign is_reserved = is_marker & (code > CODE_FRAME_END);

  // ROW AND PAIR COUNTERS
  logic [12:0] next_row;       // row in progress, or the next row between rows
  logic        row_open;
  logic [11:0] pair_count;
  logic        later_row;      // row 0 is complete
  logic        last_pair;
  logic        rows_done;

  assign last_pair = (pair_count == frame.width[12:1] - 1'b1);
  assign rows_done = (next_row == frame.height);

  // CHECKS
  logic row_start_ok;
  logic pixel_ok;
  logic frame_end_ok;
  logic forced_stop;
  logic word_error;

  assign row_start_ok = (state == ACTIVE) & ~row_open & ~rows_done & (payload[15:13] == 3'd0) & (payload[12:0] == next_row);
  assign pixel_ok = (state == ACTIVE) & row_open;
  assign frame_end_ok = (state == ACTIVE) & ~row_open & rows_done;
  assign forced_stop = fifo_overflow | link_reset;

  always_comb begin
    word_error = 1'b0;
    if (take && state != HUNT) begin
      if (is_reserved) begin
        word_error = 1'b1;
      end
      if (is_frame_start && (state == HEADER || state == ACTIVE)) begin
        word_error = 1'b1;
      end
      if (is_row_time && state != HEADER) begin
        word_error = 1'b1;
      end
      if (is_row_start && !row_start_ok) begin
        word_error = 1'b1;
      end
      if (is_pixel && !pixel_ok) begin
        word_error = 1'b1;
      end
      if (is_frame_end && !frame_end_ok) begin
        word_error = 1'b1;
      end
    end
  end

  assign row_start = take & is_row_start & row_start_ok & ~forced_stop;
  assign row_index = payload[12:0];
  assign header_time = header_timestamp;

  // FIFO READ
  // Pairs wait for the pyramid, and the pairs after row 0 also wait until the
  // pyramid has sent the last frame's beats. A complete header waits only
  // while the pyramid still holds the start of an earlier frame.
  always_comb begin
    case (state)
      WAIT: fifo_rready = 1'b0;
      ACTIVE: fifo_rready = (~pix_valid | pix_ready) & ~(row_open & later_row & pyramid_pending);
      default: fifo_rready = ~rst;
    endcase
  end

  // READ HOLDS
  // The overflow event comes a few cycles after the FIFO filled, through the
  // write side's view of the read pointer and a crossing back, by which time
  // the pyramid may take pairs again. A hold in the frame therefore counts
  // until the core has read the FIFO empty.
  logic read_held;

  always_ff @(posedge clk) begin
    if (rst || state != ACTIVE) begin
      read_held <= 1'b0;
    end else if (!fifo_rready) begin
      read_held <= 1'b1;
    end else if (!fifo_rvalid) begin
      read_held <= 1'b0;
    end
  end

  // FRAME STATE
  logic [15:0] header_timestamp;
  logic [15:0] header_row_time;
  logic [12:0] header_width;
  logic [27:0] header_base;
  logic [12:0] header_height;
  logic [1:0]  next_buffer;
  logic [15:0] next_sequence;
  logic        chain;          // the last taken frame came directly before
  logic        next_busy;
  logic        start_taken;

  always_comb begin
    case (next_buffer)
      2'd0: next_busy = buffers_busy[0];
      2'd1: next_busy = buffers_busy[1];
      default: next_busy = buffers_busy[2];
    endcase
  end

  assign start_taken = take & is_frame_start & cfg.enable & ~next_busy & ~forced_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      chain <= 1'b0;
      next_buffer <= 2'd0;
      next_sequence <= 16'd0;
      frame <= '0;
    end else if (forced_stop) begin
      state <= HUNT;
    end else begin
      // While ENABLE is clear between frames the capture side drops words, so
      // the stream is picked up again only at a FRAME_START.
      if (!cfg.enable && (state == HUNT || state == BETWEEN)) begin
        chain <= 1'b0;
      end
      if (!cfg.enable && state == BETWEEN) begin
        state <= HUNT;
      end

      if (word_error) begin
        state <= HUNT;
      end

      if (take && is_frame_start) begin
        if (start_taken) begin
          state <= HEADER;
        end else begin
          state <= HUNT;
          chain <= 1'b0;
        end
      end

      if (take && is_row_time && state == HEADER) begin
        state <= WAIT;
      end

      if (state == WAIT && pix_ready) begin
        state <= ACTIVE;
        frame <= {next_buffer, next_sequence, header_timestamp, header_row_time, header_width, header_height, header_base, chain};
        chain <= 1'b1;
        next_buffer <= (next_buffer == 2'd2) ? 2'd0 : next_buffer + 1'b1;
        next_sequence <= next_sequence + 1'b1;
      end

      if (take && is_frame_end && frame_end_ok) begin
        state <= BETWEEN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && is_frame_start) begin
      header_timestamp <= payload;
      header_width <= cfg.width;
      case (next_buffer)
        2'd0: header_base <= cfg.base0;
        2'd1: header_base <= cfg.base1;
        default: header_base <= cfg.base2;
      endcase
      header_height <= cfg.height;
    end
    if (take && is_row_time) begin
      header_row_time <= payload;
    end
  end

  // ROWS AND PAIRS
  always_ff @(posedge clk) begin
    if (rst || state != ACTIVE) begin
      next_row <= 13'd0;
      row_open <= 1'b0;
      later_row <= 1'b0;
      pair_count <= 12'd0;
    end else if (take && !forced_stop) begin
      if (is_row_start && row_start_ok) begin
        row_open <= 1'b1;
        pair_count <= 12'd0;
      end
      if (is_pixel && pixel_ok) begin
        pair_count <= pair_count + 1'b1;
        if (last_pair) begin
          row_open <= 1'b0;
          later_row <= 1'b1;
          next_row <= next_row + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || forced_stop || word_error) begin
      pix_valid <= 1'b0;
    end else if (take && is_pixel && pixel_ok) begin
      pix_valid <= 1'b1;
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && is_pixel && pixel_ok) begin
      pix_data <= payload;
      pix_col <= pair_count;
      pix_row <= next_row;
    end
  end

  // PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      header_taken <= 1'b0;
      frame_end <= 1'b0;
      frame_abort <= 1'b0;
      link_error <= 1'b0;
      write_overflow <= 1'b0;
      buffer_drop <= 1'b0;
      link_accept <= 1'b0;
    end else begin
      frame_start <= (state == WAIT) & pix_ready & ~forced_stop;
      header_taken <= take & is_row_time & (state == HEADER) & ~forced_stop;
      frame_end <= take & is_frame_end & frame_end_ok & ~forced_stop;
      frame_abort <= (state == ACTIVE) & (forced_stop | word_error);
      link_error <= word_error & ~forced_stop;
      write_overflow <= (state == ACTIVE) & fifo_overflow & (~fifo_rready | read_held);
      buffer_drop <= take & is_frame_start & cfg.enable & next_busy & ~forced_stop;
      link_accept <= (cfg.enable | (state == HEADER) | (state == WAIT) | (state == ACTIVE)) & ~link_closing;
    end
  end

endmodule
