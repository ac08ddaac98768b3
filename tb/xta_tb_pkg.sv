`timescale 1ns/1ps

package xta_tb_pkg;

  // COMMAND TYPES
  localparam logic [3:0] REG_WRITE    = 4'd1;
  localparam logic [3:0] TWIDDLE_LOAD = 4'd2;
  localparam logic [3:0] REF_LOAD     = 4'd3;
  localparam logic [3:0] START        = 4'd4;
  localparam logic [3:0] ABORT        = 4'd5;
  localparam logic [3:0] STATUS       = 4'd6;

  // RESULT STREAM TYPES
  localparam logic [3:0] RESULT_PACKET = 4'd8;
  localparam logic [3:0] STATUS_PACKET = 4'd9;
  localparam logic [3:0] ERROR_PACKET  = 4'd10;

  // ERROR CODES
  localparam int UNKNOWN    = 1;
  localparam int LENGTH     = 2;
  localparam int BUSY       = 3;
  localparam int NOT_READY  = 4;
  localparam int CUT        = 5;
  localparam int INCOMPLETE = 6;
  localparam int ADDRESS    = 7;

  // REGISTERS
  localparam logic [7:0] CONTROL   = 8'h00;
  localparam logic [7:0] DELAY     = 8'h01;
  localparam logic [7:0] INTERVAL  = 8'h02;
  localparam logic [7:0] THRESHOLD = 8'h03;
  localparam logic [7:0] OFFSET0   = 8'h10;
  localparam logic [31:0] FIRE_LOW = 32'h0000_0008;   // CONTROL bit 3

  // SIZES
  localparam logic [31:0] FILL_WORD = 32'h8000_8000;
  localparam int RESULT_LENGTH  = 513;
  localparam int PACKET_WORDS   = 514;
  localparam int TWIDDLE_WORDS  = 256;
  localparam int REFERENCE_WORDS = 1024;
  localparam int WINDOW_CYCLES  = 256;
  localparam int WINDOW_GUARD   = 268;        // shot interval floor above D
  localparam int SHOT_LINES     = 272;
  localparam int FIRST_LINE     = 8;
  localparam int LAST_LINE      = FIRST_LINE + WINDOW_CYCLES - 1;
  localparam int REMOTE_GAP     = 16;
  localparam int FIRST_SHOT_CYCLES = 12;          // START taken to the first shot, main role
  localparam int ABORT_HOLD_CYCLES = 17;          // ABORT taken to the earliest decode of the next word
  localparam int XFORM_FLOOR    = 512 + 8 * 256;  // load pass and passes 3 to 10 at two butterflies

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [7:0] field,
                                         input logic [15:0] length);
    return {kind, 4'h0, field, length};
  endfunction

  function automatic logic [31:0] control_word(input int pair, input int role, input int mask,
                                               input int shots_code);
    logic [31:0] word;
    word = 32'd0;
    word[1:0] = pair[1:0];
    word[2] = role[0];
    word[7:4] = mask[3:0];
    word[11:8] = shots_code[3:0];
    return word;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

endpackage
