// Back stages of one lane, S7 to S10. S7 resolves, pushes and unwinds in the
// binding stack, S8 forms the 28-bit result, S9 carries it across the macro
// block and S10 queues it behind the result register. The back never holds:
// the credits make sure the queue has room for every beat in flight.
module nru_lane_back
  import nru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_stacks,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [1:0]  beat_kind,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic [9:0]  beat_string_id,
  input  logic [1:0]  beat_string_status,
  input  logic [55:0] beat_fingerprint,
  input  logic        beat_zero_length,
  input  logic        beat_has_prefix,
  input  logic [55:0] beat_prefix_fingerprint,
  input  logic        beat_accepted,
  output logic        credit_available,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [27:0] result_data,
  output logic        overflow,
  output logic        error_event,
  output logic        busy
);

  // S7 binding stack
  logic [1:0] lookup_status;
  logic [9:0] lookup_id;
  logic       result_overflow;

  nru_binding_stack u_binding_stack (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .clear_stacks             (clear_stacks),
    .string_valid             (beat_valid && beat_last),
    .string_kind              (beat_kind),
    .string_start             (beat_start),
    .string_end               (beat_end),
    .string_id                (beat_string_id),
    .string_status            (beat_string_status),
    .string_fingerprint       (beat_fingerprint),
    .string_zero_length       (beat_zero_length),
    .string_has_prefix        (beat_has_prefix),
    .string_prefix_fingerprint(beat_prefix_fingerprint),
    .lookup_status            (lookup_status),
    .lookup_id                (lookup_id),
    .result_overflow          (result_overflow),
    .overflow                 (overflow)
  );

  logic       s7_valid;
  logic       s7_clk;
  logic       s7_last;
  logic [1:0] s7_kind;
  logic       s7_start;
  logic       s7_end;
  logic [9:0] s7_string_id;
  logic [1:0] s7_string_status;
  logic       s7_has_prefix;
  logic [1:0] s7_lookup_status;
  logic [9:0] s7_lookup_id;
  logic       s7_overflow;

  clock_gate u_s7_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_last <= beat_last;
    s7_kind <= beat_kind;
    s7_start <= beat_start;
    s7_end <= beat_end;
    s7_string_id <= beat_string_id;
    s7_string_status <= beat_string_status;
    s7_has_prefix <= beat_has_prefix;
    s7_lookup_status <= lookup_status;
    s7_lookup_id <= lookup_id;
    s7_overflow <= result_overflow;
  end

  // S8 result format
  logic [1:0]  namespace_status;
  logic [9:0]  namespace_id;
  logic [27:0] formed_result;
  logic        formed_error;

  always_comb begin
    if (s7_kind[1]) begin
      namespace_status = NS_NONE;
      namespace_id = '0;
    end else if (s7_overflow) begin
      namespace_status = NS_UNRESOLVED;
      namespace_id = '0;
    end else if ((s7_kind == KIND_ATTRIBUTE) && !s7_has_prefix) begin
      namespace_status = NS_NONE;
      namespace_id = '0;
    end else begin
      namespace_status = s7_lookup_status;
      namespace_id = s7_lookup_id;
    end
  end

  always_comb begin
    formed_result = '0;
    formed_result[RESULT_STRING_ID_LO +: 10] = s7_string_id;
    formed_result[RESULT_NS_ID_LO +: 10] = namespace_id;
    formed_result[RESULT_KIND_LO +: 2] = s7_kind;
    formed_result[RESULT_STRING_STATUS_LO +: 2] = s7_string_status;
    formed_result[RESULT_NS_STATUS_LO +: 2] = namespace_status;
    formed_result[RESULT_START] = s7_start;
    formed_result[RESULT_END] = s7_end;
  end

  assign formed_error = s7_last && (s7_string_status[1] || namespace_status[1]);

  logic        s8_valid;
  logic        s8_clk;
  logic        s8_last;
  logic        s8_error;
  logic [27:0] s8_result;

  clock_gate u_s8_gate (
    .clk        (clk),
    .enable     (s7_valid),
    .test_enable(scan_en),
    .gated_clk  (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_last <= s7_last;
    s8_error <= formed_error;
    s8_result <= formed_result;
  end

  assign error_event = s8_valid && s8_error;

  // S9 transport
  logic        s9_valid;
  logic        s9_clk;
  logic        s9_last;
  logic [27:0] s9_result;

  clock_gate u_s9_gate (
    .clk        (clk),
    .enable     (s8_valid),
    .test_enable(scan_en),
    .gated_clk  (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_last <= s8_last;
    s9_result <= s8_result;
  end

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      s7_valid <= beat_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

  assign busy = beat_valid || s7_valid || s8_valid || s9_valid;

  // S10 result queue
  nru_result_queue u_result_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_accepted   (beat_accepted),
    .credit_available(credit_available),
    .incoming_valid  (s9_valid),
    .incoming_result (s9_last),
    .incoming_data   (s9_result),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data)
  );

endmodule
