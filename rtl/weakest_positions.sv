// Least reliable position of each Chase segment, ties to the lower index.
// Because magnitudes have only four values, three priority trees per segment
// look in parallel for the first position with magnitude 0, at most 1 and at
// most 2, and the lowest class that exists picks the answer. Each tree
// carries the position and its Hamming column, so users take either one.
module weakest_positions #(
  parameter int DEPTH = fec_pkg::CHASE_DEPTH
) (
  input  logic [255:0]       magnitude,
  output logic [DEPTH*7-1:0] position,
  output logic [DEPTH*7-1:0] column,
  output logic [DEPTH*2-1:0] weakest_magnitude
);

  function automatic logic [128*14-1:0] build_payload();
    logic [128*14-1:0] payload;
    for (int i = 0; i < 128; i++) begin
      payload[14*i +: 14] = {fec_pkg::hamming_column(7'(i)), 7'(i)};
    end
    return payload;
  endfunction

  localparam logic [128*14-1:0] PAYLOAD = build_payload();

  // Magnitude classes
  logic [127:0] at_most_zero;
  logic [127:0] at_most_one;
  logic [127:0] at_most_two;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      at_most_zero[i] = ~magnitude[2*i+1] & ~magnitude[2*i];
      at_most_one[i] = ~magnitude[2*i+1];
      at_most_two[i] = ~(magnitude[2*i+1] & magnitude[2*i]);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_segment
    localparam int LOW = fec_pkg::segment_low(k, DEPTH);
    localparam int HIGH = fec_pkg::segment_high(k, DEPTH);
    localparam int WIDTH = HIGH - LOW + 1;
    localparam logic [WIDTH*14-1:0] SEGMENT_PAYLOAD = PAYLOAD[14*HIGH+13:14*LOW];
    localparam logic [13:0] FIRST = PAYLOAD[14*LOW +: 14];

    logic        found_zero;
    logic        found_one;
    logic        found_two;
    logic [13:0] first_zero;
    logic [13:0] first_one;
    logic [13:0] first_two;
    logic [13:0] choice;
    logic [1:0]  minimum;

    priority_select #(
      .WIDTH        (WIDTH),
      .PAYLOAD_WIDTH(14),
      .PAYLOAD      (SEGMENT_PAYLOAD)
    ) u_zero (
      .request(at_most_zero[HIGH:LOW]),
      .found  (found_zero),
      .payload(first_zero)
    );

    priority_select #(
      .WIDTH        (WIDTH),
      .PAYLOAD_WIDTH(14),
      .PAYLOAD      (SEGMENT_PAYLOAD)
    ) u_one (
      .request(at_most_one[HIGH:LOW]),
      .found  (found_one),
      .payload(first_one)
    );

    priority_select #(
      .WIDTH        (WIDTH),
      .PAYLOAD_WIDTH(14),
      .PAYLOAD      (SEGMENT_PAYLOAD)
    ) u_two (
      .request(at_most_two[HIGH:LOW]),
      .found  (found_two),
      .payload(first_two)
    );

    // Lowest class present
    always_comb begin
      if (found_zero) begin
        choice = first_zero;
        minimum = 2'd0;
      end else if (found_one) begin
        choice = first_one;
        minimum = 2'd1;
      end else if (found_two) begin
        choice = first_two;
        minimum = 2'd2;
      end else begin
        choice = FIRST;
        minimum = 2'd3;
      end
    end

    assign weakest_magnitude[2*k +: 2] = minimum;
    assign position[7*k +: 7] = choice[6:0];
    assign column[7*k +: 7] = choice[13:7];
  end

endmodule
