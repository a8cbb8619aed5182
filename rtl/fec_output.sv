// East port registers with the symbol flags of pass 2
module fec_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         scan_en,
  input  logic [127:0] decision0,
  input  logic [127:0] decision1,
  input  logic [255:0] reliability0,
  input  logic [255:0] reliability1,
  input  logic         valid,
  input  logic [2:0]   threshold,
  output logic [239:0] east_data,
  output logic [23:0]  east_flag,
  output logic         east_valid,
  output logic [4:0]   flagged_count
);

  localparam int SYMBOLS = 24;

  // Data and reliability in port order
  logic [239:0] data;
  logic [479:0] reliability;

  assign data = {decision1[119:0], decision0[119:0]};
  assign reliability = {reliability1[239:0], reliability0[239:0]};

  // Symbol flags
  // A reliability is 0 to 3, so a threshold of 4 or more flags every bit.
  logic [239:0]       below;
  logic [SYMBOLS-1:0] flag;

  always_comb begin
    for (int i = 0; i < 240; i++) begin
      below[i] = {1'b0, reliability[2*i +: 2]} < threshold;
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      flag[k] = |below[10*k +: 10];
    end
  end

  // Empty beats load zeros
  logic [239:0]       data_next;
  logic [SYMBOLS-1:0] flag_next;

  assign data_next = valid ? data : '0;
  assign flag_next = valid ? flag : '0;

  pipe_register #(
    .WIDTH(240 + SYMBOLS),
    .RESET(1'b1)
  ) u_east (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      ({data_next, flag_next}),
    .q      ({east_data, east_flag})
  );

  logic valid_85;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_85 <= 1'b0;
    end else if (!hold) begin
      valid_85 <= valid;
    end
  end

  assign east_valid = valid_85 & ~hold;

  // Flag count of the loading beat
  // Summed as a balanced tree, because the counter adds the result within
  // the same cycle.
  logic [11:0][1:0] pair_count;
  logic [5:0][2:0]  quad_count;
  logic [2:0][3:0]  octet_count;

  for (genvar p = 0; p < 12; p++) begin : g_pair
    assign pair_count[p] = 2'(flag_next[2*p]) + 2'(flag_next[2*p+1]);
  end

  for (genvar q = 0; q < 6; q++) begin : g_quad
    assign quad_count[q] = 3'(pair_count[2*q]) + 3'(pair_count[2*q+1]);
  end

  for (genvar o = 0; o < 3; o++) begin : g_octet
    assign octet_count[o] = 4'(quad_count[2*o]) + 4'(quad_count[2*o+1]);
  end

  assign flagged_count = 5'(octet_count[0]) + 5'(octet_count[1]) + 5'(octet_count[2]);

endmodule
