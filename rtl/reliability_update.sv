// Raises every bit of a clean RS codeword to full reliability before pass 2.
// The first stage finds the weakest positions of both Hamming codewords again
// from the buffered channel LLRs and registers the decision record entry. The
// second stage rebuilds the pass-1 decision from the winning pattern and the
// correction, and turns every flagged bit into {decision, 3}. A frame's flags
// come with the entry of its first beat and stay in a register for the rest
// of the frame.
module reliability_update #(
  parameter int DEPTH = fec_pkg::CHASE_DEPTH
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             scan_en,
  input  logic [767:0]     llr,
  input  logic             entry_valid,
  input  logic             entry_start,
  input  logic [2:0]       entry_flags,
  input  logic [DEPTH-1:0] entry_pattern0,
  input  logic             entry_correction_valid0,
  input  logic [6:0]       entry_correction_position0,
  input  logic [DEPTH-1:0] entry_pattern1,
  input  logic             entry_correction_valid1,
  input  logic [6:0]       entry_correction_position1,
  output logic [767:0]     llr_updated,
  output logic             valid
);

  localparam int ENTRY_WIDTH = 2 * (DEPTH * 7 + DEPTH + 1 + 7);
  localparam logic [255:0] SEGMENT = fec_pkg::build_segment_table(DEPTH);

  // Weakest positions and record entry
  logic [1:0][DEPTH*7-1:0] weakest_78;

  for (genvar c = 0; c < 2; c++) begin : g_search
    logic [255:0] magnitude;

    always_comb begin
      for (int i = 0; i < 128; i++) begin
        magnitude[2*i +: 2] = llr[384*c + 3*i +: 2];
      end
    end

    weakest_positions #(
      .DEPTH(DEPTH)
    ) u_weakest (
      .magnitude        (magnitude),
      .position         (weakest_78[c]),
      .column           (),
      .weakest_magnitude()
    );
  end

  logic [767:0]            llr_79;
  logic [1:0][DEPTH*7-1:0] weakest_79;
  logic [1:0][DEPTH-1:0]   pattern_79;
  logic [1:0]              correction_valid_79;
  logic [1:0][6:0]         correction_position_79;

  pipe_register #(
    .WIDTH(768)
  ) u_llr (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      (llr),
    .q      (llr_79)
  );

  pipe_register #(
    .WIDTH(ENTRY_WIDTH)
  ) u_entry (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      ({weakest_78, entry_pattern1, entry_pattern0, entry_correction_valid1, entry_correction_valid0, entry_correction_position1, entry_correction_position0}),
    .q      ({weakest_79, pattern_79, correction_valid_79, correction_position_79})
  );

  logic       valid_79;
  logic       start_79;
  logic [2:0] entry_flags_79;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_79 <= 1'b0;
      start_79 <= 1'b0;
      entry_flags_79 <= '0;
    end else if (!hold) begin
      valid_79 <= entry_valid;
      start_79 <= entry_valid & entry_start;
      entry_flags_79 <= entry_flags;
    end
  end

  // Frame flags
  logic [2:0] frame_flags;
  logic [2:0] flags_79;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_flags <= '0;
    end else if (!hold && start_79) begin
      frame_flags <= entry_flags_79;
    end
  end

  assign flags_79 = start_79 ? entry_flags_79 : frame_flags & {3{valid_79}};

  // Rebuilt decision and raised bits
  logic [767:0] llr_80;

  for (genvar c = 0; c < 2; c++) begin : g_codeword
    logic [DEPTH*128-1:0]    flip;
    logic [127:0]            correction;
    logic [127:0]            decision;
    logic [127:0]            raise;
    logic [383:0]            updated;

    for (genvar k = 0; k < DEPTH; k++) begin : g_flip
      assign flip[128*k +: 128] = pattern_79[c][k] ? fec_pkg::one_hot(weakest_79[c][7*k +: 7]) : 128'd0;
    end

    assign correction = correction_valid_79[c] ? fec_pkg::one_hot(correction_position_79[c]) : 128'd0;

    always_comb begin
      for (int i = 0; i < 128; i++) begin
        decision[i] = llr_79[384*c + 3*i + 2] ^ flip[128*SEGMENT[2*i +: 2] + i] ^ correction[i];
        if (i < 120) begin
          raise[i] = flags_79[(12*c + i/10) % 3];
        end else begin
          raise[i] = &flags_79;
        end
        updated[3*i +: 3] = raise[i] ? {decision[i], 2'b11} : llr_79[384*c + 3*i +: 3];
      end
    end

    assign llr_80[384*c +: 384] = updated;
  end

  pipe_register #(
    .WIDTH(768)
  ) u_updated (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      (llr_80),
    .q      (llr_updated)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (!hold) begin
      valid <= valid_79;
    end
  end

endmodule
