// West port flops, hold copies and framing
// The beat and its framing bits are taken at the end of every enabled cycle.
// Framing counts valid beats into frames of 68 once the block is aligned, which
// happens at the first enabled cycle with west_valid low after a reset. A low
// west_valid in mid-frame aborts the frame and returns the position to 0.
module fec_input #(
  parameter int HOLD_COPIES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [767:0]           west_llr,
  input  logic                   west_valid,
  input  logic                   west_hold,
  output logic [HOLD_COPIES-1:0] hold_copy,
  output logic [767:0]           llr,
  output logic                   beat_valid,
  output logic                   frame_start,
  output logic                   frame_last,
  output logic                   abort
);

  localparam int FRAME_BEATS = 68;

  logic       hold;
  logic       aligned;
  logic [6:0] position;
  logic       position_first;
  logic       position_last;

  // Hold copies
  // Each copy drives its own group of gates and enables, so synthesis must not
  // merge them back into one flop.
  for (genvar i = 0; i < HOLD_COPIES; i++) begin : g_hold
    logic hold_flop;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_flop <= 1'b0;
      end else begin
        hold_flop <= west_hold;
      end
    end

    assign hold_copy[i] = hold_flop;
  end

  assign hold = hold_copy[0];

  // Beat
  pipe_register #(
    .WIDTH(768)
  ) u_llr (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      (west_llr),
    .q      (llr)
  );

  // Framing
  assign position_first = (position == 7'd0);
  assign position_last = (position == 7'(FRAME_BEATS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      position <= 7'd0;
      beat_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_last <= 1'b0;
      abort <= 1'b0;
    end else if (!hold) begin
      beat_valid <= west_valid;
      frame_start <= west_valid & aligned & position_first;
      frame_last <= west_valid & aligned & position_last;
      abort <= ~west_valid & ~position_first;
      if (!west_valid) begin
        aligned <= 1'b1;
        position <= 7'd0;
      end else if (aligned) begin
        position <= position_last ? 7'd0 : position + 7'd1;
      end
    end
  end

endmodule
