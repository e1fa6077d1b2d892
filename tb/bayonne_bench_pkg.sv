`timescale 1ns/1ps
// State shared by the testbench parts of Bayonne-ME.
package bayonne_bench_pkg;

  // ERRORS
  int error_count = 0;
  int error_lines = 40;                 // errors printed in full

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= error_lines) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // CLOCKS
  longint core_cycle = 0;               // clk_core rising edges so far
  real core_period = 1.0;
  real fwd_period = 1.25;
  real h_period = 2.5;

  // SYSTEM MEMORY
  // Beats of 16 bytes, keyed by address bits 39:4.
  logic [127:0] memory [longint];
  int pending_writes [longint];         // beats with an accepted AW and no B yet
  bit written_bytes [longint];          // every byte written with its strobe set
  bit write_burst_open = 1'b0;          // a write burst has some of its beats sent

  function automatic logic [7:0] memory_byte(longint address);
    longint beat = address >>> 4;
    logic [127:0] word;
    if (!memory.exists(beat)) begin
      return 8'h00;
    end
    word = memory[beat];
    return word[8 * (address & 15) +: 8];
  endfunction

  function automatic bit memory_written(longint address);
    return memory.exists(address >>> 4);
  endfunction

  // MEMORY BEHAVIOUR
  real read_latency_ns = 250.0;
  real write_latency_ns = 30.0;
  real write_id_latency_ns [16];        // B latency of one write ID where above zero
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int b_valid_percent = 100;
  bit [15:0] b_held_ids = '0;           // B responses of these IDs are held back
  int r_valid_percent = 100;
  bit read_interleave = 1'b0;
  real w_stall_from = -1.0;             // W channel held off between these times
  real w_stall_until = -1.0;
  int write_beats = 0;
  int w_stalled_cycles = 0;             // W beats held off by a stall window
  bit b_error_next = 1'b0;              // the next B response is SLVERR
  int qos_expected = -1;                // {arqos, awqos} while a configuration stands
  int read_beats = 0;
  int write_bursts = 0;
  int read_bursts = 0;
  int reads_outstanding = 0;
  int reads_outstanding_peak = 0;

  // PIXEL LINK
  typedef enum int {
    LINK_WORD,
    LINK_HOLD_READY                     // no word: hold res_ready low for the next marker
  } link_action_t;

  typedef struct {
    link_action_t action;
    logic [10:0] lane0;
    logic [10:0] lane1;
    int frame;                          // bench frame number of a row marker, else -1
    int row;
  } link_word_t;

  link_word_t link_queue[$];
  longint link_words_sent = 0;

  // Capture edge of every row marker: core edges before it and its time.
  longint marker_cycle [int];
  real marker_time [int];

  function automatic int marker_key(int frame, int row);
    return frame * 8192 + row;
  endfunction

  // AHB-LITE
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int idle_before;                    // IDLE cycles ahead of the transfer
    bit select_idle;                    // HSEL high in those IDLE cycles
  } ahb_request_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit error;
    int wait_states;
    real address_time;                  // edge that took the address phase
    longint done_cycle;                 // core edges before the data phase ended
  } ahb_response_t;

  ahb_request_t ahb_requests[$];
  ahb_response_t ahb_responses[$];
  int ahb_transfers = 0;

  // RESULTS
  typedef struct {
    logic [63:0] data;
    longint offered;                    // core edge that put it on res_data
    longint accepted;                   // core edge that took it
    longint last_low;                   // last edge before the offer that set res_ready low
  } record_t;

  record_t records[$];
  int ready_percent = 100;
  bit ready_bursts = 1'b0;              // res_ready in random runs of high and low
  longint ready_low_until = -1;         // res_ready low through this core edge
  longint ready_low_from = -1;
  longint ready_high_from = -1;         // res_ready forced high from here to ready_low_from
  bit ready_hold_armed = 1'b0;          // the link driver starts a hold at the next marker
  int ready_hold_length = 24;           // core edges after the marker capture
  longint ready_low_cycles = 0;

  // PIXEL PATTERN
  // A hash texture, so that every block has a unique best match.
  function automatic logic [9:0] pixel_value(int seed, int x, int y);
    logic [31:0] hash;
    hash = 32'(seed) * 32'h9E3779B1;
    hash = hash ^ (32'(x) * 32'h85EBCA77);
    hash = hash ^ (32'(y) * 32'hC2B2AE3D);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A2D39;
    hash = hash ^ (hash >> 15);
    return hash[9:0];
  endfunction

  function automatic logic [7:0] pixel_rounded(logic [9:0] value);
    int rounded = (int'(value) + 2) >> 2;
    return (rounded > 255) ? 8'd255 : 8'(rounded);
  endfunction

endpackage
