// S2 and S3 of one lane: beat digests of the string and of its prefix, then
// the chain across the beats of a string and the final round. S2 folds the
// initial value into the digest of a first beat, which keeps a select out of
// the two rounds of S3.
module nru_hash_stage
  import nru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         s1_valid,
  input  logic [255:0] s1_data,
  input  logic [5:0]   s1_beat_length,
  input  logic [247:0] s1_prefix_data,
  input  logic [4:0]   s1_prefix_length,
  input  logic         s1_has_prefix,
  input  logic [1:0]   s1_kind,
  input  logic         s1_last,
  input  logic         s1_start,
  input  logic         s1_end,
  input  logic         s1_first,
  input  logic [1:0]   s1_index,
  input  logic         s1_too_long,
  output logic         s2_valid,
  output logic         s3_valid,
  output logic [55:0]  s3_fingerprint,
  output logic [55:0]  s3_prefix_fingerprint,
  output logic         s3_has_prefix,
  output logic [255:0] s3_data,
  output logic [1:0]   s3_kind,
  output logic         s3_last,
  output logic         s3_start,
  output logic         s3_end,
  output logic [1:0]   s3_index,
  output logic         s3_too_long,
  output logic [7:0]   s3_string_length
);

  // Local name length
  logic [5:0] s1_length;

  assign s1_length = s1_has_prefix ? s1_beat_length - {1'b0, s1_prefix_length} - 6'd1
                                   : s1_beat_length;

  // S2 digests
  logic [63:0]  s2_digest;
  logic [63:0]  s2_prefix_digest;
  logic         s2_first;
  logic [255:0] s2_data;
  logic         s2_has_prefix;
  logic [1:0]   s2_kind;
  logic         s2_last;
  logic         s2_start;
  logic         s2_end;
  logic [1:0]   s2_index;
  logic         s2_too_long;
  logic [7:0]   s2_string_length;

  nru_stage_register #(
    .WIDTH(64 + 64 + 1 + 256 + 17)
  ) u_s2 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (advance && s1_valid),
    .d      ({hash_digest(s1_data, s1_length) ^ (s1_first ? HASH_IV : 64'd0),
              hash_digest({8'd0, s1_prefix_data}, {1'b0, s1_prefix_length}),
              s1_first,
              s1_data, s1_has_prefix, s1_kind, s1_last, s1_start, s1_end, s1_index,
              s1_too_long, {s1_index, 5'd0} + {2'd0, s1_length}}),
    .q      ({s2_digest, s2_prefix_digest, s2_first,
              s2_data, s2_has_prefix, s2_kind, s2_last, s2_start, s2_end, s2_index,
              s2_too_long, s2_string_length})
  );

  // S3 chain and final round
  logic [63:0] chain_state;
  logic [63:0] chain_out;

  assign chain_out = hash_chain(s2_first ? 64'd0 : chain_state, s2_digest);

  nru_stage_register #(
    .WIDTH(64)
  ) u_chain_state (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (advance && s2_valid),
    .d      (chain_out),
    .q      (chain_state)
  );

  nru_stage_register #(
    .WIDTH(56 + 56 + 256 + 17)
  ) u_s3 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (advance && s2_valid),
    .d      ({hash_finish(chain_out), hash_finish(hash_chain(HASH_IV, s2_prefix_digest)),
              s2_data, s2_has_prefix, s2_kind, s2_last, s2_start, s2_end, s2_index,
              s2_too_long, s2_string_length}),
    .q      ({s3_fingerprint, s3_prefix_fingerprint, s3_data, s3_has_prefix, s3_kind,
              s3_last, s3_start, s3_end, s3_index, s3_too_long, s3_string_length})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

endmodule
