// Register ring node
// A packet is a run of four valid bytes (command, hop count, address, data)
// after a low cycle of ring_in_valid. The node passes each byte of a run one
// cycle later with the hop count decremented, and the node that receives hop
// count 0 executes a read or write on the data byte.
module ring_node (
  input  logic       ring_clk,
  input  logic       rst,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic [7:0] access_address,
  output logic       access_write,
  output logic [7:0] access_write_data,
  input  logic [7:0] access_read_data
);

  localparam logic [7:0] COMMAND_READ = 8'd1;
  localparam logic [7:0] COMMAND_WRITE = 8'd2;

  logic       armed;
  logic [2:0] byte_index;
  logic       pass;
  logic       command_read;
  logic       command_write;
  logic       hop_zero;
  logic       execute_read;
  logic [7:0] byte_out;

  // Packet framing
  // After its reset the node waits for a low cycle, so it never joins a run
  // in the middle. Bytes past the fourth of a run are dropped.
  assign pass = ring_in_valid & armed & ~byte_index[2];

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      armed <= 1'b0;
      byte_index <= 3'd0;
    end else if (!ring_in_valid) begin
      armed <= 1'b1;
      byte_index <= 3'd0;
    end else if (!byte_index[2]) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // Header fields
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      command_read <= 1'b0;
      command_write <= 1'b0;
      hop_zero <= 1'b0;
      access_address <= 8'd0;
    end else if (pass) begin
      case (byte_index)
        3'd0: begin
          command_read <= (ring_in_data == COMMAND_READ);
          command_write <= (ring_in_data == COMMAND_WRITE);
        end
        3'd1: begin
          hop_zero <= (ring_in_data == 8'd0);
        end
        3'd2: begin
          access_address <= ring_in_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Execution on the data byte
  assign access_write = pass & (byte_index == 3'd3) & hop_zero & command_write;
  assign access_write_data = ring_in_data;
  assign execute_read = (byte_index == 3'd3) & hop_zero & command_read;

  always_comb begin
    byte_out = ring_in_data;
    if (byte_index == 3'd1) begin
      byte_out = ring_in_data - 8'd1;
    end else if (execute_read) begin
      byte_out = access_read_data;
    end
  end

  // Ring output
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= pass;
      ring_out_data <= pass ? byte_out : 8'd0;
    end
  end

endmodule
