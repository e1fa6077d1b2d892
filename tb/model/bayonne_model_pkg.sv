// Untimed reference model of the Bayonne-ME frame, trajectory and search arithmetic.
package bayonne_model_pkg;

  // SIZES AND LAYOUT
  localparam int RING_ENTRIES = 128;
  localparam int TABLE_ENTRIES = 256;
  localparam int FRAME_ENTRY = 255;
  localparam int BLOCK_ROW_LINES = 32;          // full-resolution rows of a block row
  localparam int QUARTER_RANGE = 8;
  localparam int HALF_RANGE = 2;
  localparam bit [39:0] HALF_PLANE = 40'h000_0000;
  localparam bit [39:0] QUARTER_PLANE = 40'h100_0000;
  localparam bit [39:0] TABLE_PLANE = 40'h180_0000;
  localparam int HALF_PITCH = 4096;
  localparam int QUARTER_PITCH = 2048;
  localparam int ENTRY_BYTES = 16;

  // CONFIGURATION
  // The 4K configuration stores a larger WIDTH as its limit.
`ifdef BAYONNE_4K
  localparam int WIDTH_LIMIT = 3840;            // full-resolution pixels a row
  localparam bit [3:0] ID_ROW_CLASS = 4'd1;
`else
  localparam int WIDTH_LIMIT = 7680;
  localparam bit [3:0] ID_ROW_CLASS = 4'd0;
