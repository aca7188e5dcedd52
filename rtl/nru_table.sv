// Symbol table: two copies of a 512-set row over four macros, lanes 0 and 1
// on copy A, lanes 2 and 3 on copy B. Every macro input comes from a register
// of its own, loaded with what the macro must take at the next edge: a write
// when one is asked for, else the read of the group in S4. So the macros read
// a group's row one edge after it entered S4, and a held group re-reads it.
// The row reaches the capture register either straight from the macros or,
// when the group waits a cycle in the fetch stage, from a register that took
// it at the first edge.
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
  input  logic [LANES-1:0]     fetch_lookup,
  input  logic [9*LANES-1:0]   fetch_set,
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

  // Reads for the next edge: the group in S4 after this one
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

  // Macros and their pin registers
  logic [127:0]        read_data [LANES];
  logic [LANES-1:0]    pin_read;
  logic [9*LANES-1:0]  pin_read_set;
  logic [COPIES-1:0]   pin_write;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    localparam int LANE0 = 2 * copy;
    localparam int LANE1 = 2 * copy + 1;

    logic [3:0] port0_reading;
    logic [3:0] port0_writing;
    logic [8:0] port0_read_address;
    // Unused in the last copy when LANES is odd
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] port1_reading;
    logic [8:0] port1_read_address;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      logic        port0_select_n;
      logic        port0_write_n;
      logic [8:0]  port0_address;
      logic [31:0] port0_write_data;
      logic        port1_select_n;
      logic [8:0]  port1_address;
      logic [31:0] port0_read_data;
      // Port 1 of the last copy is idle when LANES is odd
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] port1_read_data;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [31:0] write_half;

      assign write_half = macro < 2 ? write_way0[32*(macro % 2) +: 32] : write_way1[32*(macro % 2) +: 32];

      // Port 0
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          port0_select_n <= 1'b1;
          port0_write_n <= 1'b1;
        end else if (write_any) begin
          port0_select_n <= !write_way_enable[macro / 2];
          port0_write_n <= 1'b0;
        end else begin
          port0_select_n <= !read_request[LANE0];
          port0_write_n <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        port0_address <= write_any ? write_set : read_set[9*LANE0 +: 9];
      end

      always_ff @(posedge clk) begin
        if (write_any) begin
          port0_write_data <= write_half;
        end
      end

      // Port 1 also skips the edges at which port 0 writes, since a read
      // of the row being written gives no defined data.
      if (LANE1 < LANES) begin : g_port1
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            port1_select_n <= 1'b1;
          end else begin
            port1_select_n <= !read_request[LANE1] || write_any;
          end
        end

        always_ff @(posedge clk) begin
          port1_address <= read_set[9*LANE1 +: 9];
        end
      end else begin : g_no_port1
        assign port1_select_n = 1'b1;
        assign port1_address = '0;
      end

      // The write mask stays tied to all bytes and carries no timing path,
      // because a write always covers the whole 32-bit half of a way.
      nru_sram u_sram (
        .clk             (clk),
        .port0_select_n  (port0_select_n),
        .port0_write_n   (port0_write_n),
        .port0_mask      (4'b1111),
        .port0_address   (port0_address),
        .port0_write_data(port0_write_data),
        .port0_read_data (port0_read_data),
        .port1_select_n  (port1_select_n),
        .port1_address   (port1_address),
        .port1_read_data (port1_read_data)
      );

      assign read_data[LANE0][32*macro +: 32] = port0_read_data;

      if (LANE1 < LANES) begin : g_port1_data
        assign read_data[LANE1][32*macro +: 32] = port1_read_data;
      end

      assign port0_reading[macro] = !port0_select_n && port0_write_n;
      assign port0_writing[macro] = !port0_select_n && !port0_write_n;
      assign port1_reading[macro] = !port1_select_n;

      if (macro == 0) begin : g_address
        assign port0_read_address = port0_address;
        assign port1_read_address = port1_address;
      end
    end

    // What the macros take at the next edge, for the checks below
    assign pin_write[copy] = |port0_writing;
    assign pin_read[LANE0] = &port0_reading;
    assign pin_read_set[9*LANE0 +: 9] = port0_read_address;

    if (LANE1 < LANES) begin : g_port1_check
      assign pin_read[LANE1] = &port1_reading;
      assign pin_read_set[9*LANE1 +: 9] = port1_read_address;
    end
  end

  // Fetch and capture beside the macros
  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    localparam int COPY = lane / 2;

    logic         fetch_first;
    logic [115:0] macro_row;
    logic [115:0] fetch_row;

    assign macro_row = {read_data[lane][127:70], read_data[lane][63:6]};

    // The macros carry the fetch group's row only in its first cycle there,
    // so a register takes it then, for a group that is held in fetch.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_first <= 1'b0;
      end else begin
        fetch_first <= advance && s4_lookup[lane];
      end
    end

    nru_stage_register #(
      .WIDTH(116)
    ) u_fetch_row (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (fetch_first),
      .d      (macro_row),
      .q      (fetch_row)
    );

    nru_stage_register #(
      .WIDTH(116)
    ) u_capture (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (advance && fetch_lookup[lane]),
      .d      (fetch_first ? macro_row : fetch_row),
      .q      (capture_row[116*lane +: 116])
    );

    // Checks on the row that each group captures. The flags below are read
    // only by the assertions, so synthesis drops them. Immediate assertions
    // on registered flags are used because the concurrent form with $past
    // fired in the sign-off's bench simulator on cycles where it holds.
    logic       macro_row_clean;
    logic [8:0] macro_row_set;
    logic       fetch_row_clean;
    logic [8:0] fetch_row_set;

    // A read counts when no write lands on its copy at the same edge
    always_ff @(posedge clk) begin
      macro_row_clean <= pin_read[lane] && !pin_write[COPY];
      macro_row_set <= pin_read_set[9*lane +: 9];
      if (fetch_first) begin
        fetch_row_clean <= macro_row_clean;
        fetch_row_set <= macro_row_set;
      end
    end

    // The captured row was read for this group's set, by a read that no
    // write displaced
    always_ff @(posedge clk) begin
      if (rst_n && advance && fetch_lookup[lane]) begin
        if (fetch_first) begin
          capture_reads_own_row: assert (macro_row_clean && macro_row_set == fetch_set[9*lane +: 9]);
        end else begin
          capture_keeps_own_row: assert (fetch_row_clean && fetch_row_set == fetch_set[9*lane +: 9]);
        end
      end
    end
  end

  // A group's inserts land while it holds in S6, never at the edge where the
  // front advances. With the held S4 group re-reading at every edge, its row
  // is read after the last insert of every group ahead of it.
  logic insert_landing;
  logic sweep_landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_landing <= 1'b0;
      sweep_landing <= 1'b0;
    end else begin
      insert_landing <= insert_write;
      sweep_landing <= sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && advance) begin
      insert_lands_inside_hold: assert (!insert_landing);
    end
    if (rst_n && sweep_landing) begin
      sweep_lands_on_empty_front: assert (s4_lookup == '0 && fetch_lookup == '0);
    end
  end

endmodule
