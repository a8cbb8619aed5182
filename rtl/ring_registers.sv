// Ring registers: identification, flag threshold, snapshot and counter copies
// THRESHOLD is sent to the clk domain again whenever its crossing is idle, so
// the clk copy recovers from a reset of either domain. A snapshot keeps the
// busy bit set until its crossing has returned the counters and gone idle,
// and the counter copies read as zero while busy is set.
module ring_registers (
  input  logic         ring_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   access_address,
  input  logic         access_write,
  input  logic [7:0]   access_write_data,
  output logic [7:0]   access_read_data,
  input  logic         threshold_ready,
  output logic         threshold_start,
  output logic [2:0]   threshold_send,
  input  logic         snapshot_ready,
  input  logic         snapshot_taken,
  output logic         snapshot_start,
  input  logic [159:0] snapshot_counts
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDRESS_COUNTERS_LOW = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTERS_HIGH = 8'h23;
  localparam logic [7:0] IDENTIFICATION = 8'hA5;
  localparam logic [2:0] THRESHOLD_RESET = 3'd2;

  logic [2:0]          threshold;
  logic                snapshot_write;
  logic                snapshot_busy;
  logic                snapshot_requested;
  logic [19:0][7:0]    counter_copy;
  logic [4:0]          counter_offset;

  // Threshold
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
    end else if (access_write && access_address == ADDRESS_THRESHOLD) begin
      threshold <= access_write_data[2:0];
    end
  end

  // The send register has no reset, so a ring reset never changes the data
  // of a transfer that the clk domain may be taking.
  assign threshold_start = threshold_ready;

  always_ff @(posedge ring_clk) begin
    if (threshold_start) begin
      threshold_send <= threshold;
    end
  end

  // Snapshot request
  // A write while busy is merged with the pending request. Busy clears when
  // the crossing is ready again after taking the request.
  assign snapshot_write = access_write & (access_address == ADDRESS_SNAPSHOT) & access_write_data[0];
  assign snapshot_start = (snapshot_busy | snapshot_write) & ~snapshot_requested;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      snapshot_busy <= 1'b0;
      snapshot_requested <= 1'b0;
    end else begin
      if (snapshot_write) begin
        snapshot_busy <= 1'b1;
      end
      if (snapshot_start && snapshot_ready) begin
        snapshot_requested <= 1'b1;
      end
      if (snapshot_requested && snapshot_ready) begin
        snapshot_busy <= 1'b0;
        snapshot_requested <= 1'b0;
      end
    end
  end

  // Counter copies
  // They load at the crossing's check edge, at which the hold registers have
  // stood still for several clk cycles whatever reset came before.
  pipe_register #(
    .WIDTH(160),
    .RESET(1'b1)
  ) u_counter_copy (
    .clk    (ring_clk),
    .rst    (rst),
    .hold   (~snapshot_taken),
    .scan_en(scan_en),
    .d      (snapshot_counts),
    .q      (counter_copy)
  );

  // Read data
  assign counter_offset = access_address[4:0] - ADDRESS_COUNTERS_LOW[4:0];

  always_comb begin
    access_read_data = 8'd0;
    if (access_address == ADDRESS_ID) begin
      access_read_data = IDENTIFICATION;
    end else if (access_address == ADDRESS_THRESHOLD) begin
      access_read_data = {5'd0, threshold};
    end else if (access_address == ADDRESS_SNAPSHOT) begin
      access_read_data = {7'd0, snapshot_busy};
    end else if (access_address >= ADDRESS_COUNTERS_LOW && access_address <= ADDRESS_COUNTERS_HIGH && !snapshot_busy) begin
      access_read_data = counter_copy[counter_offset];
    end
  end

endmodule
