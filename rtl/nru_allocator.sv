// S5 and S6: row compares, lane compares and the allocation of identifiers.
// S5 registers the tag compares of the captured rows, the equalities between
// lanes, and the compares with the pending inserts; the pending part is
// refreshed every cycle, so a group held in S5 sees the inserts of the group
// ahead. S6 gives each lookup its outcome in lane order and advances the
// identifier counter in the same cycle.
module nru_allocator
  import nru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,
  input  logic                restart,
  // capture, the last cycle of S4
  input  logic [LANES-1:0]    capture_lookup,
  input  logic [56*LANES-1:0] capture_fingerprint,
  input  logic [116*LANES-1:0] capture_row,
  // S5
  input  logic [LANES-1:0]    s5_lookup,
  input  logic [LANES-1:0]    s5_too_long,
  input  logic [56*LANES-1:0] s5_fingerprint,
  // S6
  output logic [10*LANES-1:0] s6_id,
  output logic [2*LANES-1:0]  s6_status,
  output logic [LANES-1:0]    s6_way,
  output logic [LANES-1:0]    s6_new,
  output logic                s6_any_new,
  output logic [10:0]         next_id
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Pairs of lanes, lower lane first
  function automatic int pair(input int lower, input int upper);
    pair = lower * LANES - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // Tag compare per way
  logic [LANES-1:0]    row_hit;
  logic [10*LANES-1:0] row_id;
  logic [LANES-1:0]    row_way0_valid;
  logic [LANES-1:0]    row_way1_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [57:0] way0;
      logic [57:0] way1;
      logic [46:0] tag;
      logic        match0;
      logic        match1;
      way0 = capture_row[116*lane +: 58];
      way1 = capture_row[116*lane + 58 +: 58];
      tag = capture_fingerprint[56*lane + 9 +: 47];
      match0 = way0[57] && way0[46:0] == tag;
      match1 = way1[57] && way1[46:0] == tag;
      row_hit[lane] = match0 || match1;
      row_id[10*lane +: 10] = match0 ? way0[56:47] : way1[56:47];
      row_way0_valid[lane] = way0[57];
      row_way1_valid[lane] = way1[57];
    end
  end

  // Lane compares
  logic [PAIRS-1:0] lane_equal;
  logic [PAIRS-1:0] lane_same_set;

  always_comb begin
    lane_equal = '0;
    lane_same_set = '0;
    for (int lower = 0; lower < LANES; lower++) begin
      for (int upper = lower + 1; upper < LANES; upper++) begin
        lane_same_set[pair(lower, upper)] =
          capture_fingerprint[56*lower +: 9] == capture_fingerprint[56*upper +: 9];
        lane_equal[pair(lower, upper)] = capture_lookup[lower] && capture_lookup[upper] &&
          capture_fingerprint[56*lower +: 56] == capture_fingerprint[56*upper +: 56];
      end
    end
  end

  // S5 row and lane part, loaded as the group enters
  localparam int ROW_PART_BITS = LANES * 13 + 2 * PAIRS;

  logic [LANES-1:0]    s5_row_hit;
  logic [10*LANES-1:0] s5_row_id;
  logic [LANES-1:0]    s5_way0_valid;
  logic [LANES-1:0]    s5_way1_valid;
  logic [PAIRS-1:0]    s5_lane_equal;
  logic [PAIRS-1:0]    s5_lane_same_set;

  nru_stage_register #(
    .WIDTH(ROW_PART_BITS)
  ) u_s5_row_part (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (advance),
    .d      ({row_hit, row_id, row_way0_valid, row_way1_valid, lane_equal, lane_same_set}),
    .q      ({s5_row_hit, s5_row_id, s5_way0_valid, s5_way1_valid, s5_lane_equal,
              s5_lane_same_set})
  );

  // S5 pending part, refreshed every cycle
  logic                 push;
  logic [LANES-1:0]     push_valid;
  logic [LANES-1:0]     push_way;
  logic [10*LANES-1:0]  push_id;
  logic [56*LANES-1:0]  pending_fingerprint;
  logic [LANES-1:0]     pending_hit;
  logic [10*LANES-1:0]  pending_id;
  logic [LANES-1:0]     pending_way0_held;
  logic [LANES-1:0]     pending_way1_held;
  logic [LANES-1:0]     s5_pending_hit;
  logic [10*LANES-1:0]  s5_pending_id;
  logic [LANES-1:0]     s5_way0_held;
  logic [LANES-1:0]     s5_way1_held;

  assign pending_fingerprint = advance ? capture_fingerprint : s5_fingerprint;

  nru_pending_queue #(
    .LANES(LANES)
  ) u_pending_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (restart),
    .advance           (advance),
    .push_valid        (push_valid),
    .push_fingerprint  (s5_fingerprint),
    .push_way          (push_way),
    .push_id           (push_id),
    .lookup_fingerprint(pending_fingerprint),
    .lookup_hit        (pending_hit),
    .lookup_id         (pending_id),
    .lookup_way0_held  (pending_way0_held),
    .lookup_way1_held  (pending_way1_held)
  );

  always_ff @(posedge clk) begin
    s5_pending_hit <= pending_hit;
    s5_pending_id <= pending_id;
    s5_way0_held <= pending_way0_held;
    s5_way1_held <= pending_way1_held;
  end

  // Allocation in lane order
  logic [LANES-1:0]    allocate_new;
  logic [LANES-1:0]    allocate_way;
  logic [10*LANES-1:0] allocate_id;
  logic [2*LANES-1:0]  allocate_status;
  logic [10*LANES-1:0] new_id;
  logic [2:0]          new_count;
  logic [LANES-1:0]    id_room;

  // Room for the k-th new identifier of the group, from the counter alone
  always_comb begin
    for (int count = 0; count < LANES; count++) begin
      id_room[count] = next_id + 11'(count) < 11'(IDS);
    end
  end

  always_comb begin
    allocate_new = '0;
    allocate_way = '0;
    new_id = '0;
    new_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic       direct_hit;
      logic       lower_equal;
      logic       free0;
      logic       free1;
      logic [1:0] taken;
      logic       available;
      logic       room;
      direct_hit = s5_row_hit[lane] || s5_pending_hit[lane];
      lower_equal = 1'b0;
      taken = '0;
      for (int lower = 0; lower < lane; lower++) begin
        lower_equal = lower_equal || s5_lane_equal[pair(lower, lane)];
        if (s5_lane_same_set[pair(lower, lane)] && allocate_new[lower] && taken != 2'd2) begin
          taken = taken + 1'b1;
        end
      end
      free0 = !s5_way0_valid[lane] && !s5_way0_held[lane];
      free1 = !s5_way1_valid[lane] && !s5_way1_held[lane];
      case (taken)
        2'd0: available = free0 || free1;
        2'd1: available = free0 && free1;
        default: available = 1'b0;
      endcase
      room = id_room[new_count[$clog2(LANES)-1:0]];
      allocate_new[lane] = s5_lookup[lane] && !direct_hit && !lower_equal && available && room;
      allocate_way[lane] = taken != 2'd0 || !free0;
      new_id[10*lane +: 10] = next_id[9:0] + 10'(new_count);
      new_count = new_count + 3'(allocate_new[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic       lower_equal;
      logic       lower_new;
      logic [9:0] lower_id;
      lower_equal = 1'b0;
      lower_new = 1'b0;
      lower_id = '0;
      for (int lower = lane - 1; lower >= 0; lower--) begin
        if (s5_lane_equal[pair(lower, lane)]) begin
          lower_equal = 1'b1;
          lower_new = allocate_new[lower];
          lower_id = new_id[10*lower +: 10];
        end
      end
      if (s5_too_long[lane]) begin
        allocate_status[2*lane +: 2] = STRING_TOO_LONG;
        allocate_id[10*lane +: 10] = '0;
      end else if (s5_row_hit[lane]) begin
        allocate_status[2*lane +: 2] = STRING_KNOWN;
        allocate_id[10*lane +: 10] = s5_row_id[10*lane +: 10];
      end else if (s5_pending_hit[lane]) begin
        allocate_status[2*lane +: 2] = STRING_KNOWN;
        allocate_id[10*lane +: 10] = s5_pending_id[10*lane +: 10];
      end else if (lower_equal && lower_new) begin
        allocate_status[2*lane +: 2] = STRING_KNOWN;
        allocate_id[10*lane +: 10] = lower_id;
      end else if (allocate_new[lane]) begin
        allocate_status[2*lane +: 2] = STRING_NEW;
        allocate_id[10*lane +: 10] = new_id[10*lane +: 10];
      end else begin
        allocate_status[2*lane +: 2] = STRING_NOT_INTERNED;
        allocate_id[10*lane +: 10] = '0;
      end
    end
  end

  assign push = advance && !restart;
  assign push_valid = push ? allocate_new : '0;
  assign push_way = allocate_way;
  assign push_id = new_id;

  // Identifier counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_id <= 11'd1;
    end else if (restart) begin
      next_id <= 11'd1;
    end else if (advance) begin
      next_id <= next_id + 11'(new_count);
    end
  end

  // S6 outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_new <= '0;
      s6_any_new <= 1'b0;
    end else if (advance) begin
      s6_new <= allocate_new;
      s6_any_new <= |allocate_new;
    end
  end

  nru_stage_register #(
    .WIDTH(13 * LANES)
  ) u_s6_outcome (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (advance),
    .d      ({allocate_id, allocate_status, allocate_way}),
    .q      ({s6_id, s6_status, s6_way})
  );

  // A new string takes a way that is empty in its row, held by no pending
  // insert and taken by no lower lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic way_taken_lower;

    always_comb begin
      way_taken_lower = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        if (allocate_new[lower] && s5_lane_same_set[pair(lower, lane)] &&
            allocate_way[lower] == allocate_way[lane]) begin
          way_taken_lower = 1'b1;
        end
      end
    end

    insert_takes_free_way: assert property (
      @(posedge clk) disable iff (!rst_n)
      advance && allocate_new[lane] |->
        !way_taken_lower &&
        (allocate_way[lane] ? !s5_way1_valid[lane] && !s5_way1_held[lane]
                            : !s5_way0_valid[lane] && !s5_way0_held[lane])
    );
  end

endmodule
