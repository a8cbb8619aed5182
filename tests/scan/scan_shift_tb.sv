// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CYCLES = 1100;
  localparam int LONGEST = 1000;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic [15:0]        scan_in = '0;
  logic               ring_scan_in = 1'b0;
  logic [15:0]        scan_out;
  logic               ring_scan_out;
  logic [239:0]       east_data;
  logic [23:0]        east_flag;
  logic               east_valid;
  logic [7:0]         ring_out_data;
  logic               ring_out_valid;

  logic [CYCLES-1:0]  sent [CHAINS];
  logic [CYCLES-1:0]  seen [CHAINS];
  int                 failures = 0;

  reuss_fec dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .west_llr      ('0),
    .west_valid    (1'b0),
    .west_hold     (1'b0),
    .east_data     (east_data),
    .east_flag     (east_flag),
    .east_valid    (east_valid),
    .ring_in_data  (8'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ring_scan_in  (ring_scan_in),
    .ring_scan_out (ring_scan_out)
  );

  // Shift clocks, both at 10 ns as in the shift mode
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Random patterns in, every chain output recorded
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = 1'($urandom);
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = sent[chain][cycle];
        seen[chain][cycle] = scan_out[chain];
      end
      ring_scan_in = sent[16][cycle];
      seen[16][cycle] = ring_scan_out;
    end

    // Each chain must show its input after some length, inverted at every flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = -1;
      for (int delay = 1; delay <= LONGEST && length < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ 1'(delay % 2))) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = delay;
        end
      end
      if (length < 0) begin
        $display("SCAN chain %0d: output never follows the input", chain);
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d flops", chain, length);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
