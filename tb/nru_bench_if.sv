// Signals of nru that the testbench drives and watches
interface nru_bench_if #(parameter int LANES = nru_stimulus_pkg::LANES);
  logic                 clk = 0;
  logic                 rst_n = 0;
  logic [LANES-1:0]     name_valid = '0;
  logic [LANES-1:0]     name_ready;
  logic [256*LANES-1:0] name_data = '0;
  logic [6*LANES-1:0]   name_length = '0;
  logic [2*LANES-1:0]   name_kind = '0;
  logic [LANES-1:0]     name_last = '0;
  logic [LANES-1:0]     name_start = '0;
  logic [LANES-1:0]     name_end = '0;
  logic [LANES-1:0]     result_valid;
  logic [LANES-1:0]     result_ready = '0;
  logic [28*LANES-1:0]  result_data;
  logic                 export_valid;
  logic                 export_ready = 0;
  logic [127:0]         export_data;
  logic                 export_header;
  logic                 export_last;
  logic                 ring_clk = 0;
  logic                 ring_rst_n = 0;
  logic [7:0]           ring_in_data = '0;
  logic                 ring_in_frame = 0;
  logic [7:0]           ring_out_data;
  logic                 ring_out_frame;

  // Design-side copies of the inputs, taken just after each falling edge, and of the
  // resets when the bench signals a change. Verilator does not always wake the design's
  // logic on a write from a class through the virtual interface, so the class never
  // drives the design directly.
  event                 resets_written;
  logic                 drive_rst_n = 0;
  logic                 drive_ring_rst_n = 0;
  logic [LANES-1:0]     drive_name_valid = '0;
  logic [256*LANES-1:0] drive_name_data = '0;
  logic [6*LANES-1:0]   drive_name_length = '0;
  logic [2*LANES-1:0]   drive_name_kind = '0;
  logic [LANES-1:0]     drive_name_last = '0;
  logic [LANES-1:0]     drive_name_start = '0;
  logic [LANES-1:0]     drive_name_end = '0;
  logic [LANES-1:0]     drive_result_ready = '0;
  logic                 drive_export_ready = 0;
  logic [7:0]           drive_ring_in_data = '0;
  logic                 drive_ring_in_frame = 0;

  always @(negedge clk) begin
    #50ps;
    drive_name_valid = name_valid;
    drive_name_data = name_data;
    drive_name_length = name_length;
    drive_name_kind = name_kind;
    drive_name_last = name_last;
    drive_name_start = name_start;
    drive_name_end = name_end;
    drive_result_ready = result_ready;
    drive_export_ready = export_ready;
  end

  always @(resets_written) begin
    drive_rst_n = rst_n;
    drive_ring_rst_n = ring_rst_n;
  end

  always @(negedge ring_clk) begin
    #50ps;
    drive_ring_in_data = ring_in_data;
    drive_ring_in_frame = ring_in_frame;
  end
endinterface