`endif

  // WIDTH as FRAME_SIZE holds it after a write
  function automatic int stored_width(bit [12:0] written);
`ifdef BAYONNE_4K
    if (int'(written) > WIDTH_LIMIT)
      return WIDTH_LIMIT;
`endif
    return int'(written);
  endfunction

  // TIMES
  // Times are ticks with 8 fractional bits, modulo 2^24.
  localparam longint TIME_MODULUS = 64'd1 << 24;
  localparam longint GAP_DISCARD_TIME = 64'd16384 << 8;

  // TYPES
  typedef bit [9:0] raw_row_t[];                 // one full-resolution row as it arrives on the link
  typedef bit [63:0] record_queue_t[$];

  typedef struct packed {
    bit [15:0] timestamp;
    bit [15:0] value2;
    bit [15:0] value1;
    bit [15:0] value0;
  } sample_t;                                    // ring entry layout

  typedef class model_frame;
  typedef class model_ring;

  // MODEL API
  // Calls follow the order in which the core sees events: samples committed
  // before a row, then the row; pixels of a row after its ROW_START.
  class bayonne_model;

    // configuration copy taken by the next frame_start
    extern function void configure(int width, int height, bit [15:0] focal,
                                   bit [27:0] base0, bit [27:0] base1, bit [27:0] base2);

    // samples, in commit order
    extern function void gyro_commit(bit [15:0] rate0, bit [15:0] rate1, bit [15:0] rate2,
                                     bit [15:0] timestamp);
    extern function void ois_commit(bit [15:0] shift_x, bit [15:0] shift_y, bit [15:0] timestamp,
                                    bit [15:0] reserved = 16'h0);
    extern function int gyro_commits();      // since the hclk reset
    extern function int ois_commits();

    // resets of one domain (fwd_rst_n is frame_abort)
    extern function void hclk_reset();
    extern function void core_reset();

    // frames
    // frame_start returns null when the frame is dropped (BUFFER_BUSY).
    extern function model_frame frame_start(bit [15:0] timestamp, bit [15:0] row_time,
                                            bit buffer_busy = 0);
    extern function void frame_not_taken();  // FRAME_START that the core does not take
    extern function bit frame_end();         // 0: truncated, taken as an abort
    extern function void frame_abort(int complete_block_rows = -1);  // -1: block rows whose rows all arrived

    // rows
    // gyro_late and ois_late hide that many of the newest commits of each ring.
    extern function bit [63:0] row_start(int row, int gyro_late = 0, int ois_late = 0);
    extern function bit [63:0] row_peek(int row, int gyro_late = 0, int ois_late = 0);  // no state change
    extern function bit row_check(int row, bit [63:0] actual, int gyro_window, int ois_window,
                                  output bit [63:0] expected);  // commits the outcome that matches
    // A row that follows the header closely takes, for each flagged ring, the
    // sample that the header's search finds; commits the outcome that matches.
    extern function bit row_check_searched(int row, bit [63:0] actual, int gyro_window, int ois_window,
                                           output bit [63:0] expected);
    extern function void row_pixels(int row, raw_row_t pixels);

    // blocks
    extern function bit [63:0] block_record(model_frame frame, int block_column, int block_row);
    extern function void block_row_records(model_frame frame, int block_row,
                                           output record_queue_t records);

    // state the bench may read
    bit [7:0] memory[bit [39:0]];            // bytes written to system memory, and any preloaded table
    bit entry_written[bit [39:0]];           // table entries written since the core reset
    bit follow_table_writes;                 // write only the entries in table_writes
    bit table_writes[bit [55:0]];            // {sequence number, address} of each entry written since the core reset
    model_frame current;                     // frame in progress, or null
    model_frame previous;                    // last taken frame
    int frame_count;                         // FRAME_COUNT
    int buffer_busy_events;

    // internal state
    extern function new();
    extern local function bit [63:0] compute_row(int row, int gyro_late, int ois_late, bit update);
    extern local function void write_entry(bit [27:0] base, int entry, bit [127:0] word);
    extern local function bit [127:0] read_entry(bit [27:0] base, int entry);
    extern local function void write_half_row(model_frame frame, int y);
    extern local function void write_quarter_row(model_frame frame, int y);
    extern local function void search(bit [7:0] current_block[], bit [7:0] window[], int size,
                                      int range, output int best_x, output int best_y,
                                      output int best_sad);

    model_ring gyro;
    model_ring ois;
    int config_width;
    int config_height;
    bit [15:0] config_focal;
    bit [27:0] config_base[3];
    int next_buffer;
    int next_sequence;
    bit chain;                               // the next taken frame may use previous
    longint integral[3];
    longint last_rate[3];
    bit have_previous_row;
    bit [23:0] previous_row_time;
    bit use_gyro_sample;                     // row_check_searched's choice of samples
    bit use_ois_sample;
    sample_t gyro_sample;
    sample_t ois_sample;

  endclass

  // PIXELS AND ADDRESSES
  function automatic bit [7:0] round_pixel(bit [9:0] pixel);
    int value = (int'(pixel) + 2) >> 2;
    return (value > 255) ? 8'd255 : 8'(value);
  endfunction

  function automatic bit [7:0] reduce_2x2(bit [7:0] a, bit [7:0] b, bit [7:0] c, bit [7:0] d);
    int sum = int'(a) + int'(b) + int'(c) + int'(d) + 2;
    return 8'(sum >> 2);
  endfunction

  function automatic bit [39:0] buffer_address(bit [27:0] base);
    return {base, 12'h000};
  endfunction

  function automatic bit [39:0] half_address(bit [27:0] base, int x, int y);
    return buffer_address(base) + HALF_PLANE + 40'(y) * HALF_PITCH + 40'(x);
  endfunction

  function automatic bit [39:0] quarter_address(bit [27:0] base, int x, int y);
    return buffer_address(base) + QUARTER_PLANE + 40'(y) * QUARTER_PITCH + 40'(x);
  endfunction

  function automatic bit [39:0] table_address(bit [27:0] base, int entry);
    return buffer_address(base) + TABLE_PLANE + 40'(entry) * ENTRY_BYTES;
  endfunction

  function automatic bit [127:0] table_word(bit [15:0] x, bit [15:0] y, int sequence_number);
    return {79'h0, 1'b1, 16'(sequence_number), y, x};
  endfunction

  // ARITHMETIC
  function automatic longint saturate(longint value, int bits, inout bit limited);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -high - 1;
    if (value > high) begin
      limited = 1;
      return high;
    end
    if (value < low) begin
      limited = 1;
      return low;
    end
    return value;
  endfunction

  function automatic int clamp(int value, int size, inout bit clamped);
    if (value < 0) begin
      clamped = 1;
      return 0;
    end
    if (value > size - 1) begin
      clamped = 1;
      return size - 1;
    end
    return value;
  endfunction

  function automatic longint signed16(bit [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic bit later_or_equal(bit [23:0] a, bit [23:0] b);
    bit [23:0] difference = a - b;
    return difference[23] == 1'b0;
  endfunction

  function automatic bit later(bit [23:0] a, bit [23:0] b);
    return later_or_equal(a, b) && a != b;
  endfunction

  function automatic bit [23:0] sample_time(bit [15:0] timestamp);
    return {timestamp, 8'h00};
  endfunction

  function automatic bit [23:0] row_time_of(bit [15:0] timestamp, bit [15:0] row_time, int row);
    longint value = longint'(timestamp) * 256 + longint'(row) * longint'(row_time);
    return value[23:0];
  endfunction

  function automatic bit [15:0] blend(bit [15:0] low, bit [15:0] high, longint frac);
    return 16'(signed16(low) + (((signed16(high) - signed16(low)) * frac) >>> 16));
  endfunction

  // value at time t between two samples
  function automatic sample_t interpolate(sample_t low, sample_t high, bit [23:0] t);
    sample_t result;
    bit [23:0] dt = t - sample_time(low.timestamp);
    bit [15:0] span = high.timestamp - low.timestamp;
    longint reciprocal;
    longint frac;

    if (span == 0) begin
      frac = 0;
    end else begin
      reciprocal = TIME_MODULUS / longint'(span);
      frac = (longint'(dt) * reciprocal) >> 16;
      if (frac > 65536)
        frac = 65536;
    end

    result.timestamp = low.timestamp;
    result.value0 = blend(low.value0, high.value0, frac);
    result.value1 = blend(low.value1, high.value1, frac);
    result.value2 = blend(low.value2, high.value2, frac);
    return result;
  endfunction

  // ONE FRAME
  class model_frame;
    int sequence_number;
    int buffer;
    bit [27:0] base;
    int width;
    int height;
    bit [15:0] timestamp;
    bit [15:0] row_time;
    bit [15:0] focal;
    model_frame reference;                 // null when the frame has no reference
    bit ended;                             // FRAME_END after the last row
    bit aborted;
    int rows_started;
    int rows_received;                     // rows whose pixels have arrived
    int complete_block_rows;               // final once ended or aborted

    int half_width;
    int half_height;
    int quarter_width;
    int quarter_height;
    bit [7:0] half[];
    bit [7:0] quarter[];
    bit [7:0] even_row[];

    bit [127:0] own_entries[TABLE_ENTRIES];        // own buffer's table as the matcher reads it
    bit [127:0] reference_entries[TABLE_ENTRIES];  // reference buffer's table
    longint end_integral[3];
    longint end_rate[3];

    function new(int frame_width, int frame_height);
      width = frame_width;
      height = frame_height;
      half_width = width / 2;
      half_height = height / 2;
      quarter_width = width / 4;
      quarter_height = height / 4;
      half = new[half_width * half_height];
      quarter = new[quarter_width * quarter_height];
      even_row = new[width];
    endfunction

    function int block_columns();
      return width / 32;
    endfunction

    function int block_rows();
      return (height + BLOCK_ROW_LINES - 1) / BLOCK_ROW_LINES;
    endfunction

    function int middle_row(int block_row);
      int first = BLOCK_ROW_LINES * block_row;
      int present = (height - first < BLOCK_ROW_LINES) ? height - first : BLOCK_ROW_LINES;
      return first + present / 2;
    endfunction

    // block rows whose pixels have all arrived
    function int available_block_rows();
      if (ended || aborted)
        return complete_block_rows;
      if (rows_received == height)
        return block_rows();
      return rows_received / BLOCK_ROW_LINES;
    endfunction

    function bit [7:0] half_pixel(int x, int y);
      return half[y * half_width + x];
    endfunction

    function bit [7:0] quarter_pixel(int x, int y);
      return quarter[y * quarter_width + x];
    endfunction

    // square of a plane from (x, y), coordinates clamped to the plane
    function void gather(bit quarter_level, int x, int y, int size, output bit [7:0] block[],
                         inout bit clamped);
      int plane_width = quarter_level ? quarter_width : half_width;
      int plane_height = quarter_level ? quarter_height : half_height;
      int column;
      int row;

      block = new[size * size];
      for (int i = 0; i < size; i++) begin
        for (int j = 0; j < size; j++) begin
          column = clamp(x + j, plane_width, clamped);
          row = clamp(y + i, plane_height, clamped);
          block[i * size + j] = quarter_level ? quarter_pixel(column, row) : half_pixel(column, row);
        end
      end
    endfunction

    function bit [23:0] time_of(int row);
      return row_time_of(timestamp, row_time, row);
    endfunction
  endclass

  // ONE SAMPLE RING AND ITS GAP STATE
  class model_ring;
    sample_t samples[$];                   // every commit since the hclk reset
    int discarded;                         // commits below this index are dropped by the gap rule
    bit in_gap;
    int gap_commit;                        // first commit after the gap began
    sample_t gap_sample;                   // newest sample before the gap
    longint gap_elapsed;                   // time units from the gap's start row

    function void clear();
      samples.delete();
      clear_gap();
      discarded = 0;
    endfunction

    // The sample that a header's search at time t returns: the newest held
    // sample at or before t, the oldest held one when all are later, and zero
    // when the ring is empty. The newest late commits are left out.
    function sample_t searched(bit [23:0] t, int late);
      int visible = samples.size() - late;
      int oldest;

      if (visible < 0)
        visible = 0;
      oldest = visible - RING_ENTRIES;
      if (oldest < discarded)
        oldest = discarded;
      if (oldest < 0)
        oldest = 0;
      if (visible <= oldest)
        return '0;
      for (int i = visible - 1; i >= oldest; i--)
        if (later_or_equal(t, sample_time(samples[i].timestamp)))
          return samples[i];
      return samples[oldest];
    endfunction

    function void clear_gap();
      in_gap = 0;
      gap_commit = 0;
      gap_sample = '0;
      gap_elapsed = 0;
    endfunction

    function void commit(sample_t sample);
      samples.push_back(sample);
    endfunction

    // After a core reset the newest commit and later ones are used, and none
    // while the commit count is a multiple of 256.
    function void keep_newest();
      int first = (samples.size() % 256 == 0) ? samples.size() : samples.size() - 1;
      if (discarded < first)
        discarded = first;
    endfunction

    // value of the ring at time t, seen without the newest late commits
    function sample_t evaluate(bit [23:0] t, longint spacing, int late, bit update, output bit flag);
      int visible = samples.size() - late;
      int oldest;
      int newest;
      bit gap = in_gap;
      int commit_index = gap_commit;
      sample_t before_gap = gap_sample;
      longint elapsed = gap_elapsed;
      int first_kept = discarded;
      bit found;
      sample_t result = '0;

      if (visible < 0)
        visible = 0;
      oldest = visible - RING_ENTRIES;
      if (oldest < first_kept)
        oldest = first_kept;
      if (oldest < 0)
        oldest = 0;
      flag = 1;

      // gap in progress
      if (gap) begin
        elapsed += spacing;
        if (elapsed > GAP_DISCARD_TIME)
          elapsed = GAP_DISCARD_TIME;
        found = 0;
        for (int i = (commit_index > oldest) ? commit_index : oldest; i < visible; i++)
          if (later(sample_time(samples[i].timestamp), t))
            found = 1;
        if (found) begin
          gap = 0;
          if (elapsed >= GAP_DISCARD_TIME) begin
            first_kept = commit_index;
            if (oldest < first_kept)
              oldest = first_kept;
          end
        end else begin
          result = before_gap;
        end
      end

      // bracket or nearest sample
      if (!gap && visible > oldest) begin
        newest = visible - 1;
        found = 0;
        if (later(t, sample_time(samples[newest].timestamp))) begin
          gap = 1;
          commit_index = visible;
          before_gap = samples[newest];
          elapsed = 0;
          result = samples[newest];
          found = 1;
        end
        for (int i = oldest; i < newest && !found; i++) begin
          if (later_or_equal(t, sample_time(samples[i].timestamp)) &&
              !later_or_equal(t, sample_time(samples[i + 1].timestamp))) begin
            result = interpolate(samples[i], samples[i + 1], t);
            flag = 0;
            found = 1;
          end
        end
        if (!found) begin
          if (later_or_equal(t, sample_time(samples[newest].timestamp)))
            result = samples[newest];
          else if (!later_or_equal(t, sample_time(samples[oldest].timestamp)))
            result = samples[oldest];
          else
            result = samples[newest];
        end
      end

      if (update) begin
        in_gap = gap;
        gap_commit = commit_index;
        gap_sample = before_gap;
        gap_elapsed = elapsed;
        discarded = first_kept;
      end
      return result;
    endfunction
  endclass

  // MODEL
  function bayonne_model::new();
    gyro = new;
    ois = new;
    core_reset();
    hclk_reset();
  endfunction

  function void bayonne_model::configure(int width, int height, bit [15:0] focal,
                                         bit [27:0] base0, bit [27:0] base1, bit [27:0] base2);
    config_width = width;
    config_height = height;
    config_focal = focal;
    config_base[0] = base0;
    config_base[1] = base1;
    config_base[2] = base2;
  endfunction

  // SAMPLES
  function void bayonne_model::gyro_commit(bit [15:0] rate0, bit [15:0] rate1, bit [15:0] rate2,
                                           bit [15:0] timestamp);
    gyro.commit('{timestamp: timestamp, value2: rate2, value1: rate1, value0: rate0});
  endfunction

  function void bayonne_model::ois_commit(bit [15:0] shift_x, bit [15:0] shift_y,
                                          bit [15:0] timestamp, bit [15:0] reserved = 16'h0);
    ois.commit('{timestamp: timestamp, value2: reserved, value1: shift_y, value0: shift_x});
  endfunction

  function int bayonne_model::gyro_commits();
    return gyro.samples.size();
  endfunction

  function int bayonne_model::ois_commits();
    return ois.samples.size();
  endfunction

  // RESETS
  function void bayonne_model::hclk_reset();
    gyro.clear();
    ois.clear();
    frame_count = 0;
  endfunction

  function void bayonne_model::core_reset();
    if (current != null) begin
      current.aborted = 1;
      current.complete_block_rows = 0;
    end
    current = null;
    previous = null;
    chain = 0;
    next_buffer = 0;
    next_sequence = 0;
    integral = '{0, 0, 0};
    last_rate = '{0, 0, 0};
    have_previous_row = 0;
    previous_row_time = '0;
    gyro.clear_gap();
    ois.clear_gap();
    gyro.keep_newest();
    ois.keep_newest();
    entry_written.delete();
    table_writes.delete();
  endfunction

  // FRAMES
  function model_frame bayonne_model::frame_start(bit [15:0] timestamp, bit [15:0] row_time,
                                                  bit buffer_busy = 0);
    model_frame frame;
    bit limited;
    bit [23:0] gap;
    longint rotation[2];
    longint projected[2];

    if (current != null)
      frame_abort();

    if (buffer_busy) begin
      buffer_busy_events++;
      chain = 0;
      return null;
    end

    frame = new(config_width, config_height);
    frame.sequence_number = next_sequence;
    frame.buffer = next_buffer;
    frame.base = config_base[next_buffer];
    frame.timestamp = timestamp;
    frame.row_time = row_time;
    frame.focal = config_focal;
    frame.reference = chain ? previous : null;

    // frame entry of the previous frame
    if (frame.reference != null && previous.ended) begin
      gap = sample_time(timestamp) - previous.time_of(previous.height - 1) - previous.row_time;
      for (int axis = 0; axis < 2; axis++) begin
        rotation[axis] = saturate(previous.end_integral[axis] +
                                  ((previous.end_rate[axis] * longint'(gap)) >>> 8), 32, limited);
        projected[axis] = saturate((longint'(previous.focal) * rotation[axis]) >>> 24, 16, limited);
      end
      write_entry(previous.base, FRAME_ENTRY,
                  table_word(16'(projected[1]), 16'(projected[0]), previous.sequence_number));
    end

    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      frame.own_entries[entry] = read_entry(frame.base, entry);
      if (frame.reference != null)
        frame.reference_entries[entry] = read_entry(frame.reference.base, entry);
    end

    next_sequence = (next_sequence + 1) % 65536;
    next_buffer = (next_buffer + 1) % 3;
    integral = '{0, 0, 0};
    current = frame;
    previous = frame;
    chain = 1;
    return frame;
  endfunction

  function void bayonne_model::frame_not_taken();
    if (current != null)
      frame_abort();
    chain = 0;
  endfunction

  function bit bayonne_model::frame_end();
    if (current == null)
      return 0;
    if (current.rows_received != current.height || current.rows_started != current.height) begin
      frame_abort();
      return 0;
    end
    current.ended = 1;
    current.complete_block_rows = current.block_rows();
    current.end_integral = integral;
    current.end_rate = last_rate;
    frame_count = (frame_count + 1) % 65536;
    current = null;
    return 1;
  endfunction

  // By default every block row whose rows all arrived counts as complete.
  function void bayonne_model::frame_abort(int complete_block_rows = -1);
    if (current == null)
      return;
    current.aborted = 1;
    if (complete_block_rows >= 0)
      current.complete_block_rows = complete_block_rows;
    else if (current.rows_received == current.height)
      current.complete_block_rows = current.block_rows();
    else
      current.complete_block_rows = current.rows_received / BLOCK_ROW_LINES;
    current = null;
  endfunction

  // ROWS
  function bit [63:0] bayonne_model::row_start(int row, int gyro_late = 0, int ois_late = 0);
    return compute_row(row, gyro_late, ois_late, 1);
  endfunction

  function bit [63:0] bayonne_model::row_peek(int row, int gyro_late = 0, int ois_late = 0);
    return compute_row(row, gyro_late, ois_late, 0);
  endfunction

  // Outcomes are tried with the most samples seen first, and the first match is committed.
  function bit bayonne_model::row_check(int row, bit [63:0] actual, int gyro_window,
                                        int ois_window, output bit [63:0] expected);
    for (int gyro_late = 0; gyro_late <= gyro_window; gyro_late++) begin
      for (int ois_late = 0; ois_late <= ois_window; ois_late++) begin
        if (compute_row(row, gyro_late, ois_late, 0) == actual) begin
          expected = compute_row(row, gyro_late, ois_late, 1);
          return 1;
        end
      end
    end
    expected = compute_row(row, 0, 0, 1);
    return 0;
  endfunction

  // A row marker waits while a ring searches for the header's time, and the
  // search leaves lo at the sample that it found. Until the bracket's upper
  // sample is ready, a row takes that sample, flagged, or during a gap the
  // gap's sample. Each ring with its flag set is tried with those, and each
  // ring with its flag clear with its bracket, for every count of late
  // commits in its window. The ring's gap state follows the rule as if the
  // row had been bracketed.
  function bit bayonne_model::row_check_searched(int row, bit [63:0] actual, int gyro_window,
                                                 int ois_window, output bit [63:0] expected);
    sample_t gyro_choices[$];
    sample_t ois_choices[$];
    bit [23:0] header_time;
    int gyro_windows;
    int ois_windows;

    expected = '0;
    if (current == null || (!actual[61] && !actual[60]))
      return 0;
    header_time = current.time_of(0);
    use_gyro_sample = actual[61];
    use_ois_sample = actual[60];
    gyro_windows = use_gyro_sample ? 0 : gyro_window;
    ois_windows = use_ois_sample ? 0 : ois_window;
    if (use_gyro_sample) begin
      for (int late = 0; late <= gyro_window; late++)
        gyro_choices.push_back(gyro.searched(header_time, late));
      if (gyro.in_gap)
        gyro_choices.push_back(gyro.gap_sample);
    end else begin
      gyro_choices.push_back('0);
    end
    if (use_ois_sample) begin
      for (int late = 0; late <= ois_window; late++)
        ois_choices.push_back(ois.searched(header_time, late));
      if (ois.in_gap)
        ois_choices.push_back(ois.gap_sample);
    end else begin
      ois_choices.push_back('0);
    end

    foreach (gyro_choices[g]) begin
      foreach (ois_choices[o]) begin
        for (int gyro_late = 0; gyro_late <= gyro_windows; gyro_late++) begin
          for (int ois_late = 0; ois_late <= ois_windows; ois_late++) begin
            gyro_sample = gyro_choices[g];
            ois_sample = ois_choices[o];
            if (compute_row(row, gyro_late, ois_late, 0) == actual) begin
              expected = compute_row(row, gyro_late, ois_late, 1);
              use_gyro_sample = 0;
              use_ois_sample = 0;
              return 1;
            end
          end
        end
      end
    end
    use_gyro_sample = 0;
    use_ois_sample = 0;
    return 0;
  endfunction

  function bit [63:0] bayonne_model::compute_row(int row, int gyro_late, int ois_late, bit update);
    model_frame frame = current;
    bit [23:0] t;
    bit [23:0] step;
    longint spacing;
    bit gyro_flag;
    bit ois_flag;
    bit limited;
    sample_t rates;
    sample_t shifts;
    longint rate[3];
    longint next_integral[3];
    longint pred_x;
    longint pred_y;
    longint roll;
    int block_row;

    if (frame == null) begin
      $error("model: row %0d outside a taken frame", row);
      return '0;
    end

    t = frame.time_of(row);
    step = t - previous_row_time;
    spacing = have_previous_row ? longint'(step) : 0;
    rates = gyro.evaluate(t, spacing, gyro_late, update, gyro_flag);
    shifts = ois.evaluate(t, spacing, ois_late, update, ois_flag);
    if (use_gyro_sample) begin
      rates = gyro_sample;
      gyro_flag = 1;
    end
    if (use_ois_sample) begin
      shifts = ois_sample;
      ois_flag = 1;
    end

    // integration
    limited = 0;
    // Assigned one by one because Verilator 5.046 keeps only the first element of an
    // assignment pattern made of function calls.
    rate[0] = signed16(rates.value0);
    rate[1] = signed16(rates.value1);
    rate[2] = signed16(rates.value2);
    for (int axis = 0; axis < 3; axis++)
      next_integral[axis] = saturate(integral[axis] + ((rate[axis] * longint'(frame.row_time)) >>> 8),
                                     32, limited);

    // projection and OIS
    pred_x = saturate((longint'(frame.focal) * next_integral[1]) >>> 24, 16, limited);
    pred_x = saturate(pred_x - signed16(shifts.value0), 16, limited);
    pred_y = saturate((longint'(frame.focal) * next_integral[0]) >>> 24, 16, limited);
    pred_y = saturate(pred_y - signed16(shifts.value1), 16, limited);
    roll = next_integral[2] >>> 19;

    if (update) begin
      integral = next_integral;
      last_rate = rate;
      have_previous_row = 1;
      previous_row_time = t;
      frame.rows_started = row + 1;
      block_row = row / BLOCK_ROW_LINES;
      if (row == frame.middle_row(block_row)) begin
        write_entry(frame.base, block_row, table_word(16'(pred_x), 16'(pred_y), frame.sequence_number));
        frame.own_entries[block_row] = read_entry(frame.base, block_row);
      end
    end

    return {2'b01, gyro_flag, ois_flag, limited, row == 0, 13'(row), 13'(roll),
            16'(pred_y), 16'(pred_x)};
  endfunction

  // PIXELS
  function void bayonne_model::row_pixels(int row, raw_row_t pixels);
    model_frame frame = current;
    bit [7:0] pixel;

    if (frame == null || row != frame.rows_received || pixels.size() != frame.width) begin
      $error("model: unexpected pixels for row %0d", row);
      return;
    end

    if (row % 2 == 0) begin
      foreach (pixels[x])
        frame.even_row[x] = round_pixel(pixels[x]);
    end else begin
      for (int x = 0; x < frame.half_width; x++) begin
        pixel = reduce_2x2(frame.even_row[2 * x], frame.even_row[2 * x + 1],
                           round_pixel(pixels[2 * x]), round_pixel(pixels[2 * x + 1]));
        frame.half[(row / 2) * frame.half_width + x] = pixel;
      end
      write_half_row(frame, row / 2);
      if (row % 4 == 3 && row / 4 < frame.quarter_height) begin
        for (int x = 0; x < frame.quarter_width; x++)
          frame.quarter[(row / 4) * frame.quarter_width + x] =
            reduce_2x2(frame.half_pixel(2 * x, row / 2 - 1), frame.half_pixel(2 * x + 1, row / 2 - 1),
                       frame.half_pixel(2 * x, row / 2), frame.half_pixel(2 * x + 1, row / 2));
        write_quarter_row(frame, row / 4);
      end
    end
    frame.rows_received++;
  endfunction

  // MEMORY IMAGE
  function void bayonne_model::write_half_row(model_frame frame, int y);
    for (int x = 0; x < frame.half_width; x++)
      memory[half_address(frame.base, x, y)] = frame.half_pixel(x, y);
  endfunction

  // Rows go out in whole beats, so a quarter row that ends in half a beat
  // gets zeros in its upper half.
  function void bayonne_model::write_quarter_row(model_frame frame, int y);
    for (int x = 0; x < frame.quarter_width; x++)
      memory[quarter_address(frame.base, x, y)] = frame.quarter_pixel(x, y);
    for (int x = frame.quarter_width; x % 16 != 0; x++)
      memory[quarter_address(frame.base, x, y)] = 8'h00;
  endfunction

  // An entry that the block dropped keeps what memory held and reads as missing.
  function void bayonne_model::write_entry(bit [27:0] base, int entry, bit [127:0] word);
    bit [39:0] address = table_address(base, entry);
    if (follow_table_writes && !table_writes.exists({word[47:32], address}))
      return;
    entry_written[address] = 1;
    for (int i = 0; i < ENTRY_BYTES; i++)
      memory[address + 40'(i)] = word[8 * i +: 8];
  endfunction

  // An entry not written since the core reset reads as 0, so its valid bit is
  // clear whatever memory still holds from before the reset.
  function bit [127:0] bayonne_model::read_entry(bit [27:0] base, int entry);
    bit [39:0] address = table_address(base, entry);
    bit [127:0] word = '0;
    if (!entry_written.exists(address))
      return word;
    for (int i = 0; i < ENTRY_BYTES; i++)
      if (memory.exists(address + 40'(i)))
        word[8 * i +: 8] = memory[address + 40'(i)];
    return word;
  endfunction

  // SEARCH
  function bit [63:0] bayonne_model::block_record(model_frame frame, int block_column, int block_row);
    model_frame reference = frame.reference;
    bit no_pred = 0;
    bit invalid = 0;
    bit clamped = 0;
    bit last;
    bit limited;
    bit unused;
    bit [127:0] entry_current;
    bit [127:0] entry_reference;
    bit [127:0] entry_frame;
    longint centre_x = 0;
    longint centre_y = 0;
    int cx;
    int cy;
    int qx;
    int qy;
    int hx;
    int hy;
    int row;
    int best_x;
    int best_y;
    int quarter_sad;
    int half_sad;
    bit [7:0] current_block[];
    bit [7:0] window[];

    if (block_row >= frame.available_block_rows() || block_column >= frame.block_columns()) begin
      $error("model: block (%0d, %0d) is not complete", block_column, block_row);
      return '0;
    end
    last = block_column == frame.block_columns() - 1 && block_row == frame.block_rows() - 1;

    // centre
    if (reference == null) begin
      no_pred = 1;
    end else begin
      entry_current = frame.own_entries[block_row];
      entry_reference = frame.reference_entries[block_row];
      entry_frame = frame.reference_entries[FRAME_ENTRY];
      if (!entry_current[48] || entry_current[47:32] != 16'(frame.sequence_number) ||
          !entry_reference[48] || entry_reference[47:32] != 16'(reference.sequence_number) ||
          !entry_frame[48] || entry_frame[47:32] != 16'(reference.sequence_number)) begin
        no_pred = 1;
      end else begin
        centre_x = saturate(signed16(entry_frame[15:0]) + signed16(entry_current[15:0]) -
                            signed16(entry_reference[15:0]), 16, limited);
        centre_y = saturate(signed16(entry_frame[31:16]) + signed16(entry_current[31:16]) -
                            signed16(entry_reference[31:16]), 16, limited);
      end
    end
    cx = int'((centre_x + 8) >>> 4);
    cy = int'((centre_y + 8) >>> 4);
    qx = cx >>> 1;
    qy = cy >>> 1;

    // reference rows present
    if (reference == null) begin
      invalid = 1;
    end else begin
      for (int y = 16 * block_row + 2 * qy - 18; y <= 16 * block_row + 2 * qy + 33; y++) begin
        row = clamp(y, reference.half_height, unused);
        if (row / 16 >= reference.complete_block_rows)
          invalid = 1;
      end
    end
    if (invalid)
      return {2'b10, 1'b1, no_pred, 1'b0, last, 8'(block_column), 8'(block_row),
              2'(frame.sequence_number), 6'd0, 6'd0, 12'd0, 16'd0};

    // quarter level
    frame.gather(1, 8 * block_column, 8 * block_row, 8, current_block, clamped);
    reference.gather(1, 8 * block_column + qx - QUARTER_RANGE, 8 * block_row + qy - QUARTER_RANGE,
                     8 + 2 * QUARTER_RANGE, window, clamped);
    search(current_block, window, 8, QUARTER_RANGE, best_x, best_y, quarter_sad);
    hx = 2 * (qx + best_x);
    hy = 2 * (qy + best_y);

    // half level
    frame.gather(0, 16 * block_column, 16 * block_row, 16, current_block, clamped);
    reference.gather(0, 16 * block_column + hx - HALF_RANGE, 16 * block_row + hy - HALF_RANGE,
                     16 + 2 * HALF_RANGE, window, clamped);
    search(current_block, window, 16, HALF_RANGE, best_x, best_y, half_sad);

    return {2'b10, 1'b0, no_pred, clamped, last, 8'(block_column), 8'(block_row),
            2'(frame.sequence_number), 6'(hx + best_x - cx), 6'(hy + best_y - cy),
            12'((quarter_sad > 4095) ? 4095 : quarter_sad), 16'(half_sad)};
  endfunction

  // Candidates go in raster order and only a strictly smaller SAD replaces the best.
  function void bayonne_model::search(bit [7:0] current_block[], bit [7:0] window[], int size,
                                      int range, output int best_x, output int best_y,
                                      output int best_sad);
    int window_size = size + 2 * range;
    int sad;
    int difference;

    best_x = 0;
    best_y = 0;
    best_sad = -1;
    for (int dy = -range; dy <= range; dy++) begin
      for (int dx = -range; dx <= range; dx++) begin
        sad = 0;
        for (int i = 0; i < size; i++) begin
          for (int j = 0; j < size; j++) begin
            difference = int'(current_block[i * size + j]) -
                         int'(window[(i + dy + range) * window_size + j + dx + range]);
            sad += (difference < 0) ? -difference : difference;
          end
        end
        if (best_sad < 0 || sad < best_sad) begin
          best_sad = sad;
          best_x = dx;
          best_y = dy;
        end
      end
    end
  endfunction

  function void bayonne_model::block_row_records(model_frame frame, int block_row,
                                                 output record_queue_t records);
    records.delete();
    for (int block_column = 0; block_column < frame.block_columns(); block_column++)
      records.push_back(block_record(frame, block_column, block_row));
  endfunction

endpackage
