// Pipeline register frozen by hold through clock gates of at most 64 flops.
// The gate opens during reset whatever the hold, so a synchronous reset
// always lands.
module pipe_register #(
  parameter int              WIDTH       = 64,
  parameter bit              RESET       = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + 63) / 64;
  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  logic enable;

  assign enable = ~hold | rst;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH < WIDTH) ? LOW + GROUP_WIDTH - 1 : WIDTH - 1;

    logic            gated_clk;
    logic [HIGH:LOW] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (RESET && rst) begin
        stored <= RESET_VALUE[HIGH:LOW];
      end else begin
        stored <= d[HIGH:LOW];
      end
    end

    assign q[HIGH:LOW] = stored;
  end

endmodule
