// Bingol-URC common definitions

package bingol_pkg;

  // ring packet types
  localparam logic [1:0] PTYPE_IDLE = 2'd0;
  localparam logic [1:0] PTYPE_SUM = 2'd1;

  // payload words of a sum packet, block words, samples per block
  localparam int PAYLOAD_WORDS = 32;
  localparam int BLOCK_WORDS = 64;
  localparam int BLOCK_SAMPLES = 256;
  localparam int CARRIERS = 16;
  localparam int MAX_NODES = 8;

  // header field positions
  localparam int HDR_PTYPE_LSB = 0;
  localparam int HDR_FINAL = 2;
  localparam int HDR_RFAIL = 3;
  localparam int HDR_CARRIER_LSB = 4;
  localparam int HDR_MASK_LSB = 8;
  localparam int HDR_LENGTH_LSB = 16;
  localparam int HDR_TS_LSB = 24;
  localparam int HDR_CHECK_LSB = 56;

  // FIFO entry kinds from ring_rx
  localparam logic [1:0] KIND_HDR = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_BAD = 2'd2;

  // direction roles from protection_ctrl
  localparam logic [1:0] ROLE_OFF = 2'd0;
  localparam logic [1:0] ROLE_FIRST = 2'd1;
  localparam logic [1:0] ROLE_MEMBER = 2'd2;
  localparam logic [1:0] ROLE_HEAD = 2'd3;

  // configured roles in the RING register
  localparam logic [1:0] CFG_FIRST = 2'd0;
  localparam logic [1:0] CFG_MEMBER = 2'd1;
  localparam logic [1:0] CFG_HEAD = 2'd2;

  // history slot states
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_WRITING = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;

  // header check byte over bytes 0 to 6
  function automatic logic [7:0] header_check(input logic [63:0] header);
    logic [7:0] check;
    check = 8'hA5;
    for (int b = 0; b < 7; b++) begin
      check = check ^ header[8*b +: 8];
    end
    return check;
  endfunction

  // build a header word with its check byte
  function automatic logic [255:0] make_header(
    input logic [1:0] ptype,
    input logic final_flag,
    input logic rfail,
    input logic [3:0] carrier,
    input logic [7:0] mask,
    input logic [5:0] length,
    input logic [31:0] ts
  );
    logic [63:0] low;
    low = '0;
    low[HDR_PTYPE_LSB +: 2] = ptype;
    low[HDR_FINAL] = final_flag;
    low[HDR_RFAIL] = rfail;
    low[HDR_CARRIER_LSB +: 4] = carrier;
    low[HDR_MASK_LSB +: 8] = mask;
    low[HDR_LENGTH_LSB +: 6] = length;
    low[HDR_TS_LSB +: 32] = ts;
    low[HDR_CHECK_LSB +: 8] = header_check(low);
    return {192'd0, low};
  endfunction

  // header passes: check, type, length and reserved bits
  function automatic logic header_ok(input logic [255:0] word);
    logic [1:0] ptype;
    logic [5:0] length;
    ptype = word[HDR_PTYPE_LSB +: 2];
    length = word[HDR_LENGTH_LSB +: 6];
    return (word[HDR_CHECK_LSB +: 8] == header_check(word[63:0]))
      && (word[255:64] == '0)
      && (word[23:22] == 2'b00)
      && (((ptype == PTYPE_IDLE) && (length == 6'd0))
        || ((ptype == PTYPE_SUM) && (length == 6'd32)));
  endfunction

endpackage
