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
  input  logic [4:0]   flagged_count,
  input  logic         snapshot_strobe,
  output logic [159:0] snapshot
);

  localparam int COUNTERS = 5;

  logic [1:0]                clean_count;
  logic [1:0]                invalid_count;
  logic                      frame_complete_pending;
  logic                      frame_abort_pending;
  logic [1:0]                clean_pending;
  logic [1:0]                invalid_pending;
  logic [4:0]                flagged_pending;
  logic [COUNTERS-1:0][31:0] increment;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] count_next;
  logic [COUNTERS-1:0]       count_hold;

  // Increments
  // The flag count arrives late in its cycle from the east port logic, so it
  // is registered before the 32-bit adders.
  assign clean_count = clean_write ? 2'(clean_flags[0]) + 2'(clean_flags[1]) + 2'(clean_flags[2]) : 2'd0;
  assign invalid_count = invalid_beat_valid ? 2'(invalid0) + 2'(invalid1) : 2'd0;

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
      flagged_pending <= flagged_count;
    end
  end

  assign increment[0] = 32'(frame_complete_pending);
  assign increment[1] = 32'(frame_abort_pending);
  assign increment[2] = 32'(clean_pending);
  assign increment[3] = 32'(invalid_pending);
  assign increment[4] = 32'(flagged_pending);

  // Counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign count_next[i] = count[i] + increment[i];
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
  pipe_register #(
    .WIDTH(COUNTERS * 32),
    .RESET(1'b1)
  ) u_snapshot (
    .clk    (clk),
    .rst    (rst),
    .hold   (~snapshot_strobe),
    .scan_en(scan_en),
    .d      (count),
    .q      (snapshot)
  );

endmodule
