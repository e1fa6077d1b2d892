// Core reset sequence: holds the core until the port drain and the configuration reload are done.
module reset_ctrl (
  input  logic clk,
  input  logic rst_req,        // core_rst_n through its synchronizer
  input  logic axi_rst,        // axi_aresetn through its synchronizer
  input  logic drain_done,
  input  logic reload_done,
  output logic core_rst
);

  logic waiting;               // request gone, drain or reload still open
  logic drain_seen;
  logic reload_seen;
  logic drain_now;
  logic reload_now;
  logic release_now;

  assign drain_now = drain_seen | drain_done;
  assign reload_now = reload_seen | reload_done;
  assign release_now = waiting & drain_now & reload_now;

  always_ff @(posedge clk) begin
    if (rst_req) begin
      waiting <= 1'b1;
      drain_seen <= 1'b0;
      reload_seen <= 1'b0;
    end else if (waiting) begin
      drain_seen <= drain_now;
      reload_seen <= reload_now;
      if (release_now) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    core_rst <= rst_req | axi_rst | (waiting & !release_now);
  end

endmodule
