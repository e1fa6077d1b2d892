`timescale 1ns/1ps
// AHB-Lite master that runs the transfers queued in the bench package.
module ahb_master
  import bayonne_bench_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  // One slave on the bus, so HREADY is its own HREADYOUT.
  assign hready = hreadyout;

  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  int idle_left = 0;
  int waits = 0;
  real address_time = 0.0;
  real data_time = 0.0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    address_busy = 1'b0;
    data_busy = 1'b0;
    idle_left = -1;
  end

  always @(posedge hclk) begin
    if (hreadyout !== 1'b1) begin
      waits++;
    end else begin
      ahb_response_t response;

      // DATA PHASE ENDS
      if (data_busy) begin
        response.write = data_phase.write;
        response.address = data_phase.address;
        response.write_data = data_phase.data;
        response.read_data = hrdata;
        response.error = (hresp === 1'b1);
        response.wait_states = waits;
        response.address_time = data_time;
        response.done_cycle = core_cycle;
        ahb_responses.push_back(response);
        ahb_transfers++;
      end

      // ADDRESS PHASE MOVES ON
      data_busy = address_busy;
      data_phase = address_phase;
      data_time = $realtime;
      waits = 0;
      hwdata <= data_phase.write ? data_phase.data : 32'hxxxx_xxxx;

      // NEXT ADDRESS PHASE
      address_busy = 1'b0;
      if (idle_left < 0 && ahb_requests.size() > 0) begin
        idle_left = ahb_requests[0].idle_before;
      end
      if (idle_left > 0) begin
        idle_left--;
        hsel <= ahb_requests[0].select_idle;
        htrans <= 2'b00;
        haddr <= ahb_requests[0].address ^ 12'hA5C;
        hwrite <= ~ahb_requests[0].write;
      end else if (idle_left == 0) begin
        address_phase = ahb_requests.pop_front();
        address_busy = 1'b1;
        idle_left = -1;
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= address_phase.address;
        hwrite <= address_phase.write;
        hsize <= 3'b010;
      end else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
    end
  end

endmodule
