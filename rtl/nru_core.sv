// Core of the name resolver: the front S0 to S6 shared by the lanes, with the
// table, allocator, insert engine and export buffer, and one back S7 to S10
// per lane. The front moves all lanes together and holds only while a group
// in S6 waits for export room or writes its new strings; the backs never hold.
module nru_core
  import nru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     name_valid,
  output logic [LANES-1:0]     name_ready,
  input  logic [256*LANES-1:0] name_data,
  input  logic [6*LANES-1:0]   name_length,
  input  logic [2*LANES-1:0]   name_kind,
  input  logic [LANES-1:0]     name_last,
  input  logic [LANES-1:0]     name_start,
  input  logic [LANES-1:0]     name_end,
  output logic [LANES-1:0]     result_valid,
  input  logic [LANES-1:0]     result_ready,
  output logic [28*LANES-1:0]  result_data,
  output logic                 export_valid,
  input  logic                 export_ready,
  output logic [127:0]         export_data,
  output logic                 export_header,
  output logic                 export_last,
  input  logic                 clear_command,
  input  logic                 resume_command,
  output logic                 status_sweep,
  output logic                 status_drain,
  output logic                 status_wait_resume,
  output logic                 status_table_full,
  output logic [LANES-1:0]     status_overflow,
  output logic [10:0]          next_id,
  output logic                 stall_event,
  output logic [LANES-1:0]     string_event,
  output logic [LANES-1:0]     insert_event,
  output logic [LANES-1:0]     error_event
);

  // Beat fields carried from S3 to S6
  localparam int PAYLOAD_BITS = 56 + 56 + 1 + 256 + 2 + 1 + 1 + 1 + 2 + 1 + 8;
  localparam int LAST_BIT = 13;
  localparam int TOO_LONG_BIT = 8;

  logic hold;
  logic advance;

  assign advance = !hold;

  // Block control
  logic             open_next;
  logic             drain_next;
  logic             sweep_write;
  logic [8:0]       sweep_set;
  logic             restart;
  logic [LANES-1:0] lanes_open;
  logic             input_empty;
  logic             front_empty;
  logic [LANES-1:0] back_busy;
  logic             insert_busy;
  logic             export_empty;

  nru_control #(
    .LANES(LANES)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_command     (clear_command),
    .resume_command    (resume_command),
    .lanes_open        (lanes_open),
    .ready_any         (|name_ready),
    .front_empty       (front_empty),
    .back_busy         (|back_busy),
    .insert_busy       (insert_busy),
    .export_empty      (export_empty),
    .open_next         (open_next),
    .drain_next        (drain_next),
    .sweep_write       (sweep_write),
    .sweep_set         (sweep_set),
    .restart           (restart),
    .status_sweep      (status_sweep),
    .status_drain      (status_drain),
    .status_wait_resume(status_wait_resume)
  );

  // S0 input buffer
  logic [LANES-1:0]     credit_available;
  logic [LANES-1:0]     beat_accepted;
  logic [LANES-1:0]     head_valid;
  logic [256*LANES-1:0] head_data;
  logic [6*LANES-1:0]   head_length;
  logic [2*LANES-1:0]   head_kind;
  logic [LANES-1:0]     head_last;
  logic [LANES-1:0]     head_start;
  logic [LANES-1:0]     head_end;
  logic [32*LANES-1:0]  head_colon;

  nru_input_buffer #(
    .LANES(LANES)
  ) u_input_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .name_valid      (name_valid),
    .name_ready      (name_ready),
    .name_data       (name_data),
    .name_length     (name_length),
    .name_kind       (name_kind),
    .name_last       (name_last),
    .name_start      (name_start),
    .name_end        (name_end),
    .credit_available(credit_available),
    .open_next       (open_next),
    .drain_next      (drain_next),
    .advance         (advance),
    .beat_accepted   (beat_accepted),
    .lanes_open      (lanes_open),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_length     (head_length),
    .head_kind       (head_kind),
    .head_last       (head_last),
    .head_start      (head_start),
    .head_end        (head_end),
    .head_colon      (head_colon),
    .empty           (input_empty)
  );

  // S1 to S3 per lane
  logic [LANES-1:0]            s1_valid;
  logic [LANES-1:0]            s2_valid;
  logic [LANES-1:0]            s3_valid;
  logic [LANES-1:0]            s3_lookup;
  logic [9*LANES-1:0]          s3_set;
  logic [PAYLOAD_BITS-1:0]     s3_payload [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_front
    logic [255:0] s1_data;
    logic [5:0]   s1_beat_length;
    logic [247:0] s1_prefix_data;
    logic [4:0]   s1_prefix_length;
    logic         s1_has_prefix;
    logic [1:0]   s1_kind;
    logic         s1_last;
    logic         s1_start;
    logic         s1_end;
    logic         s1_first;
    logic [1:0]   s1_index;
    logic         s1_too_long;
    logic [55:0]  s3_fingerprint;
    logic [55:0]  s3_prefix_fingerprint;
    logic         s3_has_prefix;
    logic [255:0] s3_data;
    logic [1:0]   s3_kind;
    logic         s3_last;
    logic         s3_start;
    logic         s3_end;
    logic [1:0]   s3_index;
    logic         s3_too_long;
    logic [7:0]   s3_string_length;

    nru_splitter u_splitter (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .advance         (advance),
      .beat_valid      (head_valid[lane]),
      .beat_data       (head_data[256*lane +: 256]),
      .beat_length     (head_length[6*lane +: 6]),
      .beat_kind       (head_kind[2*lane +: 2]),
      .beat_last       (head_last[lane]),
      .beat_start      (head_start[lane]),
      .beat_end        (head_end[lane]),
      .beat_colon      (head_colon[32*lane +: 32]),
      .s1_valid        (s1_valid[lane]),
      .s1_data         (s1_data),
      .s1_beat_length  (s1_beat_length),
      .s1_prefix_data  (s1_prefix_data),
      .s1_prefix_length(s1_prefix_length),
      .s1_has_prefix   (s1_has_prefix),
      .s1_kind         (s1_kind),
      .s1_last         (s1_last),
      .s1_start        (s1_start),
      .s1_end          (s1_end),
      .s1_first        (s1_first),
      .s1_index        (s1_index),
      .s1_too_long     (s1_too_long)
    );

    nru_hash_stage u_hash_stage (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .advance              (advance),
      .s1_valid             (s1_valid[lane]),
      .s1_data              (s1_data),
      .s1_beat_length       (s1_beat_length),
      .s1_prefix_data       (s1_prefix_data),
      .s1_prefix_length     (s1_prefix_length),
      .s1_has_prefix        (s1_has_prefix),
      .s1_kind              (s1_kind),
      .s1_last              (s1_last),
      .s1_start             (s1_start),
      .s1_end               (s1_end),
      .s1_first             (s1_first),
      .s1_index             (s1_index),
      .s1_too_long          (s1_too_long),
      .s2_valid             (s2_valid[lane]),
      .s3_valid             (s3_valid[lane]),
      .s3_fingerprint       (s3_fingerprint),
      .s3_prefix_fingerprint(s3_prefix_fingerprint),
      .s3_has_prefix        (s3_has_prefix),
      .s3_data              (s3_data),
      .s3_kind              (s3_kind),
      .s3_last              (s3_last),
      .s3_start             (s3_start),
      .s3_end               (s3_end),
      .s3_index             (s3_index),
      .s3_too_long          (s3_too_long),
      .s3_string_length     (s3_string_length)
    );

    assign s3_lookup[lane] = s3_valid[lane] && s3_last && !s3_too_long;
    assign s3_set[9*lane +: 9] = s3_fingerprint[8:0];
    assign s3_payload[lane] = {s3_fingerprint, s3_prefix_fingerprint, s3_has_prefix, s3_data,
                               s3_kind, s3_last, s3_start, s3_end, s3_index, s3_too_long,
                               s3_string_length};
  end

  // S4, fetch, capture, S5 and S6 registers per lane
  logic [LANES-1:0]        s4_valid;
  logic [LANES-1:0]        fetch_valid;
  logic [LANES-1:0]        capture_valid;
  logic [LANES-1:0]        s5_valid;
  logic [LANES-1:0]        s6_valid;
  logic [PAYLOAD_BITS-1:0] s4_payload [LANES];
  logic [PAYLOAD_BITS-1:0] fetch_payload [LANES];
  logic [PAYLOAD_BITS-1:0] capture_payload [LANES];
  logic [PAYLOAD_BITS-1:0] s5_payload [LANES];
  logic [PAYLOAD_BITS-1:0] s6_payload [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= '0;
      fetch_valid <= '0;
      capture_valid <= '0;
      s5_valid <= '0;
      s6_valid <= '0;
    end else if (advance) begin
      s4_valid <= s3_valid;
      fetch_valid <= s4_valid;
      capture_valid <= fetch_valid;
      s5_valid <= capture_valid;
      s6_valid <= s5_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    nru_stage_register #(
      .WIDTH(PAYLOAD_BITS)
    ) u_s4 (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && s3_valid[lane]),
      .d      (s3_payload[lane]),
      .q      (s4_payload[lane])
    );

    nru_stage_register #(
      .WIDTH(PAYLOAD_BITS)
    ) u_fetch (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && s4_valid[lane]),
      .d      (s4_payload[lane]),
      .q      (fetch_payload[lane])
    );

    nru_stage_register #(
      .WIDTH(PAYLOAD_BITS)
    ) u_capture (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && fetch_valid[lane]),
      .d      (fetch_payload[lane]),
      .q      (capture_payload[lane])
    );

    nru_stage_register #(
      .WIDTH(PAYLOAD_BITS)
    ) u_s5 (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && capture_valid[lane]),
      .d      (capture_payload[lane]),
      .q      (s5_payload[lane])
    );

    nru_stage_register #(
      .WIDTH(PAYLOAD_BITS)
    ) u_s6 (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && s5_valid[lane]),
      .d      (s5_payload[lane]),
      .q      (s6_payload[lane])
    );
  end

  // Export words of each string and of every subset of lanes, ready before S6
  logic [4*LANES-1:0]          s6_data_words;
  logic [4*LANES-1:0]          s5_data_words;
  logic [6*(1<<LANES)-1:0]     s5_subset_words;
  logic [6*(1<<LANES)-1:0]     s6_subset_words;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_words
    logic [7:0] length;

    assign length = s5_payload[lane][7:0];
    assign s5_data_words[4*lane +: 4] = length[7:4] + 4'(|length[3:0]);

    nru_stage_register #(
      .WIDTH(4)
    ) u_s6_data_words (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && s5_valid[lane]),
      .d      (s5_data_words[4*lane +: 4]),
      .q      (s6_data_words[4*lane +: 4])
    );
  end

  always_comb begin
    for (int subset = 0; subset < (1 << LANES); subset++) begin
      s5_subset_words[6*subset +: 6] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (subset[lane]) begin
          s5_subset_words[6*subset +: 6] = s5_subset_words[6*subset +: 6] + 6'd1 +
                                           6'(s5_data_words[4*lane +: 4]);
        end
      end
    end
  end

  nru_stage_register #(
    .WIDTH(6 * (1 << LANES))
  ) u_s6_subset_words (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (advance),
    .d      (s5_subset_words),
    .q      (s6_subset_words)
  );

  assign front_empty = input_empty && s1_valid == '0 && s2_valid == '0 && s3_valid == '0 &&
                       s4_valid == '0 && fetch_valid == '0 && capture_valid == '0 && s5_valid == '0 &&
                       s6_valid == '0;

  // Payload fields by stage
  logic [LANES-1:0]     s4_lookup;
  logic [9*LANES-1:0]   s4_set;
  logic [LANES-1:0]     fetch_lookup;
  logic [9*LANES-1:0]   fetch_set;
  logic [LANES-1:0]     capture_lookup;
  logic [56*LANES-1:0]  capture_fingerprint;
  logic [LANES-1:0]     s5_lookup;
  logic [LANES-1:0]     s5_too_long;
  logic [56*LANES-1:0]  s5_fingerprint;
  logic [56*LANES-1:0]  s6_fingerprint;
  logic [56*LANES-1:0]  s6_prefix_fingerprint;
  logic [LANES-1:0]     s6_has_prefix;
  logic [256*LANES-1:0] s6_data;
  logic [2*LANES-1:0]   s6_kind;
  logic [LANES-1:0]     s6_last;
  logic [LANES-1:0]     s6_start;
  logic [LANES-1:0]     s6_end;
  logic [2*LANES-1:0]   s6_index;
  logic [LANES-1:0]     s6_too_long;
  logic [8*LANES-1:0]   s6_string_length;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_field
    logic        s4_last;
    logic        s4_too_long;
    logic        fetch_last;
    logic        fetch_too_long;
    logic        capture_last;
    logic        capture_too_long;
    logic        s5_last;

    assign s4_last = s4_payload[lane][LAST_BIT];
    assign s4_too_long = s4_payload[lane][TOO_LONG_BIT];
    assign s4_lookup[lane] = s4_valid[lane] && s4_last && !s4_too_long;
    assign s4_set[9*lane +: 9] = s4_payload[lane][PAYLOAD_BITS-56 +: 9];

    assign fetch_last = fetch_payload[lane][LAST_BIT];
    assign fetch_too_long = fetch_payload[lane][TOO_LONG_BIT];
    assign fetch_lookup[lane] = fetch_valid[lane] && fetch_last && !fetch_too_long;
    assign fetch_set[9*lane +: 9] = fetch_payload[lane][PAYLOAD_BITS-56 +: 9];

    assign capture_fingerprint[56*lane +: 56] = capture_payload[lane][PAYLOAD_BITS-1 -: 56];
    assign capture_last = capture_payload[lane][LAST_BIT];
    assign capture_too_long = capture_payload[lane][TOO_LONG_BIT];
    assign capture_lookup[lane] = capture_valid[lane] && capture_last && !capture_too_long;

    assign s5_fingerprint[56*lane +: 56] = s5_payload[lane][PAYLOAD_BITS-1 -: 56];
    assign s5_last = s5_payload[lane][LAST_BIT];
    assign s5_too_long[lane] = s5_valid[lane] && s5_last && s5_payload[lane][TOO_LONG_BIT];
    assign s5_lookup[lane] = s5_valid[lane] && s5_last && !s5_payload[lane][TOO_LONG_BIT];

    assign {s6_fingerprint[56*lane +: 56], s6_prefix_fingerprint[56*lane +: 56],
            s6_has_prefix[lane], s6_data[256*lane +: 256], s6_kind[2*lane +: 2],
            s6_last[lane], s6_start[lane], s6_end[lane], s6_index[2*lane +: 2],
            s6_too_long[lane], s6_string_length[8*lane +: 8]} = s6_payload[lane];
  end

  // Symbol table
  logic [116*LANES-1:0] capture_row;
  logic                 insert_write;
  logic [8:0]           insert_set;
  logic                 insert_way;
  logic [57:0]          insert_word;

  nru_table #(
    .LANES(LANES)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .s3_lookup   (s3_lookup),
    .s3_set      (s3_set),
    .s4_lookup   (s4_lookup),
    .s4_set      (s4_set),
    .fetch_lookup(fetch_lookup),
    .fetch_set   (fetch_set),
    .capture_row (capture_row),
    .insert_write(insert_write),
    .insert_set  (insert_set),
    .insert_way  (insert_way),
    .insert_word (insert_word),
    .sweep_write (sweep_write),
    .sweep_set   (sweep_set)
  );

  // S5 and S6 allocation
  logic [10*LANES-1:0] s6_id;
  logic [2*LANES-1:0]  s6_status;
  logic [LANES-1:0]    s6_way;
  logic [LANES-1:0]    s6_new;
  logic                s6_any_new;

  nru_allocator #(
    .LANES(LANES)
  ) u_allocator (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .restart            (restart),
    .capture_lookup     (capture_lookup),
    .capture_fingerprint(capture_fingerprint),
    .capture_row        (capture_row),
    .s5_lookup          (s5_lookup),
    .s5_too_long        (s5_too_long),
    .s5_fingerprint     (s5_fingerprint),
    .s6_id              (s6_id),
    .s6_status          (s6_status),
    .s6_way             (s6_way),
    .s6_new             (s6_new),
    .s6_any_new         (s6_any_new),
    .next_id            (next_id)
  );

  // URI staging
  logic [768*LANES-1:0] staging;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_staging
    nru_staging u_staging (
      .clk        (clk),
      .scan_en    (scan_en),
      .store      (advance && s6_valid[lane] && !s6_last[lane] && s6_index[2*lane +: 2] != 2'd3),
      .store_index(s6_index[2*lane +: 2]),
      .store_data (s6_data[256*lane +: 256]),
      .beats      (staging[768*lane +: 768])
    );
  end

  // Inserts and export
  logic         reserve_request;
  logic [5:0]   reserve_words;
  logic         reserve_granted;
  logic         write_request;
  logic         write_valid;
  logic [127:0] write_data;

  nru_insert_engine #(
    .LANES(LANES)
  ) u_insert_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .s6_new         (s6_new),
    .s6_any_new     (s6_any_new),
    .s6_id          (s6_id),
    .s6_kind        (s6_kind),
    .s6_length      (s6_string_length),
    .s6_data_words  (s6_data_words),
    .s6_subset_words(s6_subset_words),
    .s6_index       (s6_index),
    .s6_fingerprint (s6_fingerprint),
    .s6_way         (s6_way),
    .s6_data        (s6_data),
    .staging        (staging),
    .hold           (hold),
    .insert_write   (insert_write),
    .insert_set     (insert_set),
    .insert_way     (insert_way),
    .insert_word    (insert_word),
    .reserve_request(reserve_request),
    .reserve_words  (reserve_words),
    .reserve_granted(reserve_granted),
    .write_request  (write_request),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .busy           (insert_busy)
  );

  nru_export_buffer #(
    .LANES(LANES)
  ) u_export_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .reserve_request(reserve_request),
    .reserve_words  (reserve_words),
    .reserve_granted(reserve_granted),
    .write_request  (write_request),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .export_valid   (export_valid),
    .export_ready   (export_ready),
    .export_data    (export_data),
    .export_header  (export_header),
    .export_last    (export_last),
    .empty          (export_empty)
  );

  // S7 to S10 per lane
  logic [LANES-1:0] beat_valid;

  assign beat_valid = advance ? s6_valid : '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nru_lane_back u_lane_back (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .clear_stacks           (restart),
      .beat_valid             (beat_valid[lane]),
      .beat_last              (s6_last[lane]),
      .beat_kind              (s6_kind[2*lane +: 2]),
      .beat_start             (s6_start[lane]),
      .beat_end               (s6_end[lane]),
      .beat_string_id         (s6_id[10*lane +: 10]),
      .beat_string_status     (s6_status[2*lane +: 2]),
      .beat_fingerprint       (s6_fingerprint[56*lane +: 56]),
      .beat_zero_length       (s6_string_length[8*lane +: 8] == 8'd0 && !s6_too_long[lane]),
      .beat_has_prefix        (s6_has_prefix[lane]),
      .beat_prefix_fingerprint(s6_prefix_fingerprint[56*lane +: 56]),
      .beat_accepted          (beat_accepted[lane]),
      .credit_available       (credit_available[lane]),
      .result_valid           (result_valid[lane]),
      .result_ready           (result_ready[lane]),
      .result_data            (result_data[28*lane +: 28]),
      .overflow               (status_overflow[lane]),
      .error_event            (error_event[lane]),
      .busy                   (back_busy[lane])
    );
  end

  // Events and status
  assign stall_event = hold;
  assign string_event = beat_valid & s6_last;
  assign insert_event = beat_valid & s6_new;
  assign status_table_full = next_id[10];

endmodule
