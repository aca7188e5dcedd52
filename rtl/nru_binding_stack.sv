// Binding stack and element depth of one lane. A URI pushes an entry of
// prefix fingerprint, binding and depth, a name looks up the youngest valid
// entry with its prefix in one cycle, and an end mark removes every entry of
// the depth it closes. Entries only ever leave from the top, so the valid bits
// fill the stack from entry 0 upwards and a push goes to the first free entry.
module nru_binding_stack
  import nru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_stacks,
  input  logic        string_valid,
  input  logic [1:0]  string_kind,
  input  logic        string_start,
  input  logic        string_end,
  input  logic [9:0]  string_id,
  input  logic [1:0]  string_status,
  input  logic [55:0] string_fingerprint,
  input  logic        string_zero_length,
  input  logic        string_has_prefix,
  input  logic [55:0] string_prefix_fingerprint,
  output logic [1:0]  lookup_status,
  output logic [9:0]  lookup_id,
  output logic        result_overflow,
  output logic        overflow
);

  localparam int DEPTH_LIMIT = 63;

  logic [STACK_ENTRIES-1:0] entry_valid;
  logic [STACK_ENTRIES-1:0] entry_empty_prefix;
  logic [55:0]              entry_fingerprint [STACK_ENTRIES];
  logic [1:0]               entry_status [STACK_ENTRIES];
  logic [9:0]               entry_id [STACK_ENTRIES];
  logic [5:0]               entry_depth [STACK_ENTRIES];

  logic [7:0]  depth;
  logic        overflow_active;
  logic [7:0]  overflow_depth;
  logic        overflow_stuck;
  logic        previous_was_prefix;
  logic [55:0] open_prefix_fingerprint;
  logic        open_prefix_empty;

  // The string's valid comes late from the front's hold, so every step below
  // is worked out as if the string were valid and the valid only loads the
  // results into the state.

  // String classes
  logic is_prefix;
  logic is_uri;
  logic uri_lost;

  assign is_prefix = (string_kind == KIND_PREFIX);
  assign is_uri = (string_kind == KIND_URI);
  assign uri_lost = (string_status == STRING_NOT_INTERNED) || (string_status == STRING_TOO_LONG);

  // Start mark
  logic [7:0] raised_depth;
  logic       raised_deep;
  logic       start_overflow;

  logic [7:0] depth_up;
  logic [7:0] depth_down;
  logic       depth_full;

  assign depth_up = depth + 8'd1;
  assign depth_down = depth - 8'd1;
  assign depth_full = (depth == 8'hFF);
  assign raised_depth = (string_start && !depth_full) ? depth_up : depth;
  assign raised_deep = (raised_depth > 8'(DEPTH_LIMIT));
  assign start_overflow = string_start && raised_deep;

  // Push
  logic                     stack_full;
  logic                     push_lost;
  logic                     push_allowed;
  logic [STACK_ENTRIES-1:0] free_slot;
  logic [55:0]              push_fingerprint;
  logic                     push_prefix_empty;
  logic [1:0]               push_status;
  logic [9:0]               push_id;

  assign stack_full = entry_valid[STACK_ENTRIES-1];
  assign push_lost = is_uri && (stack_full || raised_deep);
  assign push_allowed = is_uri && !stack_full && !raised_deep;

  always_comb begin
    free_slot[0] = !entry_valid[0];
    for (int entry = 1; entry < STACK_ENTRIES; entry++) begin
      free_slot[entry] = entry_valid[entry-1] && !entry_valid[entry];
    end
  end

  assign push_fingerprint = previous_was_prefix ? open_prefix_fingerprint : FP_EMPTY;
  assign push_prefix_empty = !previous_was_prefix || open_prefix_empty;

  // An empty URI under a named prefix is stored as unbound, which is how it
  // resolves; only an entry of the empty prefix resolves to "none".
  always_comb begin
    push_status = NS_BOUND;
    push_id = string_id;
    if (string_zero_length) begin
      push_status = push_prefix_empty ? NS_NONE : NS_UNBOUND;
      push_id = '0;
    end else if (uri_lost) begin
      push_status = NS_UNRESOLVED;
      push_id = '0;
    end
  end

  // End mark
  logic                     unwind;
  logic                     push_kept;
  logic [STACK_ENTRIES-1:0] entry_closed;

  assign unwind = string_end && (string_start || (depth != 8'd0));
  assign push_kept = push_allowed && !unwind;

  always_comb begin
    for (int entry = 0; entry < STACK_ENTRIES; entry++) begin
      entry_closed[entry] = unwind && !raised_deep && (entry_depth[entry] == raised_depth[5:0]);
    end
  end

  // Overflow
  logic       enter_overflow;
  logic       overflow_after_push;
  logic [7:0] overflow_depth_after_push;
  logic       stuck_after_start;
  logic       overflow_closed;

  assign enter_overflow = start_overflow || push_lost;
  assign overflow_after_push = overflow_active || enter_overflow;
  assign overflow_depth_after_push = overflow_active ? overflow_depth : raised_depth;
  assign stuck_after_start = overflow_stuck || (raised_depth == 8'hFF);
  assign overflow_closed = unwind && !stuck_after_start && (overflow_depth_after_push == raised_depth);

  assign result_overflow = overflow_active || start_overflow;
  assign overflow = overflow_active;

  // Depth after the string
  logic [7:0] next_depth;

  always_comb begin
    case ({string_start, string_end})
      2'b10: next_depth = depth_full ? depth : depth_up;
      2'b01: next_depth = (depth == 8'd0) ? depth : depth_down;
      2'b11: next_depth = depth_full ? depth_down : depth;
      default: next_depth = depth;
    endcase
  end

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      depth <= '0;
      overflow_active <= 1'b0;
      overflow_depth <= '0;
      overflow_stuck <= 1'b0;
      previous_was_prefix <= 1'b0;
    end else if (clear_stacks) begin
      entry_valid <= '0;
      depth <= '0;
      overflow_active <= 1'b0;
      overflow_depth <= '0;
      overflow_stuck <= 1'b0;
      previous_was_prefix <= 1'b0;
    end else if (string_valid) begin
      entry_valid <= (entry_valid & ~entry_closed) | (push_kept ? free_slot : '0);
      depth <= next_depth;
      overflow_active <= overflow_after_push && !overflow_closed;
      overflow_depth <= overflow_depth_after_push;
      overflow_stuck <= stuck_after_start;
      previous_was_prefix <= is_prefix;
    end
  end

  // Entries
  // The first free entry is loaded for every URI, even one whose push is lost,
  // to keep the late valid out of the gate enables. It stays invalid then.
  for (genvar entry = 0; entry < STACK_ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (string_valid && is_uri && free_slot[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [55:0] fingerprint_q;
    logic        empty_prefix_q;
    logic [1:0]  status_q;
    logic [9:0]  id_q;
    logic [5:0]  depth_q;

    always_ff @(posedge entry_clk) begin
      fingerprint_q <= push_fingerprint;
      empty_prefix_q <= push_prefix_empty;
      status_q <= push_status;
      id_q <= push_id;
      depth_q <= raised_depth[5:0];
    end

    assign entry_fingerprint[entry] = fingerprint_q;
    assign entry_empty_prefix[entry] = empty_prefix_q;
    assign entry_status[entry] = status_q;
    assign entry_id[entry] = id_q;
    assign entry_depth[entry] = depth_q;
  end

  // Open prefix
  logic open_prefix_clk;

  clock_gate u_open_prefix_gate (
    .clk        (clk),
    .enable     (string_valid && is_prefix),
    .test_enable(scan_en),
    .gated_clk  (open_prefix_clk)
  );

  always_ff @(posedge open_prefix_clk) begin
    open_prefix_fingerprint <= string_fingerprint;
    open_prefix_empty <= (string_fingerprint == FP_EMPTY);
  end

  // Lookup
  logic [STACK_ENTRIES-1:0] entry_match;
  logic [STACK_ENTRIES-1:0] younger_match;
  logic [STACK_ENTRIES-1:0] entry_select;
  logic                     lookup_found;
  logic [1:0]               selected_status;
  logic [9:0]               selected_id;
  logic [1:0]               fallback_status;

  // Each entry keeps a flag for the empty prefix, so that the prefix select
  // comes after the compares and not in front of their 32 loads.
  always_comb begin
    for (int entry = 0; entry < STACK_ENTRIES; entry++) begin
      if (string_has_prefix) begin
        entry_match[entry] = entry_valid[entry] && (entry_fingerprint[entry] == string_prefix_fingerprint);
      end else begin
        entry_match[entry] = entry_valid[entry] && entry_empty_prefix[entry];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < STACK_ENTRIES; entry++) begin
      younger_match[entry] = |(entry_match >> (entry + 1));
      entry_select[entry] = entry_match[entry] && !younger_match[entry];
    end
  end

  always_comb begin
    selected_status = '0;
    selected_id = '0;
    for (int entry = 0; entry < STACK_ENTRIES; entry++) begin
      selected_status = selected_status | ({2{entry_select[entry]}} & entry_status[entry]);
      selected_id = selected_id | ({10{entry_select[entry]}} & entry_id[entry]);
    end
  end

  assign lookup_found = |entry_match;

  always_comb begin
    if (!string_has_prefix) begin
      fallback_status = NS_NONE;
    end else if (string_prefix_fingerprint == FP_XML_PREFIX) begin
      fallback_status = NS_BOUND;
    end else if (string_prefix_fingerprint == FP_EMPTY) begin
      fallback_status = NS_NONE;
    end else begin
      fallback_status = NS_UNBOUND;
    end
  end

  assign lookup_status = lookup_found ? selected_status : fallback_status;
  assign lookup_id = selected_id;

  // Invariants
  stack_fills_from_bottom: assert property (@(posedge clk) disable iff (!rst_n)
    (entry_valid & (entry_valid + 1'b1)) == '0);
  saturation_keeps_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !overflow_stuck || overflow_active);

endmodule
