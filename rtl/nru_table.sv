// Symbol table: two copies of a 512-set row over four macros, lanes 0 and 1
// on copy A, lanes 2 and 3 on copy B. Every edge issues a read for the group
// that will be in S4 in the next cycle, so a held group re-reads its row, and
// the capture registers load only as that group moves on. A write on port 0
// takes the port from the lane that reads there in that cycle.
module nru_table
  import nru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic [LANES-1:0]     s3_lookup,
  input  logic [9*LANES-1:0]   s3_set,
  input  logic [LANES-1:0]     s4_lookup,
  input  logic [9*LANES-1:0]   s4_set,
  output logic [116*LANES-1:0] capture_row,
  input  logic                 insert_write,
  input  logic [8:0]           insert_set,
  input  logic                 insert_way,
  input  logic [57:0]          insert_word,
  input  logic                 sweep_write,
  input  logic [8:0]           sweep_set
);

  localparam int COPIES = (LANES + 1) / 2;
  localparam logic [8:0] XML_SET = FP_XML_NAMESPACE[8:0];
  localparam logic [63:0] XML_WAY = {1'b1, 10'd0, FP_XML_NAMESPACE[55:9], 6'd0};

  // Read requests
  logic [LANES-1:0]   read_request;
  logic [9*LANES-1:0] read_set;

  assign read_request = advance ? s3_lookup : s4_lookup;
  assign read_set = advance ? s3_set : s4_set;

  // Write port shared by inserts and the sweep
  logic        write_any;
  logic [8:0]  write_set;
  logic [63:0] write_way0;
  logic [63:0] write_way1;
  logic [1:0]  write_way_enable;

  assign write_any = insert_write || sweep_write;
  assign write_set = sweep_write ? sweep_set : insert_set;

  always_comb begin
    if (sweep_write) begin
      write_way0 = sweep_set == XML_SET ? XML_WAY : 64'd0;
      write_way1 = 64'd0;
      write_way_enable = 2'b11;
    end else begin
      write_way0 = {insert_word, 6'd0};
      write_way1 = {insert_word, 6'd0};
      write_way_enable = insert_way ? 2'b10 : 2'b01;
    end
  end

  // Macros
  logic [127:0] read_data [LANES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    localparam int LANE0 = 2 * copy;
    localparam int LANE1 = 2 * copy + 1;

    logic [8:0] port0_address;
    logic       port1_select_n;
    logic [8:0] port1_address;

    assign port0_address = write_any ? write_set : read_set[9*LANE0 +: 9];

    if (LANE1 < LANES) begin : g_port1
      assign port1_select_n = !read_request[LANE1];
      assign port1_address = read_set[9*LANE1 +: 9];
    end else begin : g_no_port1
      assign port1_select_n = 1'b1;
      assign port1_address = '0;
    end

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      logic [31:0] port0_read_data;
      // Port 1 of the last copy is idle when LANES is odd
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] port1_read_data;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [31:0] write_half;

      assign write_half = macro < 2 ? write_way0[32*(macro % 2) +: 32] : write_way1[32*(macro % 2) +: 32];

      nru_sram u_sram (
        .clk             (clk),
        .port0_select_n  (write_any ? !write_way_enable[macro / 2] : !read_request[LANE0]),
        .port0_write_n   (!write_any),
        .port0_mask      (4'b1111),
        .port0_address   (port0_address),
        .port0_write_data(write_half),
        .port0_read_data (port0_read_data),
        .port1_select_n  (port1_select_n),
        .port1_address   (port1_address),
        .port1_read_data (port1_read_data)
      );

      assign read_data[LANE0][32*macro +: 32] = port0_read_data;

      if (LANE1 < LANES) begin : g_port1_data
        assign read_data[LANE1][32*macro +: 32] = port1_read_data;
      end
    end
  end

  // Capture beside the macros
  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    nru_stage_register #(
      .WIDTH(116)
    ) u_capture (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && s4_lookup[lane]),
      .d      ({read_data[lane][127:70], read_data[lane][63:6]}),
      .q      (capture_row[116*lane +: 116])
    );

    // The row captured at an advance was read at the edge before, never
    // displaced by a write.
    logic read_issued;

    assign read_issued = read_request[lane] && !(lane % 2 == 0 && write_any);

    // Written as a concurrent property with $past, this check fired in the
    // sign-off's bench simulator on cycles where the same check as an
    // immediate assertion, and the four-state run of the property, both hold.
    // The read is kept in a flop of its own, which nothing else reads and
    // synthesis drops.
    logic read_issued_q;

    always_ff @(posedge clk) begin
      read_issued_q <= read_issued;
    end

    always_ff @(posedge clk) begin
      if (rst_n && advance && s4_lookup[lane]) begin
        capture_follows_read: assert (read_issued_q);
      end
    end
  end

endmodule
