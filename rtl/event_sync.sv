// Core status events, frame count and activity carried to the register clock.
module event_sync
  import bayonne_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [EVENTS-1:0] events,
  input  logic              frame_done,
  input  logic              hclk,
  input  logic              h_rst,
  output logic [EVENTS-1:0] h_events,
  output logic [15:0]       h_frames_done,
  output logic              h_core_active
);

  // HANDSHAKE
  logic            send_toggle;
  logic            take_toggle;

  // CORE SIDE
  logic [EVENTS:0] pending;    // {frame_done, events} not yet sent
  logic [EVENTS:0] held;       // batch in flight, stable until acknowledged
  logic [EVENTS:0] arriving;
  logic            ack_toggle_core;
  logic            h_rst_core;
  logic            busy;
  logic            active;

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk  (clk),
    .d    (take_toggle),
    .q    (ack_toggle_core)
  );

  sync_bits #(.WIDTH(1)) u_h_rst_sync (
    .clk  (clk),
    .d    (h_rst),
    .q    (h_rst_core)
  );

  assign arriving = {frame_done, events};
  assign busy = send_toggle != ack_toggle_core;

  // A reset of the register side clears the toggle and the batch together, so a
  // toggle that the register side sees after its release carries no events.
  always_ff @(posedge clk) begin
    if (h_rst_core) begin
      send_toggle <= 1'b0;
      held <= '0;
      pending <= '0;
    end else if (rst) begin
      pending <= '0;
    end else if (!busy && pending != '0) begin
      send_toggle <= !send_toggle;
      held <= pending;
      pending <= arriving;
    end else begin
      pending <= pending | arriving;
    end
  end

  always_ff @(posedge clk) begin
    active <= !rst;
  end

  // REGISTER SIDE
  logic send_toggle_h;
  logic new_batch;

  sync_bits #(.WIDTH(1)) u_send_sync (
    .clk  (hclk),
    .d    (send_toggle),
    .q    (send_toggle_h)
  );

  sync_bits #(.WIDTH(1)) u_active_sync (
    .clk  (hclk),
    .d    (active),
    .q    (h_core_active)
  );

  // The acknowledge follows the request in every cycle, so a batch that
  // arrives during h_rst is dropped.
  assign new_batch = (send_toggle_h != take_toggle) & !h_rst;

  always_ff @(posedge hclk) begin
    take_toggle <= send_toggle_h;
  end

  // The batch is taken through a plain select, and counted from the register.
  logic frame_seen;

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      h_events <= '0;
      frame_seen <= 1'b0;
      h_frames_done <= '0;
    end else begin
      h_events <= new_batch ? held[EVENTS-1:0] : '0;
      frame_seen <= new_batch ? held[EVENTS] : 1'b0;
      if (frame_seen) begin
        h_frames_done <= h_frames_done + 16'd1;
      end
    end
  end

endmodule
