// FGU constants
package fgu_pkg;

  // sizes
  // The RTL is written for eight FGU slots, the planned size.
  localparam int FGU_SLOTS     = 8;
  localparam int CONTEXTS      = FGU_SLOTS;
  localparam int PATHS         = FGU_SLOTS;
  localparam int CAL_SLOTS     = 20;
  localparam int CFG_SLOT      = 31;
  localparam int FRAMES        = 20;
  localparam int BLOCKS        = 192;
  localparam int WORDS         = 96;
  localparam int KMOD          = 60;
  localparam int WINDOW        = 48;
  localparam int MAP_WORDS     = 1920;
  localparam int CLIENTS       = 256;
  localparam int MAX_OUTSTANDING = 8;
  localparam int REPLY_DEPTH   = 8;
  localparam int SCAN_CHAINS   = 40;

  // field widths
  localparam int ENTRY_W  = 144;
  localparam int RESULT_W = 74;
  localparam int MAP_ENTRY_W = 17;

  // block formats
  localparam logic [1:0]  HDR_DATA  = 2'b01;
  localparam logic [1:0]  HDR_CTRL  = 2'b10;
  localparam logic [7:0]  TYPE_IDLE = 8'h1E;
  localparam logic [7:0]  TYPE_OH   = 8'h4B;
  localparam logic [63:0] IDLE_WORD = 64'hA5A5_A5A5_A5A5_A5A5;
  localparam logic [65:0] IDLE_BLOCK = {HDR_CTRL, 56'd0, TYPE_IDLE};
  localparam logic [15:0] CRC_INIT  = 16'hFFFF;
  localparam logic [15:0] CRC_POLY  = 16'h1021;

  // demap states
  localparam logic [1:0] ST_HUNT    = 2'd0;
  localparam logic [1:0] ST_PRESYNC = 2'd1;
  localparam logic [1:0] ST_SYNC    = 2'd2;

  // command opcodes
  localparam logic [7:0] OP_NOP          = 8'h00;
  localparam logic [7:0] OP_WRITE_ISLOT  = 8'h01;
  localparam logic [7:0] OP_WRITE_ESLOT  = 8'h02;
  localparam logic [7:0] OP_WRITE_MAP    = 8'h03;
  localparam logic [7:0] OP_READ_MAP     = 8'h04;
  localparam logic [7:0] OP_WRITE_CLIENT = 8'h05;
  localparam logic [7:0] OP_READ_CLIENT  = 8'h06;
  localparam logic [7:0] OP_ARM_SWAP     = 8'h07;
  localparam logic [7:0] OP_READ_STATUS  = 8'h08;
  localparam logic [7:0] OP_READ_PATH    = 8'h09;

  // reply status
  localparam logic [3:0] STATUS_OK      = 4'd0;
  localparam logic [3:0] STATUS_BAD_ARG = 4'd1;
  localparam logic [3:0] STATUS_REFUSED = 4'd2;
  localparam logic [3:0] STATUS_BAD_OP  = 4'd3;

  // transmit actions carried with a result
  localparam logic [1:0] ACT_NONE         = 2'd0;
  localparam logic [1:0] ACT_CLEAR_CLIENT = 2'd1;
  localparam logic [1:0] ACT_READ_CLIENT  = 2'd2;

  // one CRC-16 step over a 64-bit payload, bit 63 first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [63:0] data);
    logic [15:0] c;
    logic fb;
    c = crc;
    for (int i = 63; i >= 0; i--) begin
      fb = c[15] ^ data[i];
      c = {c[14:0], 1'b0} ^ (fb ? CRC_POLY : 16'h0000);
    end
    return c;
  endfunction

endpackage
