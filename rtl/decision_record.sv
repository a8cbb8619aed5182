// Pass-1 decision record, carried in flops alongside the LLR buffer
// Every enabled cycle shifts the entries one stage, from the pass-1 decision
// stage (t+5) to the record output (t+78). The clean flags of a complete frame
// arrive with its last beat at t+8, when the entry of its first beat is 70
// stages deep, and are written into the next stage at that edge.
module decision_record #(
  parameter int DEPTH = fec_pkg::CHASE_DEPTH,
  parameter int K = fec_pkg::BUFFER_ENTRIES_DELAY
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             scan_en,
  input  logic             valid,
  input  logic             start,
  input  logic [DEPTH-1:0] pattern0,
  input  logic             correction_valid0,
  input  logic [6:0]       correction_position0,
  input  logic [DEPTH-1:0] pattern1,
  input  logic             correction_valid1,
  input  logic [6:0]       correction_position1,
  input  logic             flags_write,
  input  logic [2:0]       clean_flags,
  output logic             entry_valid,
  output logic             entry_start,
  output logic [2:0]       entry_flags,
  output logic [DEPTH-1:0] entry_pattern0,
  output logic             entry_correction_valid0,
  output logic [6:0]       entry_correction_position0,
  output logic [DEPTH-1:0] entry_pattern1,
  output logic             entry_correction_valid1,
  output logic [6:0]       entry_correction_position1
);

  // Stage plan
  // Stage s holds the entry in cycle t+5+s. The flags are written into
  // FLAGS_STAGE at the end of cycle F+75 for a frame starting at F.
  localparam int ENTRY_CYCLE = 5;
  localparam int FLAGS_CYCLE = 8;
  localparam int FRAME_BEATS = 68;
  localparam int STAGES = 2 * K - 1;
  localparam int FLAGS_STAGE = FRAME_BEATS - 1 + FLAGS_CYCLE - ENTRY_CYCLE + 1;
  localparam int FLAG_STAGES = STAGES - FLAGS_STAGE + 1;
  localparam int DATA_WIDTH = 2 * (DEPTH + 8);

  logic [DATA_WIDTH-1:0]             entry_data;
  logic [STAGES-1:0][DATA_WIDTH-1:0] data_stage;
  logic [STAGES-1:0][DATA_WIDTH-1:0] data_next;
  logic [STAGES-1:0][1:0]            control_stage;
  logic [STAGES-1:0][1:0]            control_next;
  logic [FLAG_STAGES-1:0][2:0]       flag_stage;
  logic [DATA_WIDTH-1:0]             output_data;

  // Decisions
  assign entry_data = {pattern1, correction_valid1, correction_position1, pattern0, correction_valid0, correction_position0};
  assign data_next = {data_stage[STAGES-2:0], entry_data};

  pipe_register #(
    .WIDTH(STAGES * DATA_WIDTH)
  ) u_data (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      (data_next),
    .q      (data_stage)
  );

  // Valid and frame start
  assign control_next = {control_stage[STAGES-2:0], valid, start};

  pipe_register #(
    .WIDTH(STAGES * 2),
    .RESET(1'b1)
  ) u_control (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      (control_next),
    .q      (control_stage)
  );

  // Clean flags
  // Only the last stages carry flags, since every entry enters with none.
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_stage <= '0;
    end else if (!hold) begin
      flag_stage[0] <= flags_write ? clean_flags : 3'b000;
      for (int s = 1; s < FLAG_STAGES; s++) begin
        flag_stage[s] <= flag_stage[s-1];
      end
    end
  end

  // Record output
  assign output_data = data_stage[STAGES-1];
  assign entry_valid = control_stage[STAGES-1][1];
  assign entry_start = control_stage[STAGES-1][0];
  assign entry_flags = flag_stage[FLAG_STAGES-1];
  assign {entry_pattern1, entry_correction_valid1, entry_correction_position1, entry_pattern0, entry_correction_valid0, entry_correction_position0} = output_data;

endmodule
