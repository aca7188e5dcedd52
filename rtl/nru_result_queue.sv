// Result queue of one lane and the credits that keep it from overflowing.
// The result register is the head of the queue and fifteen entries wait behind
// it, so a lane holds sixteen results. Every accepted beat takes a credit,
// which comes back when its result leaves the port or, for a beat without a
// result, when it passes into the queue stage.
module nru_result_queue
  import nru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_accepted,
  output logic        credit_available,
  input  logic        incoming_valid,
  input  logic        incoming_result,
  input  logic [27:0] incoming_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [27:0] result_data
);

  localparam int BUFFER_ENTRIES = RESULT_QUEUE_DEPTH - 1;
  localparam logic [3:0] LAST_INDEX = 4'(BUFFER_ENTRIES - 1);

  // Credits
  logic [4:0] credits;
  logic       result_taken;
  logic       beat_passed;
  logic [1:0] returned;
  logic       keeps_one;
  logic       keeps_two;

  assign result_taken = result_valid && result_ready;
  assign beat_passed = incoming_valid && !incoming_result;
  assign returned = {1'b0, result_taken} + {1'b0, beat_passed};

  // The accepted beat comes late from the name port, so both outcomes are
  // ready before it selects one.
  assign keeps_one = (credits != 5'd0) || (returned != 2'd0);
  assign keeps_two = (credits > 5'd1) || ((credits == 5'd1) && (returned != 2'd0)) || (returned == 2'd2);
  assign credit_available = beat_accepted ? keeps_two : keeps_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'(RESULT_QUEUE_DEPTH);
    end else begin
      credits <= credits + 5'(returned) - 5'(beat_accepted);
    end
  end

  // Buffer pointers
  logic       incoming_push;
  logic       head_free;
  logic       buffer_empty;
  logic       buffer_read;
  logic       buffer_write;
  logic [3:0] read_index;
  logic [3:0] write_index;
  logic [3:0] buffer_count;

  assign incoming_push = incoming_valid && incoming_result;
  assign head_free = !result_valid || result_ready;
  assign buffer_empty = (buffer_count == 4'd0);
  assign buffer_read = head_free && !buffer_empty;
  assign buffer_write = incoming_push && !(head_free && buffer_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_read) begin
        read_index <= (read_index == LAST_INDEX) ? 4'd0 : read_index + 4'd1;
      end
      if (buffer_write) begin
        write_index <= (write_index == LAST_INDEX) ? 4'd0 : write_index + 4'd1;
      end
      buffer_count <= buffer_count + 4'(buffer_write) - 4'(buffer_read);
    end
  end

  // Buffer entries
  logic [27:0] buffer_data [BUFFER_ENTRIES];

  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [27:0] data_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (buffer_write && (write_index == 4'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= incoming_data;
    end

    assign buffer_data[entry] = data_q;
  end

  // Result register
  logic        head_load;
  logic        head_clk;
  logic [27:0] head_next;

  logic [27:0] buffer_head;

  always_comb begin
    buffer_head = '0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      buffer_head = buffer_head | ({28{read_index == 4'(entry)}} & buffer_data[entry]);
    end
  end

  assign head_load = head_free && (!buffer_empty || incoming_push);
  assign head_next = buffer_empty ? incoming_data : buffer_head;

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    result_data <= head_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (head_free) begin
      result_valid <= !buffer_empty || incoming_push;
    end
  end

  // Invariants
  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !buffer_write || buffer_read || (buffer_count != 4'(BUFFER_ENTRIES)));
  credits_never_exceed_depth: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 5'(RESULT_QUEUE_DEPTH));
  beat_needs_credit: assert property (@(posedge clk) disable iff (!rst_n)
    !beat_accepted || (credits != 5'd0));

endmodule
