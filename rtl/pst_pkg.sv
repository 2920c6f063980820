// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
package pst_pkg;

  // sizing
  parameter int BANKS = 8;

  function automatic int checked_banks(input int banks);
    if (banks != 8 && banks != 16) begin
      $error("BANKS = %0d is not accepted; the values are 8 and 16", banks);
    end else if (banks != 8) begin
      $error("BANKS = %0d has no bank logic; only 8 is built", banks);
    end
    return banks;
  endfunction

  localparam int BANK_COUNT = checked_banks(BANKS);

  // partition shape
  localparam int PIPES = 8;
  localparam int ROWS = 128;
  localparam int ROW_BITS = 7;
  localparam int WORD_BITS = 64;
  localparam int WAYS = 15;
  localparam int FIELD_BITS = 16;
  localparam int PAIR_SETS = 8;
  localparam int PAIR_BITS = PAIR_SETS * WAYS;
  localparam int QUEUE_DEPTH = 3;
  localparam int HOLDOFF = 64;
  localparam int WALK_REST = 130;

  // port words
  localparam int UPDATE_BITS = 16;
  localparam int FLUSH_BITS = 15;
  localparam int HOP_BITS = 32;
  localparam int DROP_BITS = 16;
  localparam int INVALID_WAY = 15;

  function automatic logic [10:0] update_set(input logic [UPDATE_BITS-1:0] word);
    return word[10:0];
  endfunction

  function automatic logic [3:0] update_way(input logic [UPDATE_BITS-1:0] word);
    return word[14:11];
  endfunction

  function automatic logic update_dirty(input logic [UPDATE_BITS-1:0] word);
    return word[15];
  endfunction

  function automatic logic [FLUSH_BITS-1:0] flush_word(input logic [10:0] set, input logic [3:0] way);
    return {way, set};
  endfunction

  // hop word
  localparam int HOP_TOKEN = 31;
  localparam int HOP_COUNT_BITS = 31;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CORE_MASK = 12'h00C;
  localparam logic [11:0] REG_CORE_LIMIT = 12'h010;
  localparam logic [11:0] REG_WALK_LIMIT = 12'h014;
  localparam logic [11:0] REG_DRAIN_LIMIT = 12'h018;
  localparam logic [11:0] REG_DEADLINE = 12'h01C;
  localparam logic [11:0] REG_ELAPSED = 12'h020;
  localparam logic [11:0] REG_CORE_MISS = 12'h024;
  localparam logic [11:0] REG_DRAIN_MISS = 12'h028;
  localparam logic [11:0] REG_FLUSH_LEFT = 12'h02C;
  localparam logic [11:0] REG_FLUSH_RIGHT = 12'h030;
  localparam logic [11:0] REG_DROPS_BASE = 12'h040;

  // register reset values
  localparam logic [31:0] ID_VALUE = 32'h5053_5401;
  localparam logic [31:0] CORE_MASK_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] CORE_LIMIT_RESET = 32'h0000_4000;
  localparam logic [31:0] WALK_LIMIT_RESET = 32'h0010_0000;
  localparam logic [31:0] DRAIN_LIMIT_RESET = 32'h0000_4000;
  localparam logic [31:0] DEADLINE_RESET = 32'h0020_0000;

  // sequencer states as read in STATUS
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CORE_FLUSH = 3'd1;
  localparam logic [2:0] STATE_LLC_WALK = 3'd2;
  localparam logic [2:0] STATE_DRAM_DRAIN = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;

endpackage
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on UNUSEDPARAM
