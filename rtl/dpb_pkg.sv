// Malachite-DPB package

package dpb_pkg;

  // sizing
  parameter int WINDOW_ENTRIES = 12;
  parameter int SCAN_CHAINS = 24;

  // picture and slot table
  parameter int SLOTS = 16;
  parameter int MB_COLUMNS = 256;
  parameter int LINE_BYTES = 256;
  parameter int GEN_BITS = 4;

  // cache geometry
  parameter int CACHE_SETS = 16;
  parameter int CACHE_WAYS = 4;
  parameter int CACHE_LINES = CACHE_SETS * CACHE_WAYS;
  parameter int LINE_WORDS = 8;
  parameter int MISS_ENTRIES = 4;

  // AXI4
  parameter int AXI_ADDR_W = 40;
  parameter int AXI_DATA_W = 256;
  parameter int AXI_ID_W = 5;

  // write-back FIFO: 128 words of 128 bits, four words a tile
  parameter int WB_WORDS = 128;
  parameter int WB_TILES = WB_WORDS / 4;

  // reference request payload
  parameter int REQ_SLOT_LSB = 0;
  parameter int REQ_PLANE_BIT = 4;
  parameter int REQ_X_LSB = 5;
  parameter int REQ_Y_LSB = 20;
  parameter int REQ_XY_BITS = 15;
  parameter int REQ_WIDTH_LSB = 35;
  parameter int REQ_HEIGHT_LSB = 39;
  parameter int REQ_ID_LSB = 44;

  // slot table entry as held on the pixel side
  typedef struct packed {
    logic [25:0] luma_base;
    logic [25:0] chroma_base;
    logic [7:0]  pitch;
    logic [8:0]  width_mbs;
    logic [7:0]  height_mbs;
    logic        chroma422;
    logic        bit10;
  } slot_entry_t;

  // Bases and pitch count in 16 KB, so the bank XOR on bits 13:10 stays
  // inside one line-block row and the map remains one to one.
  function automatic logic [AXI_ADDR_W-1:0] line_address(
      input logic [25:0] plane_base,
      input logic [7:0]  pitch,
      input logic [8:0]  line_row,
      input logic [7:0]  line_column);
    logic [AXI_ADDR_W-1:0] address;
    address = {plane_base + 26'(line_row) * 26'(pitch), 14'h0000} + {24'h000000, line_column, 8'h00};
    address[13:10] = address[13:10] ^ {line_row[1:0], line_column[1:0]};
    return address;
  endfunction

endpackage
