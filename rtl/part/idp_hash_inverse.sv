// Inverse of the ID hash, which turns a send-buffer word back into its ID.
module idp_hash_inverse
  import idp_pkg::*;
(
  input  logic [ID_BITS-1:0] hash,
  output logic [ID_BITS-1:0] id
);

  logic [ID_BITS-1:0] undo_17;
  logic [ID_BITS-1:0] undo_7;

  // The hash steps are undone in reverse order. Each repeats its shift by
  // doubling until the shift runs out of bits, to keep the XOR depth low.
  always_comb begin
    undo_17 = hash ^ (hash << 17);
    undo_17 = undo_17 ^ (undo_17 << 34);

    undo_7 = undo_17 ^ (undo_17 >> 7);
    undo_7 = undo_7 ^ (undo_7 >> 14);
    undo_7 = undo_7 ^ (undo_7 >> 28);
    undo_7 = undo_7 ^ (undo_7 >> 56);

    id = undo_7 ^ (undo_7 << 13);
    id = id ^ (id << 26);
    id = id ^ (id << 52);
  end

endmodule
