// Earlier beats of a lane's URI, kept until its last beat has been allocated
module nru_staging (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         store,
  input  logic [1:0]   store_index,
  input  logic [255:0] store_data,
  output logic [767:0] beats
);

  for (genvar beat = 0; beat < 3; beat++) begin : g_beat
    nru_stage_register #(
      .WIDTH(256)
    ) u_beat (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (store && store_index == 2'(beat)),
      .d      (store_data),
      .q      (beats[256*beat +: 256])
    );
  end

endmodule
