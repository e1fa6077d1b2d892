// Bracket tracker of one sample ring: search, prefetch, span reciprocal, gap state and row snapshot.
module traj_tracker #(
  parameter int FIELDS = 3            // values in a ring entry, 16 bits each
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,          // the ring was reset on its own clock

  // RING READ PORT
  input  logic [7:0]  wptr_gray,      // committed samples, Gray code
  output logic        ren,
  output logic [6:0]  raddr,
  input  logic [63:0] rdata,

  // TIMES
  input  logic        row,
  input  logic [23:0] row_time,       // of the next row, the bracket's time
  input  logic [23:0] row_step,       // time since the previous row
  input  logic        retime,         // row_time changes at this edge
  input  logic        seek,           // row_time jumps to a new frame at this edge

  // SNAPSHOT OF THE ROW
  output logic [16*FIELDS-1:0] snap_base,
  output logic [17*FIELDS-1:0] snap_diff,
  output logic [15:0] snap_frac,
  output logic        snap_flag,

  output logic        searching,      // a header's search is asked for or running
  output logic        active
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    SCAN,
    START,
    DIVIDE,
    ISSUE,
    COMPARE
  } state_t;

  state_t      state;
  logic        probing;               // the read in flight is a search probe

  logic [7:0]  wptr_seen;
  logic [7:0]  committed;             // commits modulo 256
  logic [7:0]  lo_index;
  logic        lo_valid;
  logic        hi_valid;
  logic [63:0] lo;
  logic [63:0] hi;                    // also the sample being fetched while hi_valid is low
  logic [17*FIELDS-1:0] diff;         // hi - lo, per field
  logic [7:0]  behind;                // held samples older than lo that may be used
  logic [15:0] span;
  logic        ren_delayed;           // read data is valid in this cycle
  logic        fetched_valid;
  logic        fetched_passed;        // the tracked time is at or after the fetched sample
  logic [7:0]  scan_index;            // next sample to read in a scan
  logic        scan_more;

  logic        seek_wanted;
  logic [7:0]  seek_base;             // oldest sample that the search may return
  logic [7:0]  seek_low;              // samples below this position are at or before the time
  logic [7:0]  seek_high;             // samples from this position on are later than the time
  logic [7:0]  probe_position;
  logic [63:0] probe_data;            // the sample read by the last probe
  logic [63:0] below_data;            // the last probed sample at or before the time
  logic [15:0] probe_stamp;

  logic        gap;
  logic [16*FIELDS-1:0] gap_value;
  logic [7:0]  gap_base;              // first sample committed after the gap began
  logic [22:0] elapsed;               // bit 22 set once 16384 ticks have passed
  logic [22:0] elapsed_next;

  logic [15:0] frac;                  // of the bracket at the next row's time
  logic        frac_ready;

  logic        recip_start;
  logic        recip_busy;
  logic        recip_done;
  logic [24:0] recip;

  logic [15:0] track_ticks;           // bracket time in whole ticks

  assign track_ticks = row_time[23:8];

  // COMMIT COUNT
  logic [7:0] binary;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      binary[i] = ^(wptr_gray >> i);
    end
  end

  always_ff @(posedge clk) begin
    wptr_seen <= wptr_gray;
    committed <= binary;
  end

  // RING STATE
  logic [7:0]  distance;
  logic        overwritten;
  logic        need_lo;
  logic        need_hi;
  logic        can_advance;
  logic [8:0]  held_sum;
  logic [7:0]  held;                  // samples the search may reach, at most the ring

  assign distance = committed - lo_index;
  assign overwritten = (distance > 8'd128);
  assign need_lo = !lo_valid && (distance != 8'd0);
  assign need_hi = lo_valid && !hi_valid && (distance >= 8'd2);
  assign can_advance = hi_valid && !earlier(track_ticks, hi[63:48]);
  assign held_sum = {1'b0, distance} + {1'b0, behind};
  assign held = (held_sum > 9'd128) ? 8'd128 : held_sum[7:0];

  // ROW CLASSIFICATION
  typedef enum logic [2:0] {
    PICK_ZERO,
    PICK_LO,
    PICK_HI,
    PICK_GAP,
    PICK_BRACKET
  } pick_t;

  logic [23:0] row_minus_lo;
  logic        lo_at_or_before;
  logic        hi_later;
  logic        lo_after_gap;
  logic        hi_ready;
  logic [7:0]  lo_from_gap;
  pick_t       pick;
  logic        gap_enter;
  logic        gap_leave;
  logic        gap_stay;
  logic        discard;
  logic        force_advance;

  assign row_minus_lo = {row_time[23:8] - lo[63:48], row_time[7:0]};
  assign lo_at_or_before = lo_valid && !row_minus_lo[23];
  // A hi whose fraction is still being formed counts as not yet committed, so a
  // late sample never leaves the gap state out of step with the values.
  // While in a gap, lo never goes below the gap's own sample, so hi is always
  // a sample from after the gap began.
  assign hi_ready = frac_ready;
  assign hi_later = hi_ready && earlier(row_time[23:8], hi[63:48]);
  assign lo_from_gap = lo_index - gap_base;
  assign lo_after_gap = !lo_from_gap[7];
  assign discard = elapsed_next[22];

  always_comb begin
    pick = PICK_ZERO;
    gap_enter = 1'b0;
    gap_leave = 1'b0;
    gap_stay = 1'b0;
    force_advance = 1'b0;
    if (!lo_valid) begin
      pick = PICK_ZERO;
    end else if (gap) begin
      if (hi_later) begin
        gap_leave = 1'b1;
        if (discard && !lo_after_gap) begin
          pick = PICK_HI;
          force_advance = 1'b1;
        end else if (lo_at_or_before) begin
          pick = PICK_BRACKET;
        end else begin
          pick = PICK_LO;
        end
      end else begin
        pick = PICK_GAP;
        gap_stay = 1'b1;
      end
    end else if (lo_at_or_before && hi_later) begin
      pick = PICK_BRACKET;
    end else if (!lo_at_or_before) begin
      pick = PICK_LO;
    end else if (hi_ready) begin
      pick = PICK_HI;
    end else begin
      pick = PICK_LO;
      gap_enter = (row_minus_lo != 24'd0);
    end
  end

  // SNAPSHOT
  // A pick other than a bracket gets a zero difference and fraction, so it
  // interpolates to its base. The fraction is cleared too because it is never
  // formed while the ring is empty.
  always_ff @(posedge clk) begin
    if (row) begin
      case (pick)
        PICK_LO: snap_base <= lo[16*FIELDS-1:0];
        PICK_HI: snap_base <= hi[16*FIELDS-1:0];
        PICK_GAP: snap_base <= gap_value;
        PICK_BRACKET: snap_base <= lo[16*FIELDS-1:0];
        default: snap_base <= '0;
      endcase
      snap_diff <= (pick == PICK_BRACKET) ? diff : '0;
      snap_frac <= (pick == PICK_BRACKET) ? frac : '0;
      snap_flag <= (pick != PICK_BRACKET);
    end
  end

  // GAP STATE
  logic [24:0] elapsed_sum;

  assign elapsed_sum = {2'b00, elapsed} + {1'b0, row_step};

  always_ff @(posedge clk) begin
    elapsed_next <= (elapsed_sum[24:22] != 3'd0) ? 23'h40_0000 : elapsed_sum[22:0];
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      gap <= 1'b0;
    end else if (row && gap_enter) begin
      gap <= 1'b1;
    end else if (row && gap_leave) begin
      gap <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row && gap_enter) begin
      gap_value <= lo[16*FIELDS-1:0];
      gap_base <= lo_index + 8'd1;
      elapsed <= '0;
    end else if (row && gap_stay) begin
      elapsed <= elapsed_next;
    end
  end

  // SEARCH
  // A frame header moves the time by a frame period or more, which a scan at
  // one sample a cycle cannot follow. The bracket is then found by halving the
  // held samples, one probe in three cycles, and the normal loads finish it.
  // An empty ring drops the request. Timestamps are taken as rising in commit order.
  // The sample that the search returns was read by one of its probes: the
  // last probe at or before the time, or, when every probe was later, the
  // probe at the oldest held sample, which is then the last probe. It becomes
  // lo in the cycle that ends the search, so a row never finds lo missing
  // between the search and a new read.
  logic        probe_later;
  logic [7:0]  low_next;
  logic [7:0]  high_next;
  logic [8:0]  middle_sum;
  logic [7:0]  middle;
  logic [7:0]  found;
  logic        probe_running;

  assign probe_running = (state == ISSUE) || (state == COMPARE) || (probing && (state == READ || state == CAPTURE));
  assign searching = seek_wanted || probe_running;
  assign probe_stamp = probe_data[63:48];
  assign probe_later = earlier(track_ticks, probe_stamp);
  assign low_next = (state == COMPARE && !probe_later) ? probe_position + 8'd1 : seek_low;
  assign high_next = (state == COMPARE && probe_later) ? probe_position : seek_high;
  assign middle_sum = {1'b0, low_next} + {1'b0, high_next} - 9'd1;
  assign middle = 8'(middle_sum >> 1);
  assign found = (low_next == 8'd0) ? 8'd0 : low_next - 8'd1;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      seek_wanted <= 1'b0;
    end else if (seek || (row && force_advance && probe_running)) begin
      seek_wanted <= 1'b1;
    end else if (!(row && force_advance) && (lo_valid || distance == 8'd0)) begin
      seek_wanted <= 1'b0;
    end
  end

  // FETCH AND STEP
  // After a reset of the core alone only the newest sample is taken, because a
  // count modulo 256 cannot tell how many older ones the ring holds.
  logic [6:0] read_index;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= IDLE;
      ren <= 1'b0;
      lo_index <= (clear || committed == 8'd0) ? committed : committed - 8'd1;
      lo_valid <= 1'b0;
      hi_valid <= 1'b0;
      behind <= '0;
      recip_start <= 1'b0;
    end else if (row && force_advance) begin
      // The end of a long gap moves lo, so any fetch in flight is dropped.
      state <= IDLE;
      ren <= 1'b0;
      recip_start <= 1'b0;
      lo <= hi;
      lo_index <= lo_index + 8'd1;
      hi_valid <= 1'b0;
      behind <= '0;
    end else if (seek_wanted && lo_valid) begin
      // Any fetch or divide in flight is dropped, and lo stays in use until the
      // result. A search runs on when lo is overwritten, because it replaces lo.
      state <= ISSUE;
      ren <= 1'b0;
      recip_start <= 1'b0;
      seek_low <= '0;
      seek_high <= held;
      seek_base <= committed - held;
    end else if (overwritten && !probe_running) begin
      state <= IDLE;
      ren <= 1'b0;
      lo_index <= committed - 8'd128;
      lo_valid <= 1'b0;
      hi_valid <= 1'b0;
      behind <= '0;
      recip_start <= 1'b0;
    end else begin
      ren <= 1'b0;
      recip_start <= 1'b0;
      case (state)
        IDLE: begin
          if (need_lo) begin
            probing <= 1'b0;
            read_index <= lo_index[6:0];
            ren <= 1'b1;
            state <= READ;
          end else if (can_advance) begin
            lo <= hi;
            lo_index <= lo_index + 8'd1;
            hi_valid <= 1'b0;
            if (behind != 8'd128) begin
              behind <= behind + 8'd1;
            end
          end else if (need_hi) begin
            read_index <= lo_index[6:0] + 7'd1;
            ren <= 1'b1;
            scan_index <= lo_index + 8'd2;
            fetched_valid <= 1'b0;
            state <= SCAN;
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          if (probing) begin
            probe_data <= rdata;
            state <= COMPARE;
          end else begin
            lo <= rdata;
            lo_valid <= 1'b1;
            state <= IDLE;
          end
        end
        ISSUE, COMPARE: begin
          seek_low <= low_next;
          seek_high <= high_next;
          if (state == COMPARE && !probe_later) begin
            below_data <= probe_data;
          end
          if (low_next != high_next) begin
            probing <= 1'b1;
            probe_position <= middle;
            read_index <= 7'(seek_base + middle);
            ren <= 1'b1;
            state <= READ;
          end else begin
            lo_index <= seek_base + found;
            behind <= found;
            if (state == COMPARE) begin
              lo <= (probe_later && low_next != 8'd0) ? below_data : probe_data;
            end
            lo_valid <= (state == COMPARE);
            hi_valid <= 1'b0;
            state <= IDLE;
          end
        end
        // Reads run one a cycle ahead of the compare, and a sample that the
        // tracked time has passed becomes lo without its reciprocal, so that a
        // bracket behind catches up at a sample a cycle. Read data is only
        // registered in its own cycle, as the ring's access time leaves no room.
        SCAN: begin
          if (fetched_valid && !fetched_passed) begin
            span <= hi[63:48] - lo[63:48];
            state <= START;
          end else begin
            if (fetched_valid) begin
              lo <= hi;
              lo_index <= lo_index + 8'd1;
              if (behind != 8'd128) begin
                behind <= behind + 8'd1;
              end
            end
            hi <= rdata;
            fetched_valid <= ren_delayed;
            if (scan_more) begin
              read_index <= scan_index[6:0];
              ren <= 1'b1;
              scan_index <= scan_index + 8'd1;
            end else if (!ren && !ren_delayed) begin
              state <= IDLE;
            end
          end
        end
        START: begin
          recip_start <= 1'b1;
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (recip_done) begin
            state <= IDLE;
            hi_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // A gap fixes the oldest sample that a search may reach.
      if (row && gap_enter) begin
        behind <= '0;
      end else if (row && gap_leave && discard) begin
        behind <= lo_from_gap;
      end
    end
  end

  assign raddr = read_index;
  assign fetched_passed = !earlier(track_ticks, hi[63:48]);
  assign scan_more = (scan_index != committed);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ren_delayed <= 1'b0;
    end else begin
      ren_delayed <= ren;
    end
  end

  // DIFFERENCE OF THE BRACKET
  logic [17*FIELDS-1:0] diff_next;

  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      diff_next[17 * i +: 17] = {hi[16 * i + 15], hi[16 * i +: 16]} - {lo[16 * i + 15], lo[16 * i +: 16]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE && recip_done) begin
      diff <= diff_next;
    end
  end

  // RECIPROCAL
  traj_recip u_recip (
    .clk   (clk),
    .rst   (rst),
    .start (recip_start),
    .span  (span),
    .busy  (recip_busy),
    .done  (recip_done),
    .recip (recip)
  );

  // FRACTION OF THE NEXT ROW
  // Formed ahead of the row, four bits of dt a cycle, and again whenever the
  // bracket or the row time changes. Inside a bracket dt * recip is below 2^32,
  // so the bits above are not formed.
  logic        frac_busy;
  logic        frac_done;
  logic [2:0]  frac_step;
  logic [7:0]  frac_index;
  logic        frac_stale;
  logic [31:0] frac_product;
  logic [31:0] frac_multiplicand;
  logic [23:0] frac_digits;
  logic        frac_match;
  logic [31:0] frac_sum;

  assign frac_match = (frac_index == lo_index) && !frac_stale;
  assign frac_ready = hi_valid && frac_done && frac_match;
  assign frac_sum = frac_product + frac_multiplicand * frac_digits[3:0];

  always_ff @(posedge clk) begin
    if (rst || clear || !hi_valid) begin
      frac_busy <= 1'b0;
      frac_done <= 1'b0;
    end else if (!frac_match || (!frac_busy && !frac_done)) begin
      frac_busy <= 1'b1;
      frac_done <= 1'b0;
    end else if (frac_busy && frac_step == 3'd5) begin
      frac_busy <= 1'b0;
      frac_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!frac_match || (!frac_busy && !frac_done)) begin
      frac_index <= lo_index;
      frac_step <= '0;
      frac_product <= '0;
      frac_multiplicand <= {7'd0, recip};
      frac_digits <= row_minus_lo;
    end else if (frac_busy) begin
      frac_step <= frac_step + 3'd1;
      frac_product <= frac_sum;
      frac_multiplicand <= frac_multiplicand << 4;
      frac_digits <= frac_digits >> 4;
    end
    if (frac_busy && frac_step == 3'd5) begin
      frac <= frac_sum[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || retime) begin
      frac_stale <= 1'b1;
    end else if (!frac_match || (!frac_busy && !frac_done)) begin
      frac_stale <= 1'b0;
    end
  end

  // COMPARISONS
  // Times compare modulo 2^24, here in whole ticks.
  function automatic logic earlier(input logic [15:0] time_ticks, input logic [15:0] stamp);
    return 16'(time_ticks - stamp) >= 16'h8000;
  endfunction

  assign active = (state != IDLE) || recip_busy || frac_busy || frac_stale || seek_wanted || need_lo || need_hi || can_advance || overwritten || (wptr_gray != wptr_seen);

endmodule
