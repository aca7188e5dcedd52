`timescale 1ns/1ps

// Self-checking testbench of nru
module nru_tb;
  import nru_bench_pkg::*;

  nru_bench_if bus ();

  logic [31:0] scan_out;
  real         period_ns = 9.259;

  nru dut (
    .clk            (bus.clk),
    .rst_n          (bus.drive_rst_n),
    .name_valid     (bus.drive_name_valid),
    .name_ready     (bus.name_ready),
    .name_data      (bus.drive_name_data),
    .name_length    (bus.drive_name_length),
    .name_kind      (bus.drive_name_kind),
    .name_last      (bus.drive_name_last),
    .name_start     (bus.drive_name_start),
    .name_end       (bus.drive_name_end),
    .result_valid   (bus.result_valid),
    .result_ready   (bus.drive_result_ready),
    .result_data    (bus.result_data),
    .export_valid   (bus.export_valid),
    .export_ready   (bus.drive_export_ready),
    .export_data    (bus.export_data),
    .export_header  (bus.export_header),
    .export_last    (bus.export_last),
    .ring_clk       (bus.ring_clk),
    .ring_rst_n     (bus.drive_ring_rst_n),
    .ring_in_data   (bus.drive_ring_in_data),
    .ring_in_frame  (bus.drive_ring_in_frame),
    .ring_out_data  (bus.ring_out_data),
    .ring_out_frame (bus.ring_out_frame),
    .scan_in        (32'h0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // Clocks: the core's from +period_ns, the ring's at 25 MHz and out of phase

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    #7.3;
    forever #20.0 bus.ring_clk = ~bus.ring_clk;
  end

  initial begin
    static nru_bench bench = new(bus);
    bench.run();
  end

endmodule
