// Four-state check: no control output is unknown once both resets are over
`timescale 1ns/1ps
module reuss_fec_xprop_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [767:0] west_llr;
  logic         west_valid;
  logic         west_hold;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic         ring_scan_in;
  logic [239:0] east_data;
  logic [23:0]  east_flag;
  logic         east_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;
  logic         ring_scan_out;

  int unsigned  unknown_cycles = 0;
  int unsigned  checked_cycles = 0;
  bit           apply_reset = 1'b1;

  reuss_fec dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .west_llr      (west_llr),
    .west_valid    (west_valid),
    .west_hold     (west_hold),
    .east_data     (east_data),
    .east_flag     (east_flag),
    .east_valid    (east_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ring_scan_in  (ring_scan_in),
    .ring_scan_out (ring_scan_out)
  );

  always #0.4445 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Stimulus
  // The west data stays unknown throughout: an invalid beat must still
  // show zeros, and unwritten buffer entries must not leak out.
  initial begin
    if ($test$plusargs("no_reset")) begin
      apply_reset = 1'b0;
    end
    west_llr = 'x;
    west_valid = 1'b0;
    west_hold = 1'bx;
    ring_in_data = 'x;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_scan_in = 1'b0;
    rst_n = apply_reset ? 1'b0 : 1'b1;
    ring_rst_n = apply_reset ? 1'b0 : 1'b1;

    // Minimum lengths: 4 cycles of each clock
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    west_hold = 1'b0;

    // Let the synchronizers release both domains
    repeat (4) @(posedge ring_clk);

    repeat (300) begin
      @(negedge clk);
      west_hold = $urandom_range(0, 3) == 0;
    end

    $display("XPROP cycles %0d, cycles with an unknown control output %0d", checked_cycles, unknown_cycles);
    if (checked_cycles == 0 || unknown_cycles != 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // Check
  always @(negedge clk) begin
    if (rst_n === 1'b1 && ring_rst_n === 1'b1 && $time > 60) begin
      checked_cycles++;
      if ($isunknown(east_valid) || $isunknown(east_data) || $isunknown(east_flag) || $isunknown(ring_out_valid)
          || $isunknown(ring_out_data) || $isunknown(scan_out) || $isunknown(ring_scan_out)) begin
        if (unknown_cycles < 5) begin
          $display("unknown output at %0t: east_valid %b east_data %0s east_flag %h ring_out_valid %b ring_out_data %h scan_out %h",
                   $time, east_valid, $isunknown(east_data) ? "unknown" : "known", east_flag, ring_out_valid, ring_out_data,
                   scan_out);
        end
        unknown_cycles++;
      end
    end
  end

endmodule
