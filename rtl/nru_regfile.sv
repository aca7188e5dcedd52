// Core side of the register ring: status, counters and commands. A request
// from the ring node is performed once, when its synchronised level is seen
// high with the acknowledge low, and the acknowledge then stays high until the
// request falls. Address and write data come straight from the ring domain;
// they are stable whenever the request is high.
module nru_regfile
  import nru_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [6:0]       address,
  input  logic             write,
  input  logic [31:0]      write_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             core_ready,
  output logic             clear_command,
  output logic             resume_command,
  input  logic             status_sweep,
  input  logic             status_drain,
  input  logic             status_wait_resume,
  input  logic             status_table_full,
  input  logic [LANES-1:0] status_overflow,
  input  logic [10:0]      next_id,
  input  logic             stall_event,
  input  logic [LANES-1:0] string_event,
  input  logic [LANES-1:0] insert_event,
  input  logic [LANES-1:0] error_event
);

  // Handshake
  logic access;
  logic write_access;

  assign access = request && !acknowledge;
  assign write_access = access && write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_command <= 1'b0;
      resume_command <= 1'b0;
    end else begin
      clear_command <= write_access && (address == REG_CONTROL) && write_data[0];
      resume_command <= write_access && (address == REG_CONTROL) && write_data[1];
    end
  end

  // Counters
  logic [31:0] stall_count;
  logic [31:0] string_count [LANES];
  logic [31:0] insert_count [LANES];
  logic [31:0] error_count [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (write_access && (address == REG_STALL)) begin
      stall_count <= write_data;
    end else if (stall_event) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] strings_q;
    logic [31:0] inserts_q;
    logic [31:0] errors_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strings_q <= '0;
      end else if (write_access && (address == REG_STRINGS + 7'(lane))) begin
        strings_q <= write_data;
      end else if (string_event[lane]) begin
        strings_q <= strings_q + 32'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inserts_q <= '0;
      end else if (write_access && (address == REG_INSERTS + 7'(lane))) begin
        inserts_q <= write_data;
      end else if (insert_event[lane]) begin
        inserts_q <= inserts_q + 32'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        errors_q <= '0;
      end else if (write_access && (address == REG_ERRORS + 7'(lane))) begin
        errors_q <= write_data;
      end else if (error_event[lane]) begin
        errors_q <= errors_q + 32'd1;
      end
    end

    assign string_count[lane] = strings_q;
    assign insert_count[lane] = inserts_q;
    assign error_count[lane] = errors_q;
  end

  // Read
  logic [31:0] read_value;
  logic [7:0]  status_value;

  always_comb begin
    status_value = '0;
    status_value[0] = status_sweep;
    status_value[1] = status_drain;
    status_value[2] = status_wait_resume;
    status_value[3] = status_table_full;
    status_value[4 +: LANES] = status_overflow;
  end

  always_comb begin
    read_value = '0;
    case (address)
      REG_ID: read_value = REGISTER_ID;
      REG_STATUS: read_value = {24'd0, status_value};
      REG_NEXT_ID: read_value = {21'd0, next_id};
      REG_STALL: read_value = stall_count;
      default: read_value = '0;
    endcase
    for (int lane = 0; lane < LANES; lane++) begin
      if (address == REG_STRINGS + 7'(lane)) begin
        read_value = string_count[lane];
      end
      if (address == REG_INSERTS + 7'(lane)) begin
        read_value = insert_count[lane];
      end
      if (address == REG_ERRORS + 7'(lane)) begin
        read_value = error_count[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access && !write) begin
      read_data <= read_value;
    end
  end

endmodule
