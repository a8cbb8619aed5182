// Four-phase request and acknowledge between two asynchronous clocks
// The source raises the request, the destination strobes once when it sees it
// and acknowledges, and the source drops the request when the acknowledge
// arrives. Two edges later the source checks that the acknowledge was still
// up when it dropped the request. If it was, src_taken is high at that edge
// and the source takes the destination's response then. If it was not, the
// request is raised again. After a destination reset the destination may
// strobe again as long as it still sees the request, but that ends within a
// few destination cycles of the request dropping, long before the check.
module cdc_handshake (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_start,
  output logic src_ready,
  output logic src_taken,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_strobe
);

  logic       request;
  logic       src_done;
  logic       acknowledge;
  logic       request_sync;
  logic       acknowledge_sync;
  logic [1:0] settle;
  logic       confirm_first;
  logic       confirm_second;

  // Source side
  sync_cell u_acknowledge_sync (
    .clk(src_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // The synchronizer has no reset, so it is given two cycles after a reset
  // before its output counts.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign src_ready = settle[1] & ~request & ~confirm_first & ~confirm_second & ~acknowledge_sync;
  assign src_done = request & acknowledge_sync;
  assign src_taken = confirm_second & acknowledge_sync;

  // A destination reset while the response is captured clears the
  // acknowledge, which the source sees two cycles later. The request is then
  // raised again instead of going idle.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      confirm_first <= 1'b0;
      confirm_second <= 1'b0;
    end else begin
      confirm_first <= src_done;
      confirm_second <= confirm_first;
      if (src_done) begin
        request <= 1'b0;
      end else if (confirm_second) begin
        request <= ~acknowledge_sync;
      end else if (src_start && src_ready) begin
        request <= 1'b1;
      end
    end
  end

  // Destination side
  sync_cell u_request_sync (
    .clk(dst_clk),
    .d  (request),
    .q  (request_sync)
  );

  assign dst_strobe = request_sync & ~acknowledge & ~dst_rst;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

endmodule
