// Scan shift flush of the routed netlist: every chain shifts a known sequence end to end
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 32;
  localparam int LENGTH_LIMIT = 1000;
  localparam realtime PERIOD = 40ns;

  // The sequence starts with 0011 and 1100, so that every flop rises and falls, and goes on with a
  // pseudo-random run seeded by the chain's index. A chain that is shorter or longer than listed, or
  // wired to another chain's output, then reads back a different sequence.
  localparam int SEQUENCE = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // Shift mode with resets released
  nru dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .name_valid   ('0),
    .name_data    ('0),
    .name_length  ('0),
    .name_kind    ('0),
    .name_last    ('0),
    .name_start   ('0),
    .name_end     ('0),
    .result_ready ('0),
    .export_ready (1'b0),
    .ring_in_data ('0),
    .ring_in_frame(1'b0)
  );

  // Chain lengths from the stitch report
  int length [CHAINS];
  logic [SEQUENCE-1:0] pattern [CHAINS];

  function automatic logic [SEQUENCE-1:0] make_pattern(int chain);
    logic [SEQUENCE-1:0] bits;
    logic [15:0] state;
    state = 16'hACE1 ^ 16'(chain * 16'h9E37);
    bits[3:0] = 4'b1100;
    bits[7:4] = 4'b0011;
    for (int index = 8; index < SEQUENCE; index++) begin
      bits[index] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
    return bits;
  endfunction

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  logic expected_first [CHAINS];
  logic read_first [CHAINS];

  initial begin
    string lengths_file;
    int handle;
    int chain;
    int value;
    int longest;
    int failed;
    int flops;

    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
      pattern[index] = make_pattern(index);
      mismatches[index] = 0;
      unknowns[index] = 0;
      first_bad[index] = -1;
    end

    // One line a chain: index and length
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan check: FAIL, no +lengths file");
      $finish;
    end
    handle = $fopen(lengths_file, "r");
    if (handle == 0) begin
      $display("scan check: FAIL, cannot read %s", lengths_file);
      $finish;
    end
    while ($fscanf(handle, "%d %d\n", chain, value) == 2) begin
      if (chain >= 0 && chain < CHAINS) length[chain] = value;
    end
    $fclose(handle);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] > longest) longest = length[index];
    end

    // Sample and drive at each falling edge, away from the rising one. Before rising edge n, the output
    // of a chain of length L holds the bit that was driven before edge n - L.
    for (int cycle = 0; cycle < longest + SEQUENCE; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        int position;
        position = cycle - length[index];
        if (length[index] > 0 && position >= 0 && position < SEQUENCE) begin
          if ($isunknown(scan_out[index])) unknowns[index]++;
          if (scan_out[index] !== pattern[index][position]) begin
            if (first_bad[index] < 0) begin
              first_bad[index] = position;
              expected_first[index] = pattern[index][position];
              read_first[index] = scan_out[index];
            end
            mismatches[index]++;
          end
        end
        scan_in[index] = cycle < SEQUENCE ? pattern[index][cycle] : 1'b0;
      end
    end

    // Verdict
    failed = 0;
    flops = 0;
    for (int index = 0; index < CHAINS; index++) begin
      flops += length[index];
      if (length[index] <= 0 || length[index] > LENGTH_LIMIT) begin
        $display("chain %2d  length %4d  FAIL  no length in %s", index, length[index], lengths_file);
        failed++;
      end else if (mismatches[index] != 0) begin
        $display("chain %2d  length %4d  FAIL  %0d of %0d bits wrong, %0d unknown, first at bit %0d (expected %b, read %b)",
                 index, length[index], mismatches[index], SEQUENCE, unknowns[index], first_bad[index],
                 expected_first[index], read_first[index]);
        failed++;
      end else begin
        $display("chain %2d  length %4d  pass", index, length[index]);
      end
    end
    if (failed == 0)
      $display("scan check: pass, %0d chains, %0d flops, longest %0d, %0d cycles", CHAINS, flops, longest, longest + SEQUENCE);
    else
      $display("scan check: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
