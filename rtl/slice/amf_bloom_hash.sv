// ----------------------------------------------------------------------------
// amf_bloom_hash.sv : the two Bloom summary indices of a word
// ----------------------------------------------------------------------------

module amf_bloom_hash
  import amf_pkg::*;
(
  input  logic [ADDR_W-1:0]        addr,
  output logic [BLOOM_INDEX_W-1:0] index_a,
  output logic [BLOOM_INDEX_W-1:0] index_b
);

  // straight fold in 9-bit pieces
  assign index_a = addr[8:0]
                 ^ addr[17:9]
                 ^ addr[26:18]
                 ^ addr[35:27]
                 ^ {5'd0, addr[39:36]};

  // low piece reversed, the others rotated
  assign index_b = {addr[0], addr[1], addr[2], addr[3], addr[4], addr[5], addr[6], addr[7], addr[8]}
                 ^ {addr[12:9], addr[17:13]}
                 ^ {addr[19:18], addr[26:20]}
                 ^ {addr[33:27], addr[35:34]}
                 ^ {addr[39:36], 5'd0};

endmodule
