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
  output logic         east_valid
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

endmodule
