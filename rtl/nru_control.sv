// Block state: the sweep after reset and after a clear, normal operation,
// the drain that starts a clear, and the wait for RESUME once the clear has
// swept the table. The sweep writes one set of both table copies a cycle.
module nru_control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_command,
  input  logic             resume_command,
  input  logic [LANES-1:0] lanes_open,
  input  logic             ready_any,
  input  logic             front_empty,
  input  logic             back_busy,
  input  logic             insert_busy,
  input  logic             export_empty,
  output logic             open_next,
  output logic             drain_next,
  output logic             sweep_write,
  output logic [8:0]       sweep_set,
  output logic             restart,
  output logic             status_sweep,
  output logic             status_drain,
  output logic             status_wait_resume
);

  typedef enum logic [1:0] {
    SWEEP = 2'd0,
    OPEN = 2'd1,
    DRAIN = 2'd2,
    WAIT_RESUME = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   sweep_after_clear;
  logic   resume_seen;
  logic   drain_done;

  assign drain_done = lanes_open == '0 && !ready_any && front_empty && !back_busy && !insert_busy;

  always_comb begin
    state_next = state;
    case (state)
      SWEEP: begin
        if (sweep_set == 9'd511) begin
          state_next = sweep_after_clear ? WAIT_RESUME : OPEN;
        end
      end
      OPEN: begin
        if (clear_command) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = SWEEP;
        end
      end
      default: begin
        if ((resume_seen || resume_command) && export_empty) begin
          state_next = OPEN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweep_set <= '0;
      sweep_after_clear <= 1'b0;
      resume_seen <= 1'b0;
    end else begin
      state <= state_next;
      if (state == SWEEP) begin
        sweep_set <= sweep_set + 1'b1;
      end
      if (restart) begin
        sweep_after_clear <= 1'b1;
      end
      if (state == WAIT_RESUME && resume_command) begin
        resume_seen <= 1'b1;
      end else if (state != WAIT_RESUME) begin
        resume_seen <= 1'b0;
      end
    end
  end

  // Stacks, identifiers and pending inserts restart as the clear sweep begins
  assign restart = state == DRAIN && drain_done;

  assign open_next = state_next == OPEN;
  assign drain_next = state_next == DRAIN;
  assign sweep_write = state == SWEEP;
  assign status_sweep = state == SWEEP;
  assign status_drain = state == DRAIN;
  assign status_wait_resume = state == WAIT_RESUME;

endmodule
