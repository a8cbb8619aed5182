// Traffic counters of the clk domain and their snapshot registers
// The event pulses come from stage registers that stay up through held
// cycles, so they are taken into increment registers in enabled cycles only.
// Each counter adds its increment one cycle later and wraps around. A snapshot
// strobe copies all five counters at one edge, before any increment of it.
module event_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         scan_en,
  input  logic         frame_complete,
  input  logic         frame_abort,
  input  logic         clean_write,
  input  logic [2:0]   clean_flags,
  input  logic         invalid_beat_valid,
  input  logic         invalid0,
  input  logic         invalid1,
  input  logic [23:0]  east_flag,
  input  logic         east_valid,
  input  logic         snapshot_strobe,
  output logic [159:0] snapshot
);

  localparam int COUNTERS = 5;
  localparam int LOW_WIDTH = 6;

  logic [1:0]                    clean_count;
  logic [1:0]                    invalid_count;
  logic [11:0][1:0]              flag_pair;
  logic [5:0][2:0]               flag_quad;
  logic [2:0][3:0]               flag_octet;
  logic [4:0]                    flagged_count;
  logic                          frame_complete_pending;
  logic                          frame_abort_pending;
  logic [1:0]                    clean_pending;
  logic [1:0]                    invalid_pending;
  logic [4:0]                    flagged_pending;
  logic [COUNTERS-1:0][4:0]      increment;
  logic [COUNTERS-1:0][31:0]     count;
  logic [COUNTERS-1:0][31:0]     count_next;
  logic [COUNTERS-1:0][LOW_WIDTH:0] low_sum;
  logic [COUNTERS-1:0]           count_hold;

  // Event counts
  assign clean_count = clean_write ? 2'(clean_flags[0]) + 2'(clean_flags[1]) + 2'(clean_flags[2]) : 2'd0;
  assign invalid_count = invalid_beat_valid ? 2'(invalid0) + 2'(invalid1) : 2'd0;

  // Flagged symbols of the beat on the east port
  for (genvar p = 0; p < 12; p++) begin : g_flag_pair
    assign flag_pair[p] = 2'(east_flag[2*p]) + 2'(east_flag[2*p+1]);
  end

  for (genvar q = 0; q < 6; q++) begin : g_flag_quad
    assign flag_quad[q] = 3'(flag_pair[2*q]) + 3'(flag_pair[2*q+1]);
  end

  for (genvar o = 0; o < 3; o++) begin : g_flag_octet
    assign flag_octet[o] = 4'(flag_quad[2*o]) + 4'(flag_quad[2*o+1]);
  end

  assign flagged_count = 5'(flag_octet[0]) + 5'(flag_octet[1]) + 5'(flag_octet[2]);

  // Increment registers
  // east_valid is low in held cycles, so the east port beat is counted once.
  always_ff @(posedge clk) begin
    if (rst || hold) begin
      frame_complete_pending <= 1'b0;
      frame_abort_pending <= 1'b0;
      clean_pending <= 2'd0;
      invalid_pending <= 2'd0;
      flagged_pending <= 5'd0;
    end else begin
      frame_complete_pending <= frame_complete;
      frame_abort_pending <= frame_abort;
      clean_pending <= clean_count;
      invalid_pending <= invalid_count;
      flagged_pending <= east_valid ? flagged_count : 5'd0;
    end
  end

  assign increment[0] = 5'(frame_complete_pending);
  assign increment[1] = 5'(frame_abort_pending);
  assign increment[2] = 5'(clean_pending);
  assign increment[3] = 5'(invalid_pending);
  assign increment[4] = flagged_pending;

  // Counters
  // The increment is added to the low bits only. The carry out of them
  // toggles each higher bit whose lower neighbours are all ones, found by
  // reduction trees that do not wait for the carry.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign low_sum[i] = {1'b0, count[i][LOW_WIDTH-1:0]} + (LOW_WIDTH + 1)'(increment[i]);
    assign count_next[i][LOW_WIDTH-1:0] = low_sum[i][LOW_WIDTH-1:0];
    assign count_next[i][LOW_WIDTH] = count[i][LOW_WIDTH] ^ low_sum[i][LOW_WIDTH];

    for (genvar j = LOW_WIDTH + 1; j < 32; j++) begin : g_high
      assign count_next[i][j] = count[i][j] ^ (low_sum[i][LOW_WIDTH] & (&count[i][j-1:LOW_WIDTH]));
    end

    assign count_hold[i] = ~|increment[i];

    pipe_register #(
      .WIDTH(32),
      .RESET(1'b1)
    ) u_count (
      .clk    (clk),
      .rst    (rst),
      .hold   (count_hold[i]),
      .scan_en(scan_en),
      .d      (count_next[i]),
      .q      (count[i])
    );
  end

  // Snapshot registers
  // They have no reset and load only at the strobe. A reset clears the
  // acknowledge at an edge at which the ring side may still be copying them,
  // so they must not change then.
  pipe_register #(
    .WIDTH(COUNTERS * 32),
    .RESET(1'b0)
  ) u_snapshot (
    .clk    (clk),
    .rst    (1'b0),
    .hold   (~snapshot_strobe),
    .scan_en(scan_en),
    .d      (count),
    .q      (snapshot)
  );

  // Hold-register check, simulation only
  // A pending snapshot lets the ring side copy the hold registers at its
  // check edge, so in func mode they must change at a strobe and nowhere else
  // once a strobe has loaded them. scan_en opens their clock gate, so the
  // check stops while it is high and starts again at the next strobe.
  // Synthesis drops the assertion and these flops.
  logic         check_armed = 1'b0;
  logic         strobe_seen;
  logic [159:0] snapshot_seen;

  always_ff @(posedge clk) begin
    if (check_armed && !scan_en) begin
      assert (strobe_seen || snapshot == snapshot_seen)
        else $error("counter hold registers changed without a snapshot strobe");
    end
    check_armed <= !scan_en && (check_armed || snapshot_strobe);
    strobe_seen <= snapshot_strobe;
    snapshot_seen <= snapshot;
  end

endmodule
