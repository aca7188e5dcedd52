// Writes the new strings of the group held in S6. In the first cycles it
// writes one table entry a cycle in lane order; once the export buffer has
// granted room for all the group's words it sends one export word a cycle,
// header then bytes, taking the bytes from S6 and the lane's staging. The
// group is released one cycle after both are done and after a cycle with no
// table write, so the group in S4 re-reads its row after the last write.
module nru_insert_engine #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  // S6
  input  logic [LANES-1:0]     s6_new,
  input  logic                 s6_any_new,
  input  logic [10*LANES-1:0]  s6_id,
  input  logic [2*LANES-1:0]   s6_kind,
  input  logic [8*LANES-1:0]   s6_length,
  input  logic [4*LANES-1:0]   s6_data_words,
  input  logic [6*(1<<LANES)-1:0] s6_subset_words,
  input  logic [2*LANES-1:0]   s6_index,
  input  logic [56*LANES-1:0]  s6_fingerprint,
  input  logic [LANES-1:0]     s6_way,
  input  logic [256*LANES-1:0] s6_data,
  input  logic [768*LANES-1:0] staging,
  // front
  output logic                 hold,
  // table
  output logic                 insert_write,
  output logic [8:0]           insert_set,
  output logic                 insert_way,
  output logic [57:0]          insert_word,
  // export buffer
  output logic                 reserve_request,
  output logic [5:0]           reserve_words,
  input  logic                 reserve_granted,
  output logic                 write_request,
  output logic                 write_valid,
  output logic [127:0]         write_data,
  output logic                 busy
);

  logic [LANES-1:0] table_done;
  logic [LANES-1:0] export_done;
  logic             started;
  logic [3:0]       word_index;
  logic             release_group;

  assign hold = s6_any_new && !release_group;

  // Table writes in lane order
  logic [LANES-1:0] table_pending;
  logic [LANES-1:0] table_lane;

  assign table_pending = s6_new & ~table_done;
  assign table_lane = table_pending & ~(table_pending - 1'b1);
  assign insert_write = hold && |table_pending;

  always_comb begin
    insert_set = '0;
    insert_way = 1'b0;
    insert_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (table_lane[lane]) begin
        insert_set = s6_fingerprint[56*lane +: 9];
        insert_way = s6_way[lane];
        insert_word = {1'b1, s6_id[10*lane +: 10], s6_fingerprint[56*lane + 9 +: 47]};
      end
    end
  end

  // Room for the whole group
  logic [LANES-1:0] export_pending;
  logic [LANES-1:0] export_lane;
  logic             word_go;

  // The words of every subset of the group's lanes were summed before S6
  assign reserve_words = s6_subset_words[6*s6_new +: 6];

  assign export_pending = s6_new & ~export_done;
  assign export_lane = export_pending & ~(export_pending - 1'b1);
  assign reserve_request = hold && !started && |export_pending;
  assign word_go = hold && |export_pending && (started || reserve_granted);

  // Export words
  logic [127:0] word;
  logic         word_last;

  always_comb begin
    logic [2:0]   data_word;
    logic [1:0]   beat;
    logic [255:0] beat_data;
    logic [7:0]   length;
    word = '0;
    word_last = 1'b0;
    length = '0;
    beat_data = '0;
    data_word = 3'(word_index - 1'b1);
    beat = data_word[2:1];
    for (int lane = 0; lane < LANES; lane++) begin
      if (export_lane[lane]) begin
        length = s6_length[8*lane +: 8];
        word_last = word_index == s6_data_words[4*lane +: 4];
        if (word_index == 4'd0) begin
          word = {106'd0, 2'(lane), length, s6_kind[2*lane +: 2], s6_id[10*lane +: 10]};
        end else begin
          if (beat < s6_index[2*lane +: 2]) begin
            case (beat)
              2'd0: beat_data = staging[768*lane +: 256];
              2'd1: beat_data = staging[768*lane + 256 +: 256];
              default: beat_data = staging[768*lane + 512 +: 256];
            endcase
          end else begin
            beat_data = s6_data[256*lane +: 256];
          end
          word = data_word[0] ? beat_data[255:128] : beat_data[127:0];
        end
      end
    end
  end

  // Progress and release
  logic release_next;

  assign release_next = !insert_write &&
                        (export_pending & ~((word_go && word_last) ? export_lane : '0)) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done <= '0;
      export_done <= '0;
      started <= 1'b0;
      word_index <= '0;
      release_group <= 1'b0;
    end else if (advance) begin
      table_done <= '0;
      export_done <= '0;
      started <= 1'b0;
      word_index <= '0;
      release_group <= 1'b0;
    end else if (hold) begin
      table_done <= table_done | table_lane;
      if (word_go) begin
        started <= 1'b1;
        if (word_last) begin
          export_done <= export_done | export_lane;
          word_index <= '0;
        end else begin
          word_index <= word_index + 1'b1;
        end
      end
      release_group <= release_next;
    end
  end

  // Word register in front of the buffer
  assign write_request = word_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_go;
    end
  end

  nru_stage_register #(
    .WIDTH(128)
  ) u_word (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (word_go),
    .d      (word),
    .q      (write_data)
  );

  assign busy = hold || write_valid;

endmodule
