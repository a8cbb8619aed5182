// Chase decoder for one extended Hamming (128,120) codeword a cycle.
// Stage 1 finds the weakest position of each segment, kept as its Hamming
// column, and the syndrome and parity of the hard decision. Stage 2 forms the
// syndrome of every test pattern and looks up the magnitude that a single
// correction would add, stage 3 picks the lowest metric, and stage 4 builds
// the decision word.
module chase_decoder #(
  parameter int DEPTH = fec_pkg::CHASE_DEPTH,
  parameter bit PASS2 = 1'b0,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic                  scan_en,
  input  logic [383:0]          llr,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic [127:0]          decision,
  output logic [DEPTH-1:0]      pattern,
  output logic                  correction_valid,
  output logic [6:0]            correction_position,
  output logic                  invalid,
  output logic [255:0]          reliability,
  output logic [SIDE_WIDTH-1:0] side_out
);

  localparam int PATTERNS = 1 << DEPTH;
  localparam int PAIRS = PATTERNS / 2;
  localparam int METRIC_WIDTH = $clog2(3 * DEPTH + 4);
  localparam int RANK_WIDTH = METRIC_WIDTH + 1;

  localparam logic [128*7-1:0] COLUMN = fec_pkg::COLUMN_TABLE;
  localparam logic [128*7-1:0] POSITION = fec_pkg::POSITION_TABLE;
  localparam logic [255:0] SEGMENT = fec_pkg::build_segment_table(DEPTH);

  // Table read as an AND-OR of predecoded selects, which maps to about half
  // the cells of a tree of two-input multiplexers
  function automatic logic [1:0] lookup_magnitude(input logic [127:0][1:0] table_value, input logic [6:0] key);
    logic [15:0]     low;
    logic [7:0]      high;
    logic [7:0][1:0] group;
    logic [1:0]      result;
    for (int v = 0; v < 16; v++) begin
      low[v] = key[3:0] == 4'(v);
    end
    for (int v = 0; v < 8; v++) begin
      high[v] = key[6:4] == 3'(v);
    end
    result = '0;
    for (int g = 0; g < 8; g++) begin
      group[g] = '0;
      for (int v = 0; v < 16; v++) begin
        group[g] = group[g] | (table_value[16*g+v] & {2{low[v]}});
      end
      result = result | (group[g] & {2{high[g]}});
    end
    return result;
  endfunction

  // Weakest positions, syndrome and parity
  logic [127:0]       hard_0;
  logic [255:0]       magnitude_0;
  logic [DEPTH*7-1:0] column_0;
  logic [DEPTH*2-1:0] weakest_0;
  logic [6:0]         syndrome_0;
  logic               parity_0;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      hard_0[i] = llr[3*i+2];
      magnitude_0[2*i +: 2] = llr[3*i +: 2];
    end
  end

  weakest_positions #(
    .DEPTH(DEPTH)
  ) u_weakest (
    .magnitude        (magnitude_0),
    .position         (),
    .column           (column_0),
    .weakest_magnitude(weakest_0)
  );

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      syndrome_0[b] = ^(hard_0 & fec_pkg::SYNDROME_MASKS[128*b +: 128]);
    end
  end

  assign parity_0 = ^hard_0;

  localparam int STAGE1_WIDTH = 128 + 256 + DEPTH * 7 + DEPTH * 2 + 7 + 1;

  logic [127:0]       hard_1;
  logic [255:0]       magnitude_1;
  logic [DEPTH*7-1:0] column_1;
  logic [DEPTH*2-1:0] weakest_1;
  logic [6:0]         syndrome_1;
  logic               parity_1;

  pipe_register #(
    .WIDTH(STAGE1_WIDTH)
  ) u_stage1 (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      ({hard_0, magnitude_0, column_0, weakest_0, syndrome_0, parity_0}),
    .q      ({hard_1, magnitude_1, column_1, weakest_1, syndrome_1, parity_1})
  );

  // Pattern syndromes and magnitudes
  logic [127:0][1:0]                     magnitude_by_column;
  logic [PATTERNS-1:0][6:0]              flips_1;
  logic [PATTERNS-1:0]                   pattern_valid_1;
  logic [PATTERNS-1:0][METRIC_WIDTH-1:0] base_1;
  logic [PAIRS-1:0][6:0]                 pair_syndrome_1;
  logic [PAIRS-1:0][1:0]                 pair_magnitude_1;

  always_comb begin
    for (int v = 0; v < 128; v++) begin
      magnitude_by_column[v] = magnitude_1[2*POSITION[7*v +: 7] +: 2];
    end
  end

  for (genvar t = 0; t < PATTERNS; t++) begin : g_pattern
    localparam logic [DEPTH-1:0] FLIPPED = DEPTH'(t);
    localparam bit ODD = ^FLIPPED;

    logic [6:0]              flips;
    logic [METRIC_WIDTH-1:0] base;

    always_comb begin
      flips = 7'd0;
      base = '0;
      for (int k = 0; k < DEPTH; k++) begin
        if (FLIPPED[k]) begin
          flips = flips ^ column_1[7*k +: 7];
          base = base + METRIC_WIDTH'(weakest_1[2*k +: 2]);
        end
      end
    end

    assign flips_1[t] = flips;
    assign base_1[t] = base;
    assign pattern_valid_1[t] = (parity_1 ^ ODD) | (syndrome_1 == flips_1[t]);
  end

  // Patterns t and t^1 have opposite parity, so exactly one pattern of each
  // pair needs a correction and only half of the patterns need a lookup.
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    localparam logic [DEPTH-1:0] UPPER = DEPTH'(j);
    localparam bit ODD = ^UPPER;

    logic       correct_low;
    logic [6:0] syndrome;

    // Bit 0 of the correcting pattern
    assign correct_low = ~(parity_1 ^ ODD);
    assign syndrome = syndrome_1 ^ (correct_low ? flips_1[2*j+1] : flips_1[2*j]);

    assign pair_syndrome_1[j] = syndrome;
    assign pair_magnitude_1[j] = lookup_magnitude(magnitude_by_column, syndrome);
  end

  localparam int STAGE2_WIDTH = 128 + DEPTH * 7 + PATTERNS * METRIC_WIDTH + 1 + PATTERNS + PAIRS * 9;

  logic [127:0]                          hard_2;
  logic [DEPTH*7-1:0]                    column_2;
  logic [PATTERNS-1:0][METRIC_WIDTH-1:0] base_2;
  logic                                  parity_2;
  logic [PATTERNS-1:0]                   pattern_valid_2;
  logic [PAIRS-1:0][6:0]                 pair_syndrome_2;
  logic [PAIRS-1:0][1:0]                 pair_magnitude_2;

  pipe_register #(
    .WIDTH(STAGE2_WIDTH)
  ) u_stage2 (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      ({hard_1, column_1, base_1, parity_1, pattern_valid_1, pair_syndrome_1, pair_magnitude_1}),
    .q      ({hard_2, column_2, base_2, parity_2, pattern_valid_2, pair_syndrome_2, pair_magnitude_2})
  );

  // Metrics and selection
  logic [PATTERNS-1:0][RANK_WIDTH-1:0] rank_2;
  logic [PATTERNS-1:0]                 winner_2;
  logic [DEPTH-1:0]                    pattern_2;
  logic                                correction_valid_2;
  logic [6:0]                          correction_syndrome_2;
  logic                                invalid_2;

  // A correction that undoes a flip of its own pattern yields the candidate
  // and metric of a lower pattern, which wins the tie. Adding the magnitude
  // in that case only raises the metric of a pattern that cannot win.
  for (genvar t = 0; t < PATTERNS; t++) begin : g_metric
    localparam logic [DEPTH-1:0] FLIPPED = DEPTH'(t);
    localparam bit ODD = ^FLIPPED;
    localparam int PAIR = t / 2;

    logic [1:0]              correction_magnitude;
    logic [METRIC_WIDTH-1:0] base;
    logic [METRIC_WIDTH-1:0] metric;

    assign correction_magnitude = pair_magnitude_2[PAIR];
    assign base = base_2[t];

    always_comb begin
      if (parity_2 ^ ODD) begin
        metric = base + METRIC_WIDTH'(correction_magnitude);
      end else begin
        metric = base;
      end
    end

    // An invalid pattern ranks above every valid one with its low bits
    // cleared, so a tie among invalid patterns also goes to the lower one.
    assign rank_2[t] = pattern_valid_2[t] ? {1'b0, metric} : {1'b1, METRIC_WIDTH'(0)};
  end

  // All pairs compared at once
  for (genvar t = 0; t < PATTERNS; t++) begin : g_select
    logic [PATTERNS-1:0] beats;
    for (genvar u = 0; u < PATTERNS; u++) begin : g_other
      if (u < t) begin : g_lower
        assign beats[u] = rank_2[t] < rank_2[u];
      end else if (u > t) begin : g_higher
        assign beats[u] = rank_2[t] <= rank_2[u];
      end else begin : g_self
        assign beats[u] = 1'b1;
      end
    end
    assign winner_2[t] = &beats;
  end

  always_comb begin
    pattern_2 = '0;
    correction_valid_2 = 1'b0;
    correction_syndrome_2 = '0;
    for (int t = 0; t < PATTERNS; t++) begin
      if (winner_2[t]) begin
        pattern_2 = pattern_2 | DEPTH'(t);
        correction_valid_2 = correction_valid_2 | (parity_2 ^ (^DEPTH'(t)));
        correction_syndrome_2 = correction_syndrome_2 | pair_syndrome_2[t/2];
      end
    end
  end

  // Some pattern is always valid, so the counter takes the hard decision:
  // a codeword is invalid when pattern 0 is.
  assign invalid_2 = ~pattern_valid_2[0];

  localparam int STAGE3_WIDTH = 128 + DEPTH * 7 + DEPTH + 1 + 7 + 1;

  logic [127:0]       hard_3;
  logic [DEPTH*7-1:0] column_3;
  logic [DEPTH-1:0]   pattern_3;
  logic               correction_valid_3;
  logic [6:0]         correction_syndrome_3;
  logic               invalid_3;

  pipe_register #(
    .WIDTH(STAGE3_WIDTH)
  ) u_stage3 (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      ({hard_2, column_2, pattern_2, correction_valid_2, correction_syndrome_2, invalid_2}),
    .q      ({hard_3, column_3, pattern_3, correction_valid_3, correction_syndrome_3, invalid_3})
  );

  // Decision word
  logic [DEPTH*128-1:0]    flip_by_column_3;
  logic [127:0]            correction_by_column_3;
  logic [127:0]            flip_3;
  logic [127:0]            decision_3;
  logic [6:0]              correction_position_3;

  for (genvar k = 0; k < DEPTH; k++) begin : g_flip
    assign flip_by_column_3[128*k +: 128] = pattern_3[k] ? fec_pkg::one_hot(column_3[7*k +: 7]) : 128'd0;
  end

  assign correction_by_column_3 = correction_valid_3 ? fec_pkg::one_hot(correction_syndrome_3) : 128'd0;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      flip_3[i] = flip_by_column_3[128*SEGMENT[2*i +: 2] + COLUMN[7*i +: 7]] ^ correction_by_column_3[COLUMN[7*i +: 7]];
      decision_3[i] = hard_3[i] ^ flip_3[i];
    end
  end

  assign correction_position_3 = correction_valid_3 ? fec_pkg::syndrome_position(correction_syndrome_3) : 7'd0;

  localparam int STAGE4_WIDTH = 128 + DEPTH + 1 + 7 + 1;

  pipe_register #(
    .WIDTH(STAGE4_WIDTH)
  ) u_stage4 (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      ({decision_3, pattern_3, correction_valid_3, correction_position_3, invalid_3}),
    .q      ({decision, pattern, correction_valid, correction_position, invalid})
  );

  // Pass-2 reliability
  if (PASS2) begin : g_reliability
    logic [255:0] magnitude_2;
    logic [255:0] magnitude_3;
    logic [255:0] reliability_3;

    pipe_register #(
      .WIDTH(256)
    ) u_magnitude2 (
      .clk    (clk),
      .rst    (rst),
      .hold   (hold),
      .scan_en(scan_en),
      .d      (magnitude_1),
      .q      (magnitude_2)
    );

    pipe_register #(
      .WIDTH(256)
    ) u_magnitude3 (
      .clk    (clk),
      .rst    (rst),
      .hold   (hold),
      .scan_en(scan_en),
      .d      (magnitude_2),
      .q      (magnitude_3)
    );

    always_comb begin
      for (int i = 0; i < 128; i++) begin
        reliability_3[2*i +: 2] = flip_3[i] ? 2'd0 : magnitude_3[2*i +: 2];
      end
    end

    pipe_register #(
      .WIDTH(256)
    ) u_reliability (
      .clk    (clk),
      .rst    (rst),
      .hold   (hold),
      .scan_en(scan_en),
      .d      (reliability_3),
      .q      (reliability)
    );
  end else begin : g_no_reliability
    assign reliability = '0;
  end

  // Side data
  logic [3:0][SIDE_WIDTH-1:0] side;

  always_ff @(posedge clk) begin
    if (rst) begin
      side <= '0;
    end else if (!hold) begin
      side <= {side[2:0], side_in};
    end
  end

  assign side_out = side[3];

endmodule
