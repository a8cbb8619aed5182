// Constant payload of the lowest set request, found by a binary tree
module priority_select #(
  parameter int WIDTH = 43,
  parameter int PAYLOAD_WIDTH = 7,
  parameter logic [WIDTH*PAYLOAD_WIDTH-1:0] PAYLOAD = '0
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [PAYLOAD_WIDTH-1:0] payload
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // Node n of level l sits at index l * LEAVES + n
  logic [(LEVELS+1)*LEAVES-1:0]               node_found;
  logic [(LEVELS+1)*LEAVES*PAYLOAD_WIDTH-1:0] node_payload;

  // Lower half wins
  always_comb begin
    node_found = '0;
    node_payload = '0;
    for (int i = 0; i < WIDTH; i++) begin
      node_found[i] = request[i];
      node_payload[PAYLOAD_WIDTH*i +: PAYLOAD_WIDTH] = PAYLOAD[PAYLOAD_WIDTH*i +: PAYLOAD_WIDTH];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < LEAVES / 2; node++) begin
        int low_child;
        int parent;
        low_child = (level - 1) * LEAVES + 2 * node;
        parent = level * LEAVES + node;
        if (node < (LEAVES >> level)) begin
          node_found[parent] = node_found[low_child] | node_found[low_child+1];
          if (node_found[low_child]) begin
            node_payload[PAYLOAD_WIDTH*parent +: PAYLOAD_WIDTH] = node_payload[PAYLOAD_WIDTH*low_child +: PAYLOAD_WIDTH];
          end else begin
            node_payload[PAYLOAD_WIDTH*parent +: PAYLOAD_WIDTH] = node_payload[PAYLOAD_WIDTH*(low_child+1) +: PAYLOAD_WIDTH];
          end
        end
      end
    end
  end

  assign found = node_found[LEVELS*LEAVES];
  assign payload = node_payload[PAYLOAD_WIDTH*LEVELS*LEAVES +: PAYLOAD_WIDTH];

endmodule
