// Shared sizes and the ID hash of Bormio-IDP.
package idp_pkg;

  // SIZES
  localparam int LANES       = 4;
  localparam int ID_BITS     = 64;
  localparam int DESTS       = 16;
  localparam int PARTS       = 4;
  localparam int ENGINES     = 4;    // destinations per partition
  localparam int SEQ_BITS    = 4;    // verdict window of 16 beats
  localparam int SLOT_BITS   = 10;
  localparam int COUNT_BITS  = 11;   // 0 to 1,024 IDs
  localparam int INDEX_BITS  = 8;
  localparam int TAG_BITS    = 52;
  localparam int RESULT_BITS = 16;
  localparam int PRESULT_BITS = 14;  // result without dest[3:2]
  localparam int WINDOW      = 16;   // beats in the verdict window
  localparam int QUEUE_DEPTH = 8;    // entries per destination queue, 7 to 10

  // VERDICTS
  localparam logic [1:0] VERDICT_UNIQUE    = 2'd0;
  localparam logic [1:0] VERDICT_DUPLICATE = 2'd1;
  localparam logic [1:0] VERDICT_COLLISION = 2'd2;

  // HASH
  function automatic logic [63:0] idp_hash(input logic [63:0] id);
    logic [63:0] value;
    value = id ^ (id << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [3:0] hash_dest(input logic [63:0] hash);
    return hash[3:0];
  endfunction

  function automatic logic [7:0] hash_index(input logic [63:0] hash);
    return hash[11:4];
  endfunction

  function automatic logic [51:0] hash_tag(input logic [63:0] hash);
    return hash[63:12];
  endfunction

endpackage
