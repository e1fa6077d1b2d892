// Shared sizes, codes, layouts and channel types of Bayonne-ME.
package bayonne_pkg;

  // SIZING
  localparam int SAD_COLUMNS = 1;          // 1 to 3
  localparam int ADDR_W = 40;
  localparam int DATA_W = 128;
  localparam int STRB_W = DATA_W / 8;
  localparam int ID_W = 4;
  localparam int REC_W = 64;
  localparam int LANE_W = 11;
  localparam int FIFO_W = 22;
  localparam int FIFO_DEPTH = 16;
`ifdef BAYONNE_4K
  localparam int MAX_WIDTH = 3840;         // full-resolution pixels, 256x64 line buffers
  localparam logic [3:0] ROW_CLASS = 4'd1; // ID [7:4]
`else
  localparam int MAX_WIDTH = 7680;         // full-resolution pixels
`endif
  localparam int MAX_HEIGHT = 4320;        // full-resolution rows
  localparam int READS_OUTSTANDING = 16;
  localparam int WBUF_BEATS = 16;

  // LINK CODES
  // A marker word has bit 10 set on both lanes; the code is lane 0 [9:6] and the
  // payload is {lane 0 [5:0], lane 1 [9:0]}.
  localparam logic [3:0] CODE_IDLE = 4'd0;
  localparam logic [3:0] CODE_FRAME_START = 4'd1;  // payload: frame timestamp
  localparam logic [3:0] CODE_ROW_TIME = 4'd2;     // payload: row time, 8 fractional bits
  localparam logic [3:0] CODE_ROW_START = 4'd3;    // payload: row index
  localparam logic [3:0] CODE_FRAME_END = 4'd4;

  // FIFO WORD
  // [21] marker; pixels: [15:8] odd pixel, [7:0] even pixel; markers: [19:16] code, [15:0] payload
  localparam int FW_MARKER = 21;

  // FRAME BUFFER LAYOUT
  // Buffer base addresses are 4 KB aligned; offsets are from the base.
  localparam logic [ADDR_W-1:0] HALF_OFFSET = 40'h00_0000_0000;
  localparam int HALF_PITCH_LOG2 = 12;     // 4096 bytes a half-resolution row
  localparam logic [ADDR_W-1:0] QUARTER_OFFSET = 40'h00_0100_0000;
  localparam int QUARTER_PITCH_LOG2 = 11;  // 2048 bytes a quarter-resolution row
  localparam logic [ADDR_W-1:0] TABLE_OFFSET = 40'h00_0180_0000;
  localparam int TABLE_FRAME_ENTRY = 255;  // entry that holds F of the frame

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_MASK = 12'h00C;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h010;
  localparam logic [11:0] REG_FOCAL = 12'h014;
  localparam logic [11:0] REG_QOS = 12'h018;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] REG_BASE0 = 12'h020;
  localparam logic [11:0] REG_BASE1 = 12'h024;
  localparam logic [11:0] REG_BASE2 = 12'h028;
  localparam logic [11:0] REG_GYRO_W0 = 12'h040;
  localparam logic [11:0] REG_GYRO_W1 = 12'h044;
  localparam logic [11:0] REG_OIS_W0 = 12'h048;
  localparam logic [11:0] REG_OIS_W1 = 12'h04C;
  localparam logic [11:0] REG_RING_STATUS = 12'h050;
  localparam logic [11:0] REG_LINK_ERRORS = 12'h054;
  localparam logic [15:0] ID_CODE = 16'hBA7E;
  localparam logic [7:0] ID_VERSION = 8'h02;

  // STATUS EVENTS
  localparam int EV_FRAME_DONE = 0;
  localparam int EV_LINK_OVERFLOW = 1;
  localparam int EV_LINK_ERROR = 2;
  localparam int EV_WBUF_OVERFLOW = 3;
  localparam int EV_BUFFER_BUSY = 4;
  localparam int EV_AXI_ERROR = 5;
  localparam int EV_SAMPLE_FLAG = 6;
  localparam int EV_ROW_LOST = 7;
  localparam int EVENTS = 8;

  // RECORD TYPES
  localparam logic [1:0] REC_ROW = 2'b01;
  localparam logic [1:0] REC_BLOCK = 2'b10;

  // CONFIGURATION, AS COPIED TO THE CORE
  typedef struct packed {
    logic        enable;
    logic [12:0] width;        // full-resolution pixels, a multiple of 32
    logic [12:0] height;       // full-resolution rows, even
    logic [15:0] focal;        // projection scale, see the specification
    logic [3:0]  awqos;
    logic [3:0]  arqos;
    logic [27:0] base0;        // address bits 39:12
    logic [27:0] base1;
    logic [27:0] base2;
  } cfg_t;

  // FRAME CONTROL FROM THE STREAM CONTROLLER
  typedef struct packed {
    logic [1:0]  buffer;       // frame buffer 0 to 2
    logic [15:0] seq_number;   // accepted frames, modulo 2^16
    logic [15:0] timestamp;    // frame timestamp, ticks
    logic [15:0] row_time;     // ticks, 8 fractional bits
    logic [12:0] width;
    logic [12:0] height;
    logic [27:0] base;         // BASEn of the buffer at FRAME_START
    logic        has_reference;// the previous accepted frame is in buffer - 1
  } frame_t;

endpackage
