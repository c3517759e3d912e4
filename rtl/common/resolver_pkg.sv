// Resolver constants

package resolver_pkg;

  // Range table size of every lane
  localparam int RANGE_ENTRIES_DEFAULT = 64;

  // Table operation codes
  localparam logic [2:0] OP_RANGE_WRITE  = 3'd0;
  localparam logic [2:0] OP_LOCAL_WRITE  = 3'd1;
  localparam logic [2:0] OP_HEADER_WRITE = 3'd2;
  localparam logic [2:0] OP_MEMBER_WRITE = 3'd3;
  localparam logic [2:0] OP_RANGE_READ   = 3'd4;
  localparam logic [2:0] OP_LOCAL_READ   = 3'd5;
  localparam logic [2:0] OP_HEADER_READ  = 3'd6;
  localparam logic [2:0] OP_MEMBER_READ  = 3'd7;

  // Cycles from a write's apply or slot edge to its completion
  localparam int WRITE_DRAIN_CYCLES = 16;

endpackage
