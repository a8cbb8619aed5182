// Reuss-FEC top: two-pass Chase decoding with Reed-Solomon syndrome feedback
module reuss_fec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         ring_scan_in,
  output logic         ring_scan_out,
  input  logic [767:0] west_llr,
  input  logic         west_valid,
  input  logic         west_hold,
  output logic [239:0] east_data,
  output logic [23:0]  east_flag,
  output logic         east_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  localparam int DEPTH = fec_pkg::CHASE_DEPTH;
  localparam logic [2:0] THRESHOLD_RESET = 3'd2;

  // Hold copy groups
  localparam int HOLD_PASS1_CODEWORD0 = 1;
  localparam int HOLD_PASS1_CODEWORD1 = 2;
  localparam int HOLD_SYNDROME = 3;
  localparam int HOLD_BUFFER = 4;
  localparam int HOLD_UPDATE = 5;
  localparam int HOLD_PASS2_CODEWORD0 = 6;
  localparam int HOLD_PASS2_CODEWORD1 = 7;

  logic               clk_reset_released;
  logic               rst;
  logic               ring_reset_released;
  logic               ring_rst;

  logic [7:0]         hold_copy;
  logic [767:0]       input_llr;
  logic               input_valid;
  logic               input_start;
  logic               input_last;
  logic               input_abort;

  logic [127:0]       pass1_decision0;
  logic [DEPTH-1:0]   pass1_pattern0;
  logic               pass1_correction_valid0;
  logic [6:0]         pass1_correction_position0;
  logic               pass1_invalid0;
  logic [2:0]         pass1_framing;
  logic [127:0]       pass1_decision1;
  logic [DEPTH-1:0]   pass1_pattern1;
  logic               pass1_correction_valid1;
  logic [6:0]         pass1_correction_position1;
  logic               pass1_invalid1;
  logic               pass1_valid;
  logic               pass1_start;
  logic               pass1_last;

  logic               flags_write;
  logic [2:0]         clean_flags;

  logic               entry_valid;
  logic               entry_start;
  logic [2:0]         entry_flags;
  logic [DEPTH-1:0]   entry_pattern0;
  logic               entry_correction_valid0;
  logic [6:0]         entry_correction_position0;
  logic [DEPTH-1:0]   entry_pattern1;
  logic               entry_correction_valid1;
  logic [6:0]         entry_correction_position1;
  logic [767:0]       buffer_llr;

  logic [767:0]       updated_llr;
  logic               updated_valid;

  logic [127:0]       pass2_decision0;
  logic [255:0]       pass2_reliability0;
  logic               pass2_valid;
  logic [127:0]       pass2_decision1;
  logic [255:0]       pass2_reliability1;

  logic [159:0]       snapshot_counts;
  logic [7:0]         access_address;
  logic               access_write;
  logic [7:0]         access_write_data;
  logic [7:0]         access_read_data;
  logic               threshold_ready;
  logic               threshold_start;
  logic [2:0]         threshold_send;
  logic               threshold_strobe;
  logic [2:0]         threshold;
  logic               snapshot_ready;
  logic               snapshot_start;
  logic               snapshot_taken;
  logic               snapshot_strobe;

  // Reset synchronizers
  sync_cell u_clk_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (clk_reset_released)
  );

  assign rst = ~clk_reset_released;

  sync_cell u_ring_reset_sync (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_reset_released)
  );

  assign ring_rst = ~ring_reset_released;

  // Scan ports, stitched in layout
  assign scan_out = '0;
  assign ring_scan_out = 1'b0;

  // Input stage
  fec_input #(
    .HOLD_COPIES(8)
  ) u_input (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .west_llr   (west_llr),
    .west_valid (west_valid),
    .west_hold  (west_hold),
    .hold_copy  (hold_copy),
    .llr        (input_llr),
    .beat_valid (input_valid),
    .frame_start(input_start),
    .frame_last (input_last),
    .abort      (input_abort)
  );

  // Pass 1
  // The side field of codeword 0 carries the framing bits to the decision stage.
  chase_decoder #(
    .DEPTH     (DEPTH),
    .PASS2     (1'b0),
    .SIDE_WIDTH(3)
  ) u_pass1_cw0 (
    .clk                (clk),
    .rst                (rst),
    .hold               (hold_copy[HOLD_PASS1_CODEWORD0]),
    .scan_en            (scan_en),
    .llr                (input_llr[383:0]),
    .side_in            ({input_last, input_start, input_valid}),
    .decision           (pass1_decision0),
    .pattern            (pass1_pattern0),
    .correction_valid   (pass1_correction_valid0),
    .correction_position(pass1_correction_position0),
    .invalid            (pass1_invalid0),
    .reliability        (),
    .side_out           (pass1_framing)
  );

  chase_decoder #(
    .DEPTH     (DEPTH),
    .PASS2     (1'b0),
    .SIDE_WIDTH(1)
  ) u_pass1_cw1 (
    .clk                (clk),
    .rst                (rst),
    .hold               (hold_copy[HOLD_PASS1_CODEWORD1]),
    .scan_en            (scan_en),
    .llr                (input_llr[767:384]),
    .side_in            (1'b0),
    .decision           (pass1_decision1),
    .pattern            (pass1_pattern1),
    .correction_valid   (pass1_correction_valid1),
    .correction_position(pass1_correction_position1),
    .invalid            (pass1_invalid1),
    .reliability        (),
    .side_out           ()
  );

  assign {pass1_last, pass1_start, pass1_valid} = pass1_framing;

  // Syndromes and clean flags
  rs_syndrome u_syndrome (
    .clk        (clk),
    .rst        (rst),
    .hold       (hold_copy[HOLD_SYNDROME]),
    .scan_en    (scan_en),
    .data       ({pass1_decision1[119:0], pass1_decision0[119:0]}),
    .beat_valid (pass1_valid),
    .frame_start(pass1_start),
    .frame_last (pass1_last),
    .flags_write(flags_write),
    .clean_flags(clean_flags)
  );

  // Decision record
  decision_record #(
    .DEPTH(DEPTH)
  ) u_record (
    .clk                       (clk),
    .rst                       (rst),
    .hold                      (hold_copy[HOLD_SYNDROME]),
    .scan_en                   (scan_en),
    .valid                     (pass1_valid),
    .start                     (pass1_start),
    .pattern0                  (pass1_pattern0),
    .correction_valid0         (pass1_correction_valid0),
    .correction_position0      (pass1_correction_position0),
    .pattern1                  (pass1_pattern1),
    .correction_valid1         (pass1_correction_valid1),
    .correction_position1      (pass1_correction_position1),
    .flags_write               (flags_write),
    .clean_flags               (clean_flags),
    .entry_valid               (entry_valid),
    .entry_start               (entry_start),
    .entry_flags               (entry_flags),
    .entry_pattern0            (entry_pattern0),
    .entry_correction_valid0   (entry_correction_valid0),
    .entry_correction_position0(entry_correction_position0),
    .entry_pattern1            (entry_pattern1),
    .entry_correction_valid1   (entry_correction_valid1),
    .entry_correction_position1(entry_correction_position1)
  );

  // LLR buffer
  llr_buffer u_llr_buffer (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold_copy[HOLD_BUFFER]),
    .scan_en(scan_en),
    .llr_in (input_llr),
    .llr_out(buffer_llr)
  );

  // Reliability update
  reliability_update #(
    .DEPTH(DEPTH)
  ) u_update (
    .clk                       (clk),
    .rst                       (rst),
    .hold                      (hold_copy[HOLD_UPDATE]),
    .scan_en                   (scan_en),
    .llr                       (buffer_llr),
    .entry_valid               (entry_valid),
    .entry_start               (entry_start),
    .entry_flags               (entry_flags),
    .entry_pattern0            (entry_pattern0),
    .entry_correction_valid0   (entry_correction_valid0),
    .entry_correction_position0(entry_correction_position0),
    .entry_pattern1            (entry_pattern1),
    .entry_correction_valid1   (entry_correction_valid1),
    .entry_correction_position1(entry_correction_position1),
    .llr_updated               (updated_llr),
    .valid                     (updated_valid)
  );

  // Pass 2
  chase_decoder #(
    .DEPTH     (DEPTH),
    .PASS2     (1'b1),
    .SIDE_WIDTH(1)
  ) u_pass2_cw0 (
    .clk                (clk),
    .rst                (rst),
    .hold               (hold_copy[HOLD_PASS2_CODEWORD0]),
    .scan_en            (scan_en),
    .llr                (updated_llr[383:0]),
    .side_in            (updated_valid),
    .decision           (pass2_decision0),
    .pattern            (),
    .correction_valid   (),
    .correction_position(),
    .invalid            (),
    .reliability        (pass2_reliability0),
    .side_out           (pass2_valid)
  );

  chase_decoder #(
    .DEPTH     (DEPTH),
    .PASS2     (1'b1),
    .SIDE_WIDTH(1)
  ) u_pass2_cw1 (
    .clk                (clk),
    .rst                (rst),
    .hold               (hold_copy[HOLD_PASS2_CODEWORD1]),
    .scan_en            (scan_en),
    .llr                (updated_llr[767:384]),
    .side_in            (1'b0),
    .decision           (pass2_decision1),
    .pattern            (),
    .correction_valid   (),
    .correction_position(),
    .invalid            (),
    .reliability        (pass2_reliability1),
    .side_out           ()
  );

  // East port
  fec_output u_output (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold_copy[HOLD_PASS2_CODEWORD1]),
    .scan_en      (scan_en),
    .decision0    (pass2_decision0),
    .decision1    (pass2_decision1),
    .reliability0 (pass2_reliability0),
    .reliability1 (pass2_reliability1),
    .valid        (pass2_valid),
    .threshold    (threshold),
    .east_data    (east_data),
    .east_flag    (east_flag),
    .east_valid   (east_valid)
  );

  // Counters
  event_counters u_counters (
    .clk               (clk),
    .rst               (rst),
    .hold              (hold_copy[HOLD_PASS2_CODEWORD1]),
    .scan_en           (scan_en),
    .frame_complete    (input_last),
    .frame_abort       (input_abort),
    .clean_write       (flags_write),
    .clean_flags       (clean_flags),
    .invalid_beat_valid(pass1_valid),
    .invalid0          (pass1_invalid0),
    .invalid1          (pass1_invalid1),
    .east_flag         (east_flag),
    .east_valid        (east_valid),
    .snapshot_strobe   (snapshot_strobe),
    .snapshot          (snapshot_counts)
  );

  // Register ring
  ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .rst              (ring_rst),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data)
  );

  ring_registers u_ring_registers (
    .ring_clk         (ring_clk),
    .rst              (ring_rst),
    .scan_en          (scan_en),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .threshold_ready  (threshold_ready),
    .threshold_start  (threshold_start),
    .threshold_send   (threshold_send),
    .snapshot_ready   (snapshot_ready),
    .snapshot_taken   (snapshot_taken),
    .snapshot_start   (snapshot_start),
    .snapshot_counts  (snapshot_counts)
  );

  // Crossings
  cdc_handshake u_threshold_crossing (
    .src_clk   (ring_clk),
    .src_rst   (ring_rst),
    .src_start (threshold_start),
    .src_ready (threshold_ready),
    .src_taken (),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_strobe(threshold_strobe)
  );

  cdc_handshake u_snapshot_crossing (
    .src_clk   (ring_clk),
    .src_rst   (ring_rst),
    .src_start (snapshot_start),
    .src_ready (snapshot_ready),
    .src_taken (snapshot_taken),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_strobe(snapshot_strobe)
  );

  // Snapshot copy check, simulation only
  // At a ring_clk edge that loads the counter copies in func mode, the hold
  // registers must hold what they held before the last clk edge, so that no
  // path from them can be in flight. The check starts at a ring reset and
  // stops while scan_en is high. Synthesis drops the assertion and these
  // flops.
  logic         copy_check_armed = 1'b0;
  logic [159:0] snapshot_counts_before;

  always_ff @(posedge clk) begin
    snapshot_counts_before <= snapshot_counts;
  end

  always_ff @(posedge ring_clk) begin
    if (copy_check_armed && !scan_en && snapshot_taken) begin
      assert (snapshot_counts == snapshot_counts_before)
        else $error("counter copies loaded within one clk cycle of a change of the hold registers");
    end
    copy_check_armed <= !scan_en && (copy_check_armed || ring_rst);
  end

  // Threshold copy of the clk domain
  // It never stops for hold, like the crossing that loads it.
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
    end else if (threshold_strobe) begin
      threshold <= threshold_send;
    end
  end

endmodule
