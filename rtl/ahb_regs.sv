// AHB-Lite register slave with the sample staging and ring writes.
module ahb_regs
  import bayonne_pkg::*;
(
  input  logic              hclk,
  input  logic              h_rst,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic [31:0]       hrdata,
  output logic              hresp,
  output logic              irq,
  output cfg_t              cfg,
  output logic              cfg_update,
  input  logic [EVENTS-1:0] events,
  input  logic [15:0]       frames_done,
  input  logic              core_active,
  output logic              gyro_wen,
  output logic [6:0]        gyro_waddr,
  output logic [63:0]       gyro_wdata,
  output logic [7:0]        gyro_wptr,    // commits mod 256, Gray code
  output logic              ois_wen,
  output logic [6:0]        ois_waddr,
  output logic [63:0]       ois_wdata,
  output logic [7:0]        ois_wptr      // commits mod 256, Gray code
);

  // Size, burst and protection are ignored, because every transfer moves a whole register.
  logic unused_attributes;

  assign unused_attributes = ^{htrans[0], hsize, hburst, hprot, haddr[1:0]};

  // ADDRESS PHASE
  logic transfer;
  logic rst_last;              // h_rst in the previous cycle

  assign transfer = hsel & htrans[1] & hready;

  // RESET RESPONSE
  // These flops take no reset, so that they answer transfers while h_rst is
  // high and in the first cycle after it falls. error_first is the only flop
  // that samples h_rst for a transfer, because h_rst rises at once with its
  // pin. The wait state, the write and the second ERROR cycle follow from it,
  // so they always agree.
  logic error_first;
  logic hresp_second;

  always_ff @(posedge hclk) begin
    rst_last <= h_rst;
    error_first <= transfer & (h_rst | rst_last);
    hresp_second <= error_first;
  end

  assign hresp = error_first | hresp_second;

  // DATA PHASE
  logic       addressed;       // a transfer ended its address phase
  logic       addressed_write;
  logic       read_wait;
  logic       write_phase;
  logic [9:0] word;            // address of the transfer in its data phase

  always_ff @(posedge hclk) begin
    addressed <= transfer;
    addressed_write <= hwrite;
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      word <= haddr[11:2];
    end
  end

  assign read_wait = addressed & !addressed_write & !error_first;
  assign write_phase = addressed & addressed_write & !error_first;

  // HREADYOUT and HRESP are not driven straight from flops. They join the read
  // wait state and the reset response, which is outside the h_rst group.
  assign hreadyout = !(read_wait | error_first);

  // WRITE DECODE
  logic write_ctrl;
  logic write_status;
  logic write_irq_mask;
  logic write_frame_size;
  logic write_focal;
  logic write_qos;
  logic write_base0;
  logic write_base1;
  logic write_base2;
  logic write_gyro_w0;
  logic write_gyro_w1;
  logic write_ois_w0;
  logic write_ois_w1;

  assign write_ctrl = write_phase & (word == REG_CTRL[11:2]);
  assign write_status = write_phase & (word == REG_STATUS[11:2]);
  assign write_irq_mask = write_phase & (word == REG_IRQ_MASK[11:2]);
  assign write_frame_size = write_phase & (word == REG_FRAME_SIZE[11:2]);
  assign write_focal = write_phase & (word == REG_FOCAL[11:2]);
  assign write_qos = write_phase & (word == REG_QOS[11:2]);
  assign write_base0 = write_phase & (word == REG_BASE0[11:2]);
  assign write_base1 = write_phase & (word == REG_BASE1[11:2]);
  assign write_base2 = write_phase & (word == REG_BASE2[11:2]);
  assign write_gyro_w0 = write_phase & (word == REG_GYRO_W0[11:2]);
  assign write_gyro_w1 = write_phase & (word == REG_GYRO_W1[11:2]);
  assign write_ois_w0 = write_phase & (word == REG_OIS_W0[11:2]);
  assign write_ois_w1 = write_phase & (word == REG_OIS_W1[11:2]);

  // CONFIGURATION REGISTERS
  logic        enable;
  logic [12:0] width;
  logic [12:0] height;
  logic [15:0] focal;
  logic [3:0]  awqos;
  logic [3:0]  arqos;
  logic [27:0] base0;
  logic [27:0] base1;
  logic [27:0] base2;

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      enable <= 1'b0;
      width <= '0;
      height <= '0;
      focal <= '0;
      awqos <= '0;
      arqos <= '0;
      base0 <= '0;
      base1 <= '0;
      base2 <= '0;
      cfg_update <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= hwdata[0];
      end
      if (write_frame_size) begin
`ifdef BAYONNE_4K
        width <= (hwdata[12:0] > 13'(MAX_WIDTH)) ? 13'(MAX_WIDTH) : hwdata[12:0];
`else
        width <= hwdata[12:0];
