// Inserts allocated but possibly not yet in the rows that the groups behind
// have read. Each advance fills one slot with the allocating group's new
// strings and empties the slot filled three advances before, so an entry is
// seen by the three groups that follow its own (in S5, capture and fetch at
// its allocation). Slots rotate by advance, not by push, which gives every
// entry its age without a counter.
module nru_pending_queue
  import nru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flush,
  input  logic                advance,
  input  logic [LANES-1:0]    push_valid,
  input  logic [56*LANES-1:0] push_fingerprint,
  input  logic [LANES-1:0]    push_way,
  input  logic [10*LANES-1:0] push_id,
  input  logic [56*LANES-1:0] lookup_fingerprint,
  output logic [LANES-1:0]    lookup_hit,
  output logic [10*LANES-1:0] lookup_id,
  output logic [LANES-1:0]    lookup_way0_held,
  output logic [LANES-1:0]    lookup_way1_held
);

  localparam int SLOTS = PENDING_ENTRIES / 4;
  localparam int WINDOW = 3;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int ENTRY_BITS = 56 + 1 + 10;

  logic [POINTER_BITS-1:0] slot_pointer;
  logic [POINTER_BITS-1:0] expire_pointer;
  logic [LANES-1:0]        entry_valid [SLOTS];
  logic [ENTRY_BITS*LANES-1:0] entry_data [SLOTS];
  logic [ENTRY_BITS*LANES-1:0] push_data;

  assign expire_pointer = slot_pointer + POINTER_BITS'(SLOTS - WINDOW);

  // Slot pointer and valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pointer <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry_valid[slot] <= '0;
      end
    end else if (flush) begin
      slot_pointer <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry_valid[slot] <= '0;
      end
    end else if (advance) begin
      slot_pointer <= slot_pointer + 1'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (POINTER_BITS'(slot) == slot_pointer) begin
          entry_valid[slot] <= push_valid;
        end else if (POINTER_BITS'(slot) == expire_pointer) begin
          entry_valid[slot] <= '0;
        end
      end
    end
  end

  // Entry contents
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      push_data[ENTRY_BITS*lane +: ENTRY_BITS] = {push_id[10*lane +: 10], push_way[lane],
                                                  push_fingerprint[56*lane +: 56]};
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    nru_stage_register #(
      .WIDTH(ENTRY_BITS * LANES)
    ) u_data (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && slot_pointer == POINTER_BITS'(slot) && |push_valid),
      .d      (push_data),
      .q      (entry_data[slot])
    );
  end

  // Compare with every live entry
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_hit[lane] = 1'b0;
      lookup_id[10*lane +: 10] = '0;
      lookup_way0_held[lane] = 1'b0;
      lookup_way1_held[lane] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int entry = 0; entry < LANES; entry++) begin
          logic [55:0] fingerprint;
          logic        way;
          logic [9:0]  id;
          logic        same_set;
          fingerprint = entry_data[slot][ENTRY_BITS*entry +: 56];
          way = entry_data[slot][ENTRY_BITS*entry + 56];
          id = entry_data[slot][ENTRY_BITS*entry + 57 +: 10];
          same_set = entry_valid[slot][entry] &&
                     fingerprint[8:0] == lookup_fingerprint[56*lane +: 9];
          if (same_set && fingerprint[55:9] == lookup_fingerprint[56*lane + 9 +: 47]) begin
            lookup_hit[lane] = 1'b1;
            lookup_id[10*lane +: 10] = lookup_id[10*lane +: 10] | id;
          end
          if (same_set && !way) begin
            lookup_way0_held[lane] = 1'b1;
          end
          if (same_set && way) begin
            lookup_way1_held[lane] = 1'b1;
          end
        end
      end
    end
  end

  // Invariants
  localparam int COUNT_BITS = $clog2(PENDING_ENTRIES + 1);

  logic [COUNT_BITS-1:0] live_entries;

  always_comb begin
    live_entries = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int entry = 0; entry < LANES; entry++) begin
        live_entries = live_entries + entry_valid[slot][entry];
      end
    end
  end

  pending_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    advance && !flush && |push_valid |-> entry_valid[slot_pointer] == '0
  );

  pending_live_limit: assert property (
    @(posedge clk) disable iff (!rst_n)
    live_entries <= COUNT_BITS'(WINDOW * LANES)
  );

endmodule
