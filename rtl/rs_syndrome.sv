// Syndromes S0 to S3 of the three interleaved RS(544,514) codewords of a
// frame, accumulated over its 68 beats from the pass-1 decisions. A beat
// carries eight symbols of each codeword. Their weighted sum is formed first,
// then each accumulator is multiplied by alpha^(8j) and the sum added. At the
// frame's last beat a codeword with four zero syndromes is flagged clean.
module rs_syndrome (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         scan_en,
  input  logic [239:0] data,
  input  logic         beat_valid,
  input  logic         frame_start,
  input  logic         frame_last,
  output logic         flags_write,
  output logic [2:0]   clean_flags
);

  localparam int CODEWORDS = fec_pkg::RS_CODEWORDS;
  localparam int ROOTS = fec_pkg::RS_ROOTS;
  localparam int SUMS_WIDTH = CODEWORDS * ROOTS * 10;

  // Partial sums of eight symbols
  logic [CODEWORDS-1:0][ROOTS-1:0][9:0] partial_5;
  logic [CODEWORDS-1:0][ROOTS-1:0][9:0] partial_6;

  for (genvar r = 0; r < CODEWORDS; r++) begin : g_codeword
    logic [7:0][9:0] symbol;

    for (genvar u = 0; u < 8; u++) begin : g_symbol
      assign symbol[u] = data[10*(3*u+r) +: 10];
    end

    // Pairs, quads and the whole beat, so that each symbol meets its weight
    // alpha^(j*(7-u)) through at most three constant multipliers
    for (genvar j = 0; j < ROOTS; j++) begin : g_root
      logic [3:0][9:0] pair;
      logic [1:0][9:0] quad;

      for (genvar v = 0; v < 4; v++) begin : g_pair
        assign pair[v] = fec_pkg::gf_times_alpha_power(symbol[2*v], j) ^ symbol[2*v+1];
      end

      for (genvar w = 0; w < 2; w++) begin : g_quad
        assign quad[w] = fec_pkg::gf_times_alpha_power(pair[2*w], 2 * j) ^ pair[2*w+1];
      end

      assign partial_5[r][j] = fec_pkg::gf_times_alpha_power(quad[0], 4 * j) ^ quad[1];
    end
  end

  pipe_register #(
    .WIDTH(SUMS_WIDTH)
  ) u_partial (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      (partial_5),
    .q      (partial_6)
  );

  logic valid_6;
  logic start_6;
  logic last_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_6 <= 1'b0;
      start_6 <= 1'b0;
      last_6 <= 1'b0;
    end else if (!hold) begin
      valid_6 <= beat_valid;
      start_6 <= beat_valid & frame_start;
      last_6 <= beat_valid & frame_last;
    end
  end

  // Accumulators
  logic [CODEWORDS-1:0][ROOTS-1:0][9:0] accumulator_6;
  logic [CODEWORDS-1:0][ROOTS-1:0][9:0] accumulator_7;

  for (genvar r = 0; r < CODEWORDS; r++) begin : g_accumulate
    for (genvar j = 0; j < ROOTS; j++) begin : g_root
      assign accumulator_6[r][j] = start_6 ? partial_6[r][j] : fec_pkg::gf_times_alpha_power(accumulator_7[r][j], 8 * j) ^ partial_6[r][j];
    end
  end

  // Only valid beats move the accumulators, so their clock gates also close
  // for empty beats. A frame start overwrites them, which clears any sum
  // left by an aborted frame or by beats outside a frame.
  pipe_register #(
    .WIDTH(SUMS_WIDTH)
  ) u_accumulator (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold | ~valid_6),
    .scan_en(scan_en),
    .d      (accumulator_6),
    .q      (accumulator_7)
  );

  logic last_7;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_7 <= 1'b0;
    end else if (!hold) begin
      last_7 <= last_6;
    end
  end

  // Zero test
  logic [CODEWORDS-1:0] clean_7;

  for (genvar r = 0; r < CODEWORDS; r++) begin : g_clean
    assign clean_7[r] = ~|accumulator_7[r];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_write <= 1'b0;
      clean_flags <= '0;
    end else if (!hold) begin
      flags_write <= last_7;
      clean_flags <= last_7 ? clean_7 : 3'd0;
    end
  end

endmodule
