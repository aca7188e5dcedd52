// Shared constants, field layouts and the fingerprint function
package nru_pkg;

  // Kinds
  localparam logic [1:0] KIND_ELEMENT = 2'd0;
  localparam logic [1:0] KIND_ATTRIBUTE = 2'd1;
  localparam logic [1:0] KIND_PREFIX = 2'd2;
  localparam logic [1:0] KIND_URI = 2'd3;

  // String status
  localparam logic [1:0] STRING_KNOWN = 2'd0;
  localparam logic [1:0] STRING_NEW = 2'd1;
  localparam logic [1:0] STRING_NOT_INTERNED = 2'd2;
  localparam logic [1:0] STRING_TOO_LONG = 2'd3;

  // Namespace status
  localparam logic [1:0] NS_BOUND = 2'd0;
  localparam logic [1:0] NS_NONE = 2'd1;
  localparam logic [1:0] NS_UNBOUND = 2'd2;
  localparam logic [1:0] NS_UNRESOLVED = 2'd3;

  // Sizes
  localparam int BEAT_BYTES = 32;
  localparam int MAX_BEATS = 4;
  localparam int SETS = 512;
  localparam int IDS = 1024;
  localparam int STACK_ENTRIES = 32;
  localparam int PENDING_ENTRIES = 16;
  localparam int RESULT_QUEUE_DEPTH = 16;
  localparam int EXPORT_WORDS = 512;
  localparam int RESULT_BITS = 28;

  // Hash constants, consecutive words of the fraction of pi
  localparam logic [63:0] HASH_K0 = 64'h243F6A8885A308D3;
  localparam logic [63:0] HASH_K1 = 64'h13198A2E03707344;
  localparam logic [63:0] HASH_K2 = 64'hA4093822299F31D0;
  localparam logic [63:0] HASH_K3 = 64'h082EFA98EC4E6C89;
  localparam logic [63:0] HASH_IV = 64'h452821E638D01377;
  localparam logic [63:0] HASH_KF = 64'hBE5466CF34E90C6C;

  // Fingerprints the hardware compares with
  localparam logic [55:0] FP_EMPTY = 56'h4C2C78B6172985;
  localparam logic [55:0] FP_XML_PREFIX = 56'h23B03F7E4009F7;
  localparam logic [55:0] FP_XML_NAMESPACE = 56'hBDD86AFE0A573A;

  // Way word
  localparam int WAY_VALID = 63;
  localparam int WAY_ID_HI = 62;
  localparam int WAY_ID_LO = 53;
  localparam int WAY_TAG_HI = 52;
  localparam int WAY_TAG_LO = 6;

  // Result fields
  localparam int RESULT_STRING_ID_LO = 0;
  localparam int RESULT_NS_ID_LO = 10;
  localparam int RESULT_KIND_LO = 20;
  localparam int RESULT_STRING_STATUS_LO = 22;
  localparam int RESULT_NS_STATUS_LO = 24;
  localparam int RESULT_START = 26;
  localparam int RESULT_END = 27;

  // Ring and registers
  localparam logic [7:0] RING_NODE_DEFAULT = 8'h4E;
  localparam logic [31:0] REGISTER_ID = 32'h4E525501;
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_NEXT_ID = 7'h03;
  localparam logic [6:0] REG_STALL = 7'h04;
  localparam logic [6:0] REG_STRINGS = 7'h08;
  localparam logic [6:0] REG_INSERTS = 7'h0C;
  localparam logic [6:0] REG_ERRORS = 7'h10;

  function automatic logic [3:0] hash_sbox(input logic [3:0] x);
    case (x)
      4'h0: hash_sbox = 4'hC;
      4'h1: hash_sbox = 4'h5;
      4'h2: hash_sbox = 4'h6;
      4'h3: hash_sbox = 4'hB;
      4'h4: hash_sbox = 4'h9;
      4'h5: hash_sbox = 4'h0;
      4'h6: hash_sbox = 4'hA;
      4'h7: hash_sbox = 4'hD;
      4'h8: hash_sbox = 4'h3;
      4'h9: hash_sbox = 4'hE;
      4'hA: hash_sbox = 4'hF;
      4'hB: hash_sbox = 4'h8;
      4'hC: hash_sbox = 4'h4;
      4'hD: hash_sbox = 4'h7;
      4'hE: hash_sbox = 4'h1;
      default: hash_sbox = 4'h2;
    endcase
  endfunction

  function automatic logic [63:0] hash_substitute(input logic [63:0] x);
    for (int nibble = 0; nibble < 16; nibble++) begin
      hash_substitute[4*nibble +: 4] = hash_sbox(x[4*nibble +: 4]);
    end
  endfunction

  function automatic logic [63:0] hash_rotate(input logic [63:0] x, input int amount);
    hash_rotate = (x << amount) | (x >> (64 - amount));
  endfunction

  function automatic logic [63:0] hash_mix(input logic [63:0] x);
    hash_mix = x ^ hash_rotate(x, 11) ^ hash_rotate(x, 50);
  endfunction

  function automatic logic [63:0] hash_round(input logic [63:0] x);
    hash_round = hash_mix(hash_substitute(x));
  endfunction

  // Digest of one beat; bytes past the length must already be zero
  function automatic logic [63:0] hash_digest(input logic [255:0] beat, input logic [5:0] length);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    logic [63:0] word3;
    logic [63:0] combined;
    word0 = hash_mix(hash_substitute(beat[63:0] ^ HASH_K0));
    word1 = hash_mix(hash_substitute(beat[127:64] ^ HASH_K1));
    word2 = hash_mix(hash_substitute(beat[191:128] ^ HASH_K2));
    word3 = hash_mix(hash_substitute(beat[255:192] ^ HASH_K3));
    combined = word0 ^ hash_rotate(word1, 16) ^ hash_rotate(word2, 32) ^ hash_rotate(word3, 48);
    combined = combined ^ {58'd0, length};
    hash_digest = hash_round(combined);
  endfunction

  function automatic logic [63:0] hash_chain(input logic [63:0] state, input logic [63:0] digest);
    hash_chain = hash_round(state ^ digest);
  endfunction

  function automatic logic [55:0] hash_finish(input logic [63:0] state);
    logic [63:0] mixed;
    mixed = hash_round(state ^ HASH_KF);
    hash_finish = mixed[55:0];
  endfunction

endpackage
