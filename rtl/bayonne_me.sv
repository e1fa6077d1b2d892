// Top level of the gyro-assisted residual motion estimator.
module bayonne_me
  import bayonne_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                clk_core,
  input  logic                fwd_clk,
  input  logic                hclk,
  input  logic                core_rst_n,
  input  logic                fwd_rst_n,
  input  logic                hrst_n,

  // PIXEL LINK
  input  logic [LANE_W-1:0]   link_lane0,
  input  logic [LANE_W-1:0]   link_lane1,

  // AXI4 MASTER
  input  logic                axi_aresetn,
  output logic [ID_W-1:0]     axi_awid,
  output logic [ADDR_W-1:0]   axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic [3:0]          axi_awqos,
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [DATA_W-1:0]   axi_wdata,
  output logic [STRB_W-1:0]   axi_wstrb,
  output logic                axi_wlast,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  input  logic [ID_W-1:0]     axi_bid,
  input  logic [1:0]          axi_bresp,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  output logic [ID_W-1:0]     axi_arid,
  output logic [ADDR_W-1:0]   axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [3:0]          axi_arqos,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  input  logic [ID_W-1:0]     axi_rid,
  input  logic [DATA_W-1:0]   axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,
  input  logic                axi_rvalid,
  output logic                axi_rready,

  // RESULTS
  output logic                res_valid,
  input  logic                res_ready,
  output logic [REC_W-1:0]    res_data,

  // AHB-LITE SLAVE
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,
  output logic                irq,

  // TEST
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // RESET SYNCHRONIZERS
  logic fwd_rst;
  logic h_rst;
  logic core_rst_req;
  logic axi_rst;

  reset_sync u_fwd_rst_sync (
    .clk       (fwd_clk),
    .arst_n    (fwd_rst_n),
    .test_mode (test_mode),
    .rst       (fwd_rst)
  );

  reset_sync u_h_rst_sync (
    .clk       (hclk),
    .arst_n    (hrst_n),
    .test_mode (test_mode),
    .rst       (h_rst)
  );

  reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_req)
  );

  reset_sync u_axi_rst_sync (
    .clk       (clk_core),
    .arst_n    (axi_aresetn),
    .test_mode (test_mode),
    .rst       (axi_rst)
  );

  // CORE RESET SEQUENCE
  logic core_rst;
  logic drain_done;
  logic reload_done;

  reset_ctrl u_reset_ctrl (
    .clk          (clk_core),
    .rst_req      (core_rst_req),
    .axi_rst      (axi_rst),
    .drain_done   (drain_done),
    .reload_done  (reload_done),
    .core_rst     (core_rst)
  );

  // REGISTERS AND SAMPLE RINGS
  cfg_t             cfg_h;
  logic             cfg_h_update;
  cfg_t             cfg;
  logic [EVENTS-1:0] core_events;
  logic [EVENTS-1:0] h_events;
  logic [15:0]      frames_done_h;
  logic             core_active_h;
  logic             gyro_wen;
  logic [6:0]       gyro_waddr;
  logic [63:0]      gyro_wdata;
  logic             ois_wen;
  logic [6:0]       ois_waddr;
  logic [63:0]      ois_wdata;
  logic [7:0]       gyro_wptr_h;
  logic [7:0]       ois_wptr_h;

  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .h_rst         (h_rst),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hburst        (ahb_hburst),
    .hprot         (ahb_hprot),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hrdata        (ahb_hrdata),
    .hresp         (ahb_hresp),
    .irq           (irq),
    .cfg           (cfg_h),
    .cfg_update    (cfg_h_update),
    .events        (h_events),
    .frames_done   (frames_done_h),
    .core_active   (core_active_h),
    .gyro_wen      (gyro_wen),
    .gyro_waddr    (gyro_waddr),
    .gyro_wdata    (gyro_wdata),
    .gyro_wptr     (gyro_wptr_h),
    .ois_wen       (ois_wen),
    .ois_waddr     (ois_waddr),
    .ois_wdata     (ois_wdata),
    .ois_wptr      (ois_wptr_h)
  );

  // CONFIGURATION AND STATUS CROSSINGS
  logic frame_done_pulse;
  logic ring_rst;

  cfg_handshake u_cfg_handshake (
    .hclk          (hclk),
    .h_rst         (h_rst),
    .scan_en       (scan_en),
    .cfg_h         (cfg_h),
    .cfg_h_update  (cfg_h_update),
    .clk           (clk_core),
    .rst_req       (core_rst_req),
    .h_rst_core    (ring_rst),
    .cfg           (cfg),
    .reload_done   (reload_done)
  );

  event_sync u_event_sync (
    .clk           (clk_core),
    .rst           (core_rst),
    .events        (core_events),
    .frame_done    (frame_done_pulse),
    .hclk          (hclk),
    .h_rst         (h_rst),
    .h_events      (h_events),
    .h_frames_done (frames_done_h),
    .h_core_active (core_active_h)
  );

  // RING POINTERS AND HCLK RESET STATE IN THE CORE
  logic [7:0] gyro_wptr;
  logic [7:0] ois_wptr;

  sync_bits #(.WIDTH(8)) u_gyro_wptr_sync (
    .clk  (clk_core),
    .d    (gyro_wptr_h),
    .q    (gyro_wptr)
  );

  sync_bits #(.WIDTH(8)) u_ois_wptr_sync (
    .clk  (clk_core),
    .d    (ois_wptr_h),
    .q    (ois_wptr)
  );

  sync_bits #(.WIDTH(1)) u_ring_rst_sync (
    .clk  (clk_core),
    .d    (h_rst),
    .q    (ring_rst)
  );

  // SAMPLE RINGS
  logic        gyro_ren;
  logic [6:0]  gyro_raddr;
  logic [63:0] gyro_rdata;
  logic        ois_ren;
  logic [6:0]  ois_raddr;
  logic [63:0] ois_rdata;

  ring_ram_128x64 u_rg0 (
    .wclk    (hclk),
    .wen     (gyro_wen),
    .waddr   (gyro_waddr),
    .wdata   (gyro_wdata),
    .rclk    (clk_core),
    .ren     (gyro_ren),
    .raddr   (gyro_raddr),
    .rdata   (gyro_rdata),
    .scan_en (scan_en)
  );

  ring_ram_128x64 u_rg1 (
    .wclk    (hclk),
    .wen     (ois_wen),
    .waddr   (ois_waddr),
    .wdata   (ois_wdata),
    .rclk    (clk_core),
    .ren     (ois_ren),
    .raddr   (ois_raddr),
    .rdata   (ois_rdata),
    .scan_en (scan_en)
  );

  // LINK CAPTURE AND FIFO
  logic              fifo_wvalid;
  logic [FIFO_W-1:0] fifo_wdata;
  logic              link_accept;
  logic              link_accept_fwd;
  logic              fifo_overflow;
  logic              fifo_rvalid;
  logic              fifo_rready;
  logic [FIFO_W-1:0] fifo_rdata;
  logic              link_reset_seen;
  logic              link_closing;

  link_capture u_link_capture (
    .fwd_clk     (fwd_clk),
    .fwd_rst     (fwd_rst),
    .lane0       (link_lane0),
    .lane1       (link_lane1),
    .accept      (link_accept_fwd),
    .wvalid      (fifo_wvalid),
    .wdata       (fifo_wdata)
  );

  sync_bits #(.WIDTH(1)) u_link_accept_sync (
    .clk  (fwd_clk),
    .d    (link_accept),
    .q    (link_accept_fwd)
  );

  link_fifo u_link_fifo (
    .fwd_clk     (fwd_clk),
    .fwd_rst     (fwd_rst),
    .scan_en     (scan_en),
    .wvalid      (fifo_wvalid),
    .wdata       (fifo_wdata),
    .accept      (link_accept_fwd),
    .clk         (clk_core),
    .rst         (core_rst),
    .rvalid      (fifo_rvalid),
    .rready      (fifo_rready),
    .rdata       (fifo_rdata),
    .overflow    (fifo_overflow),
    .link_reset  (link_reset_seen),
    .closing     (link_closing)
  );

  // STREAM CONTROL
  frame_t       frame;
  logic         frame_start;
  logic         header_taken;
  logic [15:0]  header_time;
  logic         frame_end;
  logic         frame_abort;
  logic         row_start;
  logic [12:0]  row_index;
  logic         pix_valid;
  logic         pix_ready;
  logic [15:0]  pix_data;
  logic [11:0]  pix_col;
  logic [12:0]  pix_row;
  logic [2:0]   buffers_busy;
  logic         link_error;
  logic         wbuf_overflow;
  logic         buffer_busy_drop;
  logic         pyr_begin_pending;

  stream_ctrl u_stream_ctrl (
    .clk           (clk_core),
    .rst           (core_rst),
    .cfg           (cfg),
    .fifo_rvalid   (fifo_rvalid),
    .fifo_rready   (fifo_rready),
    .fifo_rdata    (fifo_rdata),
    .fifo_overflow (fifo_overflow),
    .link_reset    (link_reset_seen),
    .link_closing  (link_closing),
    .link_accept   (link_accept),
    .buffers_busy  (buffers_busy),
    .frame         (frame),
    .frame_start   (frame_start),
    .header_taken  (header_taken),
    .header_time   (header_time),
    .frame_end     (frame_end),
    .frame_abort   (frame_abort),
    .row_start     (row_start),
    .row_index     (row_index),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_col       (pix_col),
    .pix_row       (pix_row),
    .pyramid_pending (pyr_begin_pending),
    .link_error    (link_error),
    .write_overflow (wbuf_overflow),
    .buffer_drop   (buffer_busy_drop)
  );

  // PYRAMID BUILDER
  logic              pyr_wvalid;
  logic              pyr_wready;
  logic [ADDR_W-1:0] pyr_waddr;
  logic              pyr_wfirst;
  logic              pyr_wlast;
  logic [DATA_W-1:0] pyr_wdata;
  logic              pyr_wdone;
  logic [7:0]        pyr_block_rows;
  logic              pyr_rows_start;
  logic              pyr_rows_abort;

  pyramid u_pyramid (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .frame        (frame),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_abort  (frame_abort),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_col      (pix_col),
    .pix_row      (pix_row),
    .wvalid       (pyr_wvalid),
    .wready       (pyr_wready),
    .waddr        (pyr_waddr),
    .wfirst       (pyr_wfirst),
    .wlast        (pyr_wlast),
    .wdata        (pyr_wdata),
    .wdone        (pyr_wdone),
    .block_rows   (pyr_block_rows),
    .rows_start   (pyr_rows_start),
    .rows_abort   (pyr_rows_abort),
    .begin_pending (pyr_begin_pending)
  );

  // TRAJECTORY
  logic              row_rec_valid;
  logic              row_rec_ready;
  logic [REC_W-1:0]  row_rec_data;
  logic              tab_wvalid;
  logic              tab_wready;
  logic [ADDR_W-1:0] tab_waddr;
  logic              tab_wfirst;
  logic              tab_wlast;
  logic [DATA_W-1:0] tab_wdata;
  logic              tab_wdone;
  logic [7:0]        tab_block_rows;
  logic              tab_pending;
  logic              tab_prior_pending;
  logic [7:0]        tab_lookup_row;
  logic [1:0]        tab_lookup_current;
  logic [1:0]        tab_lookup_reference;
  logic              tab_current_written;
  logic              tab_reference_written;
  logic              sample_flag;
  logic              row_lost;

  trajectory u_trajectory (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .frame        (frame),
    .frame_start  (frame_start),
    .header_taken (header_taken),
    .header_time  (header_time),
    .frame_end    (frame_end),
    .frame_abort  (frame_abort),
    .row_start    (row_start),
    .row_index    (row_index),
    .ring_rst     (ring_rst),
    .gyro_wptr    (gyro_wptr),
    .gyro_ren     (gyro_ren),
    .gyro_raddr   (gyro_raddr),
    .gyro_rdata   (gyro_rdata),
    .ois_wptr     (ois_wptr),
    .ois_ren      (ois_ren),
    .ois_raddr    (ois_raddr),
    .ois_rdata    (ois_rdata),
    .rec_valid    (row_rec_valid),
    .rec_ready    (row_rec_ready),
    .rec_data     (row_rec_data),
    .wvalid       (tab_wvalid),
    .wready       (tab_wready),
    .waddr        (tab_waddr),
    .wfirst       (tab_wfirst),
    .wlast        (tab_wlast),
    .wdata        (tab_wdata),
    .wdone        (tab_wdone),
    .block_rows   (tab_block_rows),
    .table_pending (tab_pending),
    .table_prior_pending (tab_prior_pending),
    .lookup_row   (tab_lookup_row),
    .lookup_current (tab_lookup_current),
    .lookup_reference (tab_lookup_reference),
    .current_written (tab_current_written),
    .reference_written (tab_reference_written),
    .sample_flag  (sample_flag),
    .row_lost     (row_lost)
  );

  // MATCHER
  logic              rq_valid;
  logic              rq_ready;
  logic [ADDR_W-1:0] rq_addr;
  logic [3:0]        rq_len;
  logic [7:0]        rq_tag;
  logic              rd_valid;
  logic [DATA_W-1:0] rd_data;
  logic [7:0]        rd_tag;
  logic              rd_last;
  logic              blk_rec_valid;
  logic              blk_rec_ready;
  logic [REC_W-1:0]  blk_rec_data;

  matcher_ctrl u_matcher_ctrl (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .frame          (frame),
    .frame_start    (pyr_rows_start),
    .frame_abort    (pyr_rows_abort),
    .pyr_block_rows (pyr_block_rows),
    .tab_block_rows (tab_block_rows),
    .tab_pending    (tab_pending),
    .tab_prior_pending (tab_prior_pending),
    .tab_lookup_row (tab_lookup_row),
    .tab_lookup_current (tab_lookup_current),
    .tab_lookup_reference (tab_lookup_reference),
    .tab_current_written (tab_current_written),
    .tab_reference_written (tab_reference_written),
    .buffers_busy   (buffers_busy),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_addr        (rq_addr),
    .rq_len         (rq_len),
    .rq_tag         (rq_tag),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_tag         (rd_tag),
    .rd_last        (rd_last),
    .rec_valid      (blk_rec_valid),
    .rec_ready      (blk_rec_ready),
    .rec_data       (blk_rec_data)
  );

  // AXI4 MASTER
  logic axi_error;

  axi_master u_axi_master (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .axi_rst      (axi_rst),
    .core_rst_req (core_rst_req),
    .core_rst     (core_rst),
    .drain_done   (drain_done),
    .cfg          (cfg),
    .w0_valid     (pyr_wvalid),
    .w0_ready     (pyr_wready),
    .w0_addr      (pyr_waddr),
    .w0_first     (pyr_wfirst),
    .w0_last      (pyr_wlast),
    .w0_data      (pyr_wdata),
    .w0_done      (pyr_wdone),
    .w1_valid     (tab_wvalid),
    .w1_ready     (tab_wready),
    .w1_addr      (tab_waddr),
    .w1_first     (tab_wfirst),
    .w1_last      (tab_wlast),
    .w1_data      (tab_wdata),
    .w1_done      (tab_wdone),
    .rq_valid     (rq_valid),
    .rq_ready     (rq_ready),
    .rq_addr      (rq_addr),
    .rq_len       (rq_len),
    .rq_tag       (rq_tag),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .rd_last      (rd_last),
    .error        (axi_error),
    .awid         (axi_awid),
    .awaddr       (axi_awaddr),
    .awlen        (axi_awlen),
    .awqos        (axi_awqos),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .bid          (axi_bid),
    .bresp        (axi_bresp),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .arid         (axi_arid),
    .araddr       (axi_araddr),
    .arlen        (axi_arlen),
    .arqos        (axi_arqos),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .rid          (axi_rid),
    .rdata        (axi_rdata),
    .rresp        (axi_rresp),
    .rlast        (axi_rlast),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready)
  );

  // RESULTS
  result_arb u_result_arb (
    .clk          (clk_core),
    .rst          (core_rst),
    .core_rst_req (core_rst_req),
    .axi_rst      (axi_rst),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_abort  (frame_abort),
    .row_start    (row_start),
    .row_lost     (row_lost),
    .row_valid    (row_rec_valid),
    .row_ready    (row_rec_ready),
    .row_data     (row_rec_data),
    .blk_valid    (blk_rec_valid),
    .blk_ready    (blk_rec_ready),
    .blk_data     (blk_rec_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

  // STATUS EVENTS
  always_comb begin
    core_events = '0;
    core_events[EV_FRAME_DONE] = frame_done_pulse;
    core_events[EV_LINK_OVERFLOW] = fifo_overflow;
    core_events[EV_LINK_ERROR] = link_error;
    core_events[EV_WBUF_OVERFLOW] = wbuf_overflow;
    core_events[EV_BUFFER_BUSY] = buffer_busy_drop;
    core_events[EV_AXI_ERROR] = axi_error;
    core_events[EV_SAMPLE_FLAG] = sample_flag;
    core_events[EV_ROW_LOST] = row_lost;
  end

  assign frame_done_pulse = frame_end;

  // SCAN PORTS
  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

endmodule
