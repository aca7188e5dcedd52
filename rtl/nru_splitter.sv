// S1 of one lane: takes the beat's length as the block defines it, splits an
// element or attribute name at its first colon (the input buffer has marked
// the colons), and moves the local name to byte 0 with every byte past its
// end zero. The lengths of the local name and of the string are left to
// S2. The shift is split into a step by whole groups of eight bytes
// and a step within eight, each chosen by a one-hot select, because a binary
// position would come too late for a five-level shifter. The group step goes
// first since its select is ready first. It also follows the lane's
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
  input  logic [31:0]  beat_colon,
  output logic         s1_valid,
  output logic [255:0] s1_data,
  output logic [5:0]   s1_beat_length,
  output logic [247:0] s1_prefix_data,
  output logic [4:0]   s1_prefix_length,
  output logic         s1_has_prefix,
  output logic [1:0]   s1_kind,
  output logic         s1_last,
  output logic         s1_start,
  output logic         s1_end,
  output logic         s1_first,
  output logic [1:0]   s1_index,
  output logic         s1_too_long
);

  // Length as taken by the block
  logic       uri;
  logic       last;
  logic [5:0] length;

  assign uri = beat_kind == KIND_URI;
  assign last = !uri || beat_last;
  assign length = (!last || beat_length > 6'd32) ? 6'd32 : beat_length;

  // First colon, by group of eight bytes and within the group
  logic [3:0]  group_colon;
  logic [3:0]  coarse;
  logic [7:0]  fine;
  logic        has_colon;
  logic [1:0]  coarse_position;
  logic [2:0]  fine_position;
  logic [4:0]  position;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_colon[group] = |beat_colon[8*group +: 8];
    end
    for (int group = 0; group < 4; group++) begin
      coarse[group] = group_colon[group] && !(|(group_colon & ~(4'hF << group)));
    end
    fine = '0;
    for (int group = 0; group < 4; group++) begin
      for (int offset = 0; offset < 8; offset++) begin
        fine[offset] = fine[offset] || (coarse[group] && beat_colon[8*group + offset] &&
                                        !(|(beat_colon[8*group +: 8] & ~(8'hFF << offset))));
      end
    end
    coarse_position = '0;
    fine_position = '0;
    for (int group = 0; group < 4; group++) begin
      if (coarse[group]) begin
        coarse_position = coarse_position | 2'(group);
      end
    end
    for (int offset = 0; offset < 8; offset++) begin
      if (fine[offset]) begin
        fine_position = fine_position | 3'(offset);
      end
    end
  end

  assign has_colon = |group_colon;
  assign position = {coarse_position, fine_position};

  // Local name: drop the bytes up to the colon
  logic [255:0] masked;
  logic [255:0] coarse_shifted;
  logic [247:0] local_name;
  logic [255:0] local_data;

  always_comb begin
    for (int position_byte = 0; position_byte < 32; position_byte++) begin
      masked[8*position_byte +: 8] = 6'(position_byte) < length ? beat_data[8*position_byte +: 8] : 8'd0;
    end
    coarse_shifted = '0;
    for (int position_byte = 0; position_byte < 32; position_byte++) begin
      for (int group = 0; group < 4; group++) begin
        if (position_byte + 8 * group < 32) begin
          coarse_shifted[8*position_byte +: 8] = coarse_shifted[8*position_byte +: 8] |
            (coarse[group] ? masked[8*(position_byte + 8*group) +: 8] : 8'd0);
        end
      end
    end
    local_name = '0;
    for (int position_byte = 0; position_byte < 31; position_byte++) begin
      for (int offset = 0; offset < 8; offset++) begin
        if (position_byte + offset + 1 < 32) begin
          local_name[8*position_byte +: 8] = local_name[8*position_byte +: 8] |
            (fine[offset] ? coarse_shifted[8*(position_byte + offset + 1) +: 8] : 8'd0);
        end
      end
    end
  end

  assign local_data = has_colon ? {8'd0, local_name} : masked;

  // Prefix: the bytes before the colon
  logic [247:0] prefix_data;

  always_comb begin
    for (int position_byte = 0; position_byte < 31; position_byte++) begin
      prefix_data[8*position_byte +: 8] = (has_colon && !(|(beat_colon & ~(32'hFFFFFFFE << position_byte))))
                                ? beat_data[8*position_byte +: 8] : 8'd0;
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
    .WIDTH(256 + 6 + 248 + 5 + 1 + 2 + 4 + 2 + 1)
  ) u_s1 (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (advance && beat_valid),
    .d      ({local_data, length, prefix_data, has_colon ? position : 5'd0, has_colon,
              beat_kind, last, start_mark, end_mark, first, index[1:0], index[2]}),
    .q      ({s1_data, s1_beat_length, s1_prefix_data, s1_prefix_length, s1_has_prefix,
              s1_kind, s1_last, s1_start, s1_end, s1_first, s1_index, s1_too_long})
  );

endmodule