`endif
        height <= hwdata[28:16];
      end
      if (write_focal) begin
        focal <= hwdata[15:0];
      end
      if (write_qos) begin
        awqos <= hwdata[3:0];
        arqos <= hwdata[7:4];
      end
      if (write_base0) begin
        base0 <= hwdata[27:0];
      end
      if (write_base1) begin
        base1 <= hwdata[27:0];
      end
      if (write_base2) begin
        base2 <= hwdata[27:0];
      end
      cfg_update <= write_ctrl | write_frame_size | write_focal | write_qos | write_base0 | write_base1 | write_base2;
    end
  end

  assign cfg.enable = enable;
  assign cfg.width = width;
  assign cfg.height = height;
  assign cfg.focal = focal;
  assign cfg.awqos = awqos;
  assign cfg.arqos = arqos;
  assign cfg.base0 = base0;
  assign cfg.base1 = base1;
  assign cfg.base2 = base2;

  // STATUS AND INTERRUPT
  // An event in the cycle of a clearing write wins.
  logic [EVENTS-1:0] status;
  logic [EVENTS-1:0] irq_mask;
  logic [EVENTS-1:0] status_clear;

  assign status_clear = write_status ? hwdata[EVENTS-1:0] : '0;

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      status <= '0;
      irq_mask <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | events;
      if (write_irq_mask) begin
        irq_mask <= hwdata[EVENTS-1:0];
      end
      irq <= |(status & irq_mask);
    end
  end

  // SAMPLE STAGING
  // W1 commits only after a W0 written since the last commit and since reset.
  logic [31:0] gyro_stage;
  logic [31:0] ois_stage;
  logic        gyro_staged;
  logic        ois_staged;
  logic        gyro_commit;
  logic        ois_commit;

  assign gyro_commit = write_gyro_w1 & gyro_staged;
  assign ois_commit = write_ois_w1 & ois_staged;

  always_ff @(posedge hclk) begin
    if (write_gyro_w0) begin
      gyro_stage <= hwdata;
    end
    if (write_ois_w0) begin
      ois_stage <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      gyro_staged <= 1'b0;
      ois_staged <= 1'b0;
    end else begin
      gyro_staged <= write_gyro_w0 | (gyro_staged & !write_gyro_w1);
      ois_staged <= write_ois_w0 | (ois_staged & !write_ois_w1);
    end
  end

  // RING WRITES
  // The count advances with the commit, and the Gray pointer one cycle later
  // with the macro write, so the core never sees an entry before it is written.
  logic [7:0] gyro_count;
  logic [7:0] ois_count;

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      gyro_wen <= 1'b0;
      ois_wen <= 1'b0;
      gyro_count <= '0;
      ois_count <= '0;
      gyro_wptr <= '0;
      ois_wptr <= '0;
    end else begin
      gyro_wen <= gyro_commit;
      ois_wen <= ois_commit;
      if (gyro_commit) begin
        gyro_count <= gyro_count + 8'd1;
      end
      if (ois_commit) begin
        ois_count <= ois_count + 8'd1;
      end
      gyro_wptr <= gyro_count ^ (gyro_count >> 1);
      ois_wptr <= ois_count ^ (ois_count >> 1);
    end
  end

  always_ff @(posedge hclk) begin
    if (gyro_commit) begin
      gyro_waddr <= gyro_count[6:0];
      gyro_wdata <= {hwdata, gyro_stage};
    end
    if (ois_commit) begin
      ois_waddr <= ois_count[6:0];
      ois_wdata <= {hwdata, ois_stage};
    end
  end

  // LINK ERROR COUNT
  // Each batch of events that carries LINK_ERROR counts once, up to 255.
  logic [7:0] link_errors;

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      link_errors <= '0;
    end else if (events[EV_LINK_ERROR] && link_errors != 8'hFF) begin
      link_errors <= link_errors + 8'd1;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
`ifdef BAYONNE_4K
      REG_ID[11:2]: read_value = {ID_CODE, ID_VERSION, ROW_CLASS, 4'(SAD_COLUMNS)};
`else
      REG_ID[11:2]: read_value = {ID_CODE, ID_VERSION, 8'(SAD_COLUMNS)};
`endif
      REG_CTRL[11:2]: read_value[0] = enable;
      REG_STATUS[11:2]: begin
        read_value[EVENTS-1:0] = status;
        read_value[16] = core_active;
      end
      REG_IRQ_MASK[11:2]: read_value[EVENTS-1:0] = irq_mask;
      REG_FRAME_SIZE[11:2]: read_value = {3'd0, height, 3'd0, width};
      REG_FOCAL[11:2]: read_value[15:0] = focal;
      REG_QOS[11:2]: read_value[7:0] = {arqos, awqos};
      REG_FRAME_COUNT[11:2]: read_value[15:0] = frames_done;
      REG_BASE0[11:2]: read_value[27:0] = base0;
      REG_BASE1[11:2]: read_value[27:0] = base1;
      REG_BASE2[11:2]: read_value[27:0] = base2;
      REG_RING_STATUS[11:2]: read_value = {8'd0, ois_count, 8'd0, gyro_count};
      REG_LINK_ERRORS[11:2]: read_value[7:0] = link_errors;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (read_wait) begin
      hrdata <= read_value;
    end
  end

endmodule
