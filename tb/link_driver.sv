`timescale 1ns/1ps
// Pixel link source that sends the words queued in the bench package.
module link_driver
  import bayonne_bench_pkg::*;
(
  input  logic        fwd_clk,
  output logic [10:0] lane0,
  output logic [10:0] lane1
);

  // Marker driven at the previous edge, captured at this one
  int launched_key = -1;

  initial begin
    lane0 = 11'h400;
    lane1 = 11'h400;
  end

  always @(posedge fwd_clk) begin
    link_word_t word;

    if (launched_key >= 0) begin
      marker_cycle[launched_key] = core_cycle;
      marker_time[launched_key] = $realtime;
      if (ready_hold_armed) begin
        ready_hold_armed = 1'b0;
        ready_low_until = core_cycle + ready_hold_length;
      end
      launched_key = -1;
    end

    // Held low from about 9 core cycles ahead of the capture, inside the design's
    // hold-off window, and high before that so that no block record waits on the port.
    while (link_queue.size() > 0 && link_queue[0].action == LINK_HOLD_READY) begin
      void'(link_queue.pop_front());
      ready_hold_armed = 1'b1;
      ready_high_from = core_cycle;
      ready_low_from = core_cycle + 22;
      ready_low_until = core_cycle + 200;
    end

    if (link_queue.size() > 0) begin
      word = link_queue.pop_front();
      lane0 <= word.lane0;
      lane1 <= word.lane1;
      link_words_sent++;
      if (word.frame >= 0) begin
        launched_key = marker_key(word.frame, word.row);
      end
    end else begin
      lane0 <= 11'h400;
      lane1 <= 11'h400;
    end
  end

endmodule
