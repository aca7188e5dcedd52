// S1 of one lane: takes the beat's length as the block defines it, splits an
// element or attribute name at its first colon, and moves the local name to
// byte 0 with every byte past its end zero. It also follows the lane's
// strings across beats: beat index, the too-long mark, and the OR of the
// start and end marks.
module nru_splitter
  import nru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_length,
  input  logic [1:0]   beat_kind,
  input  logic         beat_last,
  input  logic         beat_start,
  input  logic         beat_end,
  output logic         s1_valid,
  output logic [255:0] s1_data,
  output logic [5:0]   s1_length,
  output logic [247:0] s1_prefix_data,
  output logic [4:0]   s1_prefix_length,
  output logic         s1_has_prefix,
  output logic [1:0]   s1_kind,
  output logic         s1_last,
  output logic         s1_start,
  output logic         s1_end,
  output logic         s1_first,
  output logic [1:0]   s1_index,
  output logic         s1_too_long,
  output logic [7:0]   s1_string_length
);

  // Length as taken by the block
  logic       uri;
  logic       last;
  logic [5:0] length;

  assign uri = beat_kind == KIND_URI;
  assign last = !uri || beat_last;
  assign length = (!last || beat_length > 6'd32) ? 6'd32 : beat_length;

  // First colon
  logic [31:0]  in_length;
  logic [255:0] masked;
  logic [31:0]  colon;
  logic [31:0]  colon_seen;
  logic [4:0]   position;
  logic         has_colon;
  logic         split;

  assign split = beat_kind == KIND_ELEMENT || beat_kind == KIND_ATTRIBUTE;

  always_comb begin
    logic seen;
    seen = 1'b0;
    position = '0;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      in_length[byte_index] = 6'(byte_index) < length;
      masked[8*byte_index +: 8] = in_length[byte_index] ? beat_data[8*byte_index +: 8] : 8'd0;
      colon[byte_index] = split && in_length[byte_index] && beat_data[8*byte_index +: 8] == 8'h3A;
      if (colon[byte_index] && !seen) begin
        position = position | 5'(byte_index);
      end
      seen = seen || colon[byte_index];
      colon_seen[byte_index] = seen;
    end
  end

  assign has_colon = colon_seen[31];

  // Prefix and local name
  logic [247:0] shifted;
  logic [255:0] local_data;
  logic [5:0]   local_length;
  logic [247:0] prefix_data;

  assign shifted = masked[255:8] >> {position, 3'd0};
  assign local_data = has_colon ? {8'd0, shifted} : masked;
  assign local_length = has_colon ? length - 6'(position) - 6'd1 : length;

  always_comb begin
    for (int byte_index = 0; byte_index < 31; byte_index++) begin
      prefix_data[8*byte_index +: 8] = (has_colon && !colon_seen[byte_index])
                                     ? beat_data[8*byte_index +: 8] : 8'd0;
    end
  end

  // Strings across beats
  logic       in_string;
  logic [2:0] previous_index;
  logic       start_seen;
  logic       end_seen;
  logic       first;
  logic [2:0] index;
  logic       start_mark;
  logic       end_mark;

  assign first = !in_string;
  assign index = first ? 3'd0 : (previous_index == 3'd4 ? 3'd4 : previous_index + 1'b1);
  assign start_mark = beat_start || (!first && start_seen);
  assign end_mark = beat_end || (!first && end_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_string <= 1'b0;
      previous_index <= '0;
      start_seen <= 1'b0;
      end_seen <= 1'b0;
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= beat_valid;
      if (beat_valid) begin
        in_string <= !last;
        previous_index <= index;
        start_seen <= start_mark;
        end_seen <= end_mark;
      end
    end
  end

  nru_stage_register #(
    .WIDTH(256 + 6 + 248 + 5 + 1 + 2 + 4 + 2 + 1 + 8)
  ) u_s1 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (advance && beat_valid),
    .d      ({local_data, local_length, prefix_data, has_colon ? position : 5'd0, has_colon,
              beat_kind, last, start_mark, end_mark, first, index[1:0], index[2],
              {index[1:0], 5'd0} + {2'd0, local_length}}),
    .q      ({s1_data, s1_length, s1_prefix_data, s1_prefix_length, s1_has_prefix,
              s1_kind, s1_last, s1_start, s1_end, s1_first, s1_index, s1_too_long,
              s1_string_length})
  );

endmodule
