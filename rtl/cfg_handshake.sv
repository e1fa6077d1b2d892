// Configuration copy from the register clock to the core clock.
module cfg_handshake
  import bayonne_pkg::*;
(
  input  logic hclk,
  input  logic h_rst,
  input  logic scan_en,
  input  cfg_t cfg_h,
  input  logic cfg_h_update,   // a configuration register was written
  input  logic clk,
  input  logic rst_req,        // core reset request, synchronized
  input  logic h_rst_core,     // h_rst through its synchronizer on clk
  output cfg_t cfg,
  output logic reload_done
);

  // HANDSHAKE
  logic send_toggle;
  logic take_toggle;
  cfg_t held;                  // snapshot in flight, stable until acknowledged

  // REGISTER SIDE
  logic take_toggle_h;
  logic loaded_h;
  logic dirty;                 // written since the last snapshot
  logic busy;
  logic send;
  logic h_rst_last;            // h_rst in the previous cycle

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk  (hclk),
    .d    (take_toggle),
    .q    (take_toggle_h)
  );

  sync_bits #(.WIDTH(1)) u_loaded_sync (
    .clk  (hclk),
    .d    (reload_done),
    .q    (loaded_h)
  );

  // h_rst rises at once with its pin, so the snapshot and the toggle take the
  // send decision from a flop of hclk and always move together.
  always_ff @(posedge hclk) begin
    h_rst_last <= h_rst;
  end

  assign busy = send_toggle != take_toggle_h;
  assign send = !h_rst_last & !busy & (dirty | cfg_h_update | !loaded_h);

  // The toggle is cleared by h_rst so that it starts known. A snapshot that is
  // in flight then arrives once more, which changes nothing, because it is a copy.
  always_ff @(posedge hclk) begin
    if (h_rst) begin
      send_toggle <= 1'b0;
      dirty <= 1'b1;
    end else if (send) begin
      send_toggle <= !send_toggle;
      dirty <= 1'b0;
    end else if (cfg_h_update) begin
      dirty <= 1'b1;
    end
  end

  // The snapshot has a gate of its own that opens without the reset term of
  // send, because h_rst comes from its pin in test mode.
  logic held_clk;

  clock_gate u_held_gate (
    .clk     (hclk),
    .en      (!busy && (dirty || cfg_h_update || !loaded_h)),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (send) begin
      held <= cfg_h;
    end
  end

  // CORE SIDE
  logic send_toggle_core;
  logic arrived;

  sync_bits #(.WIDTH(1)) u_send_sync (
    .clk  (clk),
    .d    (send_toggle),
    .q    (send_toggle_core)
  );

  assign arrived = send_toggle_core != take_toggle;

  // From a reset of the register side until a copy with ENABLE set lands, the
  // core keeps the copy that it holds with ENABLE clear, so that a frame in
  // progress finishes with it and no new frame is taken. The copies of the
  // reset values are not loaded then, except while the core reloads.
  logic held_off;
  logic load;

  assign load = arrived & (!held_off | held.enable | !reload_done);

  always_ff @(posedge clk) begin
    if (h_rst_core) begin
      held_off <= 1'b1;
    end else if (arrived && held.enable) begin
      held_off <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    take_toggle <= send_toggle_core;
    if (load) begin
      cfg <= held;
    end
    if (h_rst_core) begin
      cfg.enable <= 1'b0;
    end
  end

  // A copy that lands while the request is still high does not count, so the
  // register side keeps sending until one lands after it.
  always_ff @(posedge clk) begin
    if (rst_req) begin
      reload_done <= 1'b0;
    end else if (arrived) begin
      reload_done <= 1'b1;
    end
  end

endmodule
