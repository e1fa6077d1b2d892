// Two reset requests, one that qualifies unreset state and one that closes a clock gate.
module reset_request_bad (
  input  logic       clk,
  input  logic       data_rst_n,
  input  logic       gate_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       take,
  input  logic [1:0] index,
  input  logic [7:0] data,
  output logic [7:0] held,
  output logic [7:0] count,
  output logic [7:0] gated_word,
  output logic [7:0] open_word,
  output logic [7:0] table_word,
  output logic       data_seen,
  output logic       both_seen
);

  // REQUESTS
  logic data_rst;
  logic gate_rst;

  reset_sync u_data_rst_sync (
    .clk       (clk),
    .arst_n    (data_rst_n),
    .test_mode (test_mode),
    .rst       (data_rst)
  );

  reset_sync u_gate_rst_sync (
    .clk       (clk),
    .arst_n    (gate_rst_n),
    .test_mode (test_mode),
    .rst       (gate_rst)
  );

  // QUALIFIED BY DATA_RST
  // held and the table take no reset, yet data_rst holds them.
  logic [7:0] table_words [4];

  always_ff @(posedge clk) begin
    if (!data_rst && take) begin
      held <= data;
      table_words[index] <= data;
    end
  end

  assign table_word = table_words[index];

  // RESET OR SAMPLED BY DATA_RST
  always_ff @(posedge clk) begin
    if (data_rst) begin
      count <= '0;
    end else if (take) begin
      count <= count + 8'd1;
    end
    data_seen <= data_rst;
    both_seen <= data_rst | (both_seen & !gate_rst);
  end

  // CLOSED BY GATE_RST
  logic gated_clk;

  clock_gate u_closed_gate (
    .clk     (clk),
    .en      (take && !gate_rst),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_word <= data;
  end

  // OPENED BY GATE_RST
  logic open_clk;

  clock_gate u_open_gate (
    .clk     (clk),
    .en      (take || gate_rst),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (gate_rst) begin
      open_word <= '0;
    end else begin
      open_word <= data;
    end
  end

endmodule
