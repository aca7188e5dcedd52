// S0: the beats accepted in one cycle form a group, and two groups wait here
// while the front holds. The head group is always in entry 0 so that the
// splitter reads it straight from the flops, and the colons of each name
// within its length are marked as the beat is taken, which shortens S1.
// name_ready comes from a register and is only raised when a group will be
// free in the next cycle whatever the front does.
module nru_input_buffer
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
  input  logic [LANES-1:0]     credit_available,
  input  logic                 open_next,
  input  logic                 drain_next,
  input  logic                 advance,
  output logic [LANES-1:0]     beat_accepted,
  output logic [LANES-1:0]     lanes_open,
  output logic [LANES-1:0]     head_valid,
  output logic [256*LANES-1:0] head_data,
  output logic [6*LANES-1:0]   head_length,
  output logic [2*LANES-1:0]   head_kind,
  output logic [LANES-1:0]     head_last,
  output logic [LANES-1:0]     head_start,
  output logic [LANES-1:0]     head_end,
  output logic [32*LANES-1:0]  head_colon,
  output logic                 empty
);

  localparam int BEAT_BITS = 256 + 6 + 2 + 3 + 32;

  logic [LANES-1:0] entry0_valid;
  logic [LANES-1:0] entry1_valid;
  logic             occupied0;
  logic             occupied1;
  logic             push;
  logic             pop;
  logic             shift;
  logic             kept0;
  logic             load0;
  logic             load1;

  assign beat_accepted = name_valid & name_ready;
  assign push = |beat_accepted;
  assign occupied0 = |entry0_valid;
  assign occupied1 = |entry1_valid;
  assign pop = advance && occupied0;
  assign shift = pop && occupied1;
  assign kept0 = pop ? occupied1 : occupied0;
  assign load0 = push && !kept0;
  assign load1 = push && kept0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0_valid <= '0;
      entry1_valid <= '0;
    end else begin
      if (shift) begin
        entry0_valid <= entry1_valid;
      end else if (load0) begin
        entry0_valid <= beat_accepted;
      end else if (pop) begin
        entry0_valid <= '0;
      end
      if (load1) begin
        entry1_valid <= beat_accepted;
      end else if (pop) begin
        entry1_valid <= '0;
      end
    end
  end

  // Beat storage per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BEAT_BITS-1:0] input_beat;
    logic [BEAT_BITS-1:0] entry0_beat;
    logic [BEAT_BITS-1:0] entry1_beat;
    logic [31:0]          colon;

    // Colons of an element or attribute name within the length
    always_comb begin
      logic [1:0] kind;
      logic [5:0] length;
      kind = name_kind[2*lane +: 2];
      length = name_length[6*lane +: 6];
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        colon[byte_index] = (kind == KIND_ELEMENT || kind == KIND_ATTRIBUTE) &&
                            6'(byte_index) < length &&
                            name_data[256*lane + 8*byte_index +: 8] == 8'h3A;
      end
    end

    assign input_beat = {name_data[256*lane +: 256], name_length[6*lane +: 6],
                         name_kind[2*lane +: 2], name_last[lane], name_start[lane],
                         name_end[lane], colon};

    nru_stage_register #(
      .WIDTH(BEAT_BITS)
    ) u_entry0 (
      .clk    (clk),
      .scan_en(scan_en),
      .enable ((shift && entry1_valid[lane]) || (load0 && beat_accepted[lane])),
      .d      (shift ? entry1_beat : input_beat),
      .q      (entry0_beat)
    );

    nru_stage_register #(
      .WIDTH(BEAT_BITS)
    ) u_entry1 (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (load1 && beat_accepted[lane]),
      .d      (input_beat),
      .q      (entry1_beat)
    );

    assign {head_data[256*lane +: 256], head_length[6*lane +: 6], head_kind[2*lane +: 2],
            head_last[lane], head_start[lane], head_end[lane],
            head_colon[32*lane +: 32]} = entry0_beat;
  end

  assign head_valid = entry0_valid;
  assign empty = !occupied0;

  // Open strings for the drain
  logic [LANES-1:0] lanes_open_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] kind;
      kind = name_kind[2*lane +: 2];
      lanes_open_next[lane] = beat_accepted[lane]
                            ? kind == KIND_PREFIX || (kind == KIND_URI && !name_last[lane])
                            : lanes_open[lane];
    end
  end

  // Ready for the next cycle
  logic [1:0] groups_next;

  assign groups_next = 2'(kept0) + 2'(pop ? 1'b0 : occupied1) + 2'(push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_open <= '0;
      name_ready <= '0;
    end else begin
      lanes_open <= lanes_open_next;
      for (int lane = 0; lane < LANES; lane++) begin
        name_ready[lane] <= groups_next <= 2'd1 && credit_available[lane] &&
                            (open_next || (drain_next && lanes_open_next[lane]));
      end
    end
  end

  input_buffer_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(push && occupied1 && !pop)
  );

endmodule
