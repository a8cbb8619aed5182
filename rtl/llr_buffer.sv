// Channel LLR delay line of 2K+3 enabled cycles in six single-port macros
// The phase toggles in every enabled cycle. An even phase writes the pair
// (staged older beat, current beat) at the write pointer, and an odd phase
// reads the pair written K entries earlier. Both beats of a read pair are
// captured in the cycle after the read whatever the hold, then the older beat
// goes to the output register and the newer one waits one enabled cycle.
module llr_buffer #(
  parameter int K = fec_pkg::BUFFER_ENTRIES_DELAY
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         scan_en,
  input  logic [767:0] llr_in,
  output logic [767:0] llr_out
);

  localparam int BANKS = 6;
  localparam logic [5:0] READ_POINTER_RESET = 6'(64 + 1 - K);

  logic                   phase;
  logic [5:0]             write_pointer;
  logic [5:0]             read_pointer;
  logic                   chip_enable;
  logic [5:0]             address;
  logic                   write_enable;
  logic                   read_last;
  logic                   odd_hold;
  logic [767:0]           staged;
  logic [767:0]           pair_codeword0;
  logic [767:0]           pair_codeword1;
  logic [BANKS-1:0][255:0] write_data;
  logic [BANKS-1:0][255:0] read_data;
  logic [BANKS-1:0][255:0] captured;
  logic [767:0]           captured_codeword0;
  logic [767:0]           captured_codeword1;
  logic [767:0]           older;
  logic [767:0]           newer;
  logic [767:0]           waiting;
  logic [767:0]           output_next;

  // Phase and pointers
  // The macro address and write enable are registered one cycle ahead, so
  // the macro pins are driven straight from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer <= READ_POINTER_RESET;
      address <= 6'd0;
      write_enable <= 1'b1;
    end else if (!hold) begin
      phase <= ~phase;
      write_enable <= phase;
      if (phase) begin
        read_pointer <= read_pointer + 6'd1;
        address <= write_pointer;
      end else begin
        write_pointer <= write_pointer + 6'd1;
        address <= read_pointer;
      end
    end
  end

  // Macro controls
  // The chip enable is low in held cycles, in scan shift and in reset, so no
  // access takes place while the block stands still.
  assign chip_enable = ~hold & ~scan_en & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else begin
      read_last <= chip_enable & ~write_enable;
    end
  end

  // Older beat staging
  assign odd_hold = hold | ~phase;

  pipe_register #(
    .WIDTH(768)
  ) u_staged (
    .clk    (clk),
    .rst    (rst),
    .hold   (odd_hold),
    .scan_en(scan_en),
    .d      (llr_in),
    .q      (staged)
  );

  // Banks
  // Banks 0 to 2 take codeword 0 of both beats, banks 3 to 5 codeword 1.
  assign pair_codeword0 = {llr_in[383:0], staged[383:0]};
  assign pair_codeword1 = {llr_in[767:384], staged[767:384]};

  for (genvar b = 0; b < 3; b++) begin : g_write_data
    assign write_data[b] = pair_codeword0[256*b +: 256];
    assign write_data[b+3] = pair_codeword1[256*b +: 256];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_64x256 u_sram (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data[b]),
      .read_data   (read_data[b])
    );
  end

  // Read capture
  // These registers load in the cycle after every read, held or not, because
  // the macro output is lost after a cycle with the chip enable low.
  pipe_register #(
    .WIDTH(BANKS * 256)
  ) u_captured (
    .clk    (clk),
    .rst    (rst),
    .hold   (~read_last),
    .scan_en(scan_en),
    .d      (read_data),
    .q      (captured)
  );

  assign captured_codeword0 = {captured[2], captured[1], captured[0]};
  assign captured_codeword1 = {captured[5], captured[4], captured[3]};
  assign older = {captured_codeword1[383:0], captured_codeword0[383:0]};
  assign newer = {captured_codeword1[767:384], captured_codeword0[767:384]};

  // Newer beat wait
  pipe_register #(
    .WIDTH(768)
  ) u_waiting (
    .clk    (clk),
    .rst    (rst),
    .hold   (odd_hold),
    .scan_en(scan_en),
    .d      (newer),
    .q      (waiting)
  );

  // Output register
  assign output_next = phase ? older : waiting;

  pipe_register #(
    .WIDTH(768)
  ) u_output (
    .clk    (clk),
    .rst    (rst),
    .hold   (hold),
    .scan_en(scan_en),
    .d      (output_next),
    .q      (llr_out)
  );

endmodule
