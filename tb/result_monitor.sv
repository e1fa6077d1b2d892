`timescale 1ns/1ps
// Warp engine side of the results port: back-pressure, stability and the record log.
module result_monitor
  import bayonne_pkg::*;
  import bayonne_bench_pkg::*;
(
  input  logic        clk,
  input  logic        checking,
  input  logic        hold_check,     // a held record must stay on res_data
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data
);

  logic waiting = 1'b0;                 // a record was offered and not taken
  logic [63:0] waiting_data = '0;
  longint offered = 0;
  longint last_low = -1000;             // last edge that set res_ready low
  bit run_high = 1'b1;
  bit hold_watch = 1'b0;                // the next record taken must be a prediction
  longint hold_end = -1;
  int run_left = 0;

  // RECORD HELD UNTIL TAKEN
  record_held: assert property (@(posedge clk) disable iff (!checking || !hold_check)
    res_valid && !res_ready |=> res_valid && $stable(res_data))
    else bench_error("results: record withdrawn or changed before res_ready");

  initial begin
    res_ready = 1'b0;
    waiting = 1'b0;
  end

  always @(posedge clk) begin
    record_t record;
    bit ready_next;

    if (checking) begin
      if (res_valid === 1'bx) begin
        bench_error("results: res_valid unknown");
      end

      // OFFERS AND ACCEPTS
      if (res_valid === 1'b1) begin
        if (!waiting || res_data !== waiting_data) begin
          offered = core_cycle;
        end
        if (res_ready && hold_watch) begin
          hold_watch = 1'b0;
          if (res_data[63:62] != REC_ROW) begin
            bench_error($sformatf("results: held port released onto block record %016h, not a prediction", res_data));
          end
        end
        if (res_ready) begin
          record.data = res_data;
          record.offered = offered;
          record.accepted = core_cycle;
          record.last_low = last_low;
          records.push_back(record);
        end
      end
      waiting = (res_valid === 1'b1) && !res_ready;
      waiting_data = res_data;
    end else begin
      waiting = 1'b0;
    end

    // BACK-PRESSURE
    if (ready_hold_armed == 1'b0 && ready_low_until != hold_end && core_cycle + 1 == ready_low_until &&
        ready_low_until - ready_low_from > 8) begin
      hold_end = ready_low_until;
      hold_watch = 1'b1;
    end
    if (ready_bursts) begin
      if (run_left == 0) begin
        run_high = !run_high;
        run_left = run_high ? $urandom_range(300, 20) : $urandom_range(40, 1);
      end
      run_left--;
      ready_next = run_high;
    end else begin
      ready_next = ($urandom_range(99) < ready_percent);
    end
    if (core_cycle >= ready_high_from && core_cycle < ready_low_from) begin
      ready_next = 1'b1;
    end
    if (core_cycle >= ready_low_from && core_cycle < ready_low_until) begin
      ready_next = 1'b0;
    end
    if (!ready_next) begin
      ready_low_cycles++;
      last_low = core_cycle;
    end
    res_ready <= ready_next;

    core_cycle++;
  end

endmodule
