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
endinterface
