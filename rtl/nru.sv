// Dalaman-NRU top level: core, register file and ring node with their crossings
module nru #(
  parameter int         LANES = 3,
  parameter logic [7:0] RING_NODE = 8'h4E
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     name_valid,
  output logic [LANES-1:0]     name_ready,
  input  logic [256*LANES-1:0] name_data,
  input  logic [6*LANES-1:0]   name_length,
  input  logic [2*LANES-1:0]   name_kind,
  input  logic [LANES-1:0]     name_last,
  input  logic [LANES-1:0]     name_start,
  input  logic [LANES-1:0]     name_end,
  output logic [LANES-1:0]     result_valid,
  input  logic [LANES-1:0]     result_ready,
  output logic [28*LANES-1:0]  result_data,
  output logic                 export_valid,
  input  logic                 export_ready,
  output logic [127:0]         export_data,
  output logic                 export_header,
  output logic                 export_last,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic [7:0]           ring_in_data,
  input  logic                 ring_in_frame,
  output logic [7:0]           ring_out_data,
  output logic                 ring_out_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          scan_out,
  input  logic                 scan_en,
  input  logic                 test_mode
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // Core
  logic             clear_command;
  logic             resume_command;
  logic             status_sweep;
  logic             status_drain;
  logic             status_wait_resume;
  logic             status_table_full;
  logic [LANES-1:0] status_overflow;
  logic [10:0]      next_id;
  logic             stall_event;
  logic [LANES-1:0] string_event;
  logic [LANES-1:0] insert_event;
  logic [LANES-1:0] error_event;

  nru_core #(
    .LANES(LANES)
  ) u_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .name_valid        (name_valid),
    .name_ready        (name_ready),
    .name_data         (name_data),
    .name_length       (name_length),
    .name_kind         (name_kind),
    .name_last         (name_last),
    .name_start        (name_start),
    .name_end          (name_end),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .export_valid      (export_valid),
    .export_ready      (export_ready),
    .export_data       (export_data),
    .export_header     (export_header),
    .export_last       (export_last),
    .clear_command     (clear_command),
    .resume_command    (resume_command),
    .status_sweep      (status_sweep),
    .status_drain      (status_drain),
    .status_wait_resume(status_wait_resume),
    .status_table_full (status_table_full),
    .status_overflow   (status_overflow),
    .next_id           (next_id),
    .stall_event       (stall_event),
    .string_event      (string_event),
    .insert_event      (insert_event),
    .error_event       (error_event)
  );

  // Register file
  logic [6:0]  ring_address;
  logic        ring_write;
  logic [31:0] ring_write_data;
  logic        core_request;
  logic        core_acknowledge;
  logic        core_ready;
  logic [31:0] register_read_data;

  nru_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request           (core_request),
    .address           (ring_address),
    .write             (ring_write),
    .write_data        (ring_write_data),
    .acknowledge       (core_acknowledge),
    .read_data         (register_read_data),
    .core_ready        (core_ready),
    .clear_command     (clear_command),
    .resume_command    (resume_command),
    .status_sweep      (status_sweep),
    .status_drain      (status_drain),
    .status_wait_resume(status_wait_resume),
    .status_table_full (status_table_full),
    .status_overflow   (status_overflow),
    .next_id           (next_id),
    .stall_event       (stall_event),
    .string_event      (string_event),
    .insert_event      (insert_event),
    .error_event       (error_event)
  );

  // Crossings
  logic ring_request;
  logic ring_acknowledge;
  logic ring_core_ready;

  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (ring_request),
    .q    (core_request)
  );

  sync_2ff u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_domain_rst_n),
    .d    (core_acknowledge),
    .q    (ring_acknowledge)
  );

  sync_2ff u_core_ready_sync (
    .clk  (ring_clk),
    .rst_n(ring_domain_rst_n),
    .d    (core_ready),
    .q    (ring_core_ready)
  );

  // Ring node
  nru_ring_node #(
    .RING_NODE(RING_NODE)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_domain_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .request       (ring_request),
    .address       (ring_address),
    .write         (ring_write),
    .write_data    (ring_write_data),
    .acknowledge   (ring_acknowledge),
    .read_data     (register_read_data),
    .core_ready    (ring_core_ready)
  );

endmodule
