// Constants and code tables of the Reuss-FEC units
package fec_pkg;

  localparam int CHASE_DEPTH = 3;
  localparam int LATENCY = 85;
  localparam int BUFFER_ENTRIES_DELAY = 37;

  localparam int CODEWORD_BITS = 128;
  localparam int RS_CODEWORDS = 3;
  localparam int RS_ROOTS = 4;

  // Hamming columns
  // Position 127 gets column 0, which makes the map from positions to
  // columns a bijection. A zero syndrome with odd parity then points at
  // position 127 like any other syndrome points at its position.
  function automatic logic [128*7-1:0] build_column_table();
    logic [128*7-1:0] table_value;
    int position;
    table_value = '0;
    position = 0;
    for (int value = 1; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        table_value[7*position +: 7] = 7'(value);
        position++;
      end
    end
    for (int j = 0; j < 7; j++) begin
      table_value[7*(120+j) +: 7] = 7'(1 << j);
    end
    return table_value;
  endfunction

  function automatic logic [128*7-1:0] build_position_table();
    logic [128*7-1:0] column_table;
    logic [128*7-1:0] table_value;
    column_table = build_column_table();
    table_value = '0;
    for (int position = 0; position < 128; position++) begin
      table_value[7*column_table[7*position +: 7] +: 7] = 7'(position);
    end
    return table_value;
  endfunction

  localparam logic [128*7-1:0] COLUMN_TABLE = build_column_table();
  localparam logic [128*7-1:0] POSITION_TABLE = build_position_table();

  // Positions whose column has bit b set, in bits 128*b to 128*b+127
  function automatic logic [7*128-1:0] build_syndrome_masks();
    logic [128*7-1:0] column_table;
    logic [7*128-1:0] masks;
    column_table = build_column_table();
    for (int b = 0; b < 7; b++) begin
      for (int i = 0; i < 128; i++) begin
        masks[128*b+i] = column_table[7*i+b];
      end
    end
    return masks;
  endfunction

  localparam logic [7*128-1:0] SYNDROME_MASKS = build_syndrome_masks();

  function automatic logic [6:0] hamming_column(input logic [6:0] position);
    return COLUMN_TABLE[7*position +: 7];
  endfunction

  function automatic logic [6:0] syndrome_position(input logic [6:0] syndrome);
    return POSITION_TABLE[7*syndrome +: 7];
  endfunction

  // Seven-bit one-hot decode from two predecoded groups
  function automatic logic [127:0] one_hot(input logic [6:0] value);
    logic [7:0]   low;
    logic [15:0]  high;
    logic [127:0] decoded;
    for (int v = 0; v < 8; v++) begin
      low[v] = value[2:0] == 3'(v);
    end
    for (int v = 0; v < 16; v++) begin
      high[v] = value[6:3] == 4'(v);
    end
    for (int v = 0; v < 128; v++) begin
      decoded[v] = low[v % 8] & high[v / 8];
    end
    return decoded;
  endfunction

  // Chase segments
  function automatic int segment_low(input int segment, input int depth);
    return (CODEWORD_BITS * segment) / depth;
  endfunction

  function automatic int segment_high(input int segment, input int depth);
    return (CODEWORD_BITS * (segment + 1)) / depth - 1;
  endfunction

  function automatic int segment_of(input int position, input int depth);
    int segment;
    segment = 0;
    for (int k = 1; k < depth; k++) begin
      if (position >= segment_low(k, depth)) begin
        segment = k;
      end
    end
    return segment;
  endfunction

  // Segment of every position, two bits each
  function automatic logic [255:0] build_segment_table(input int depth);
    logic [255:0] table_value;
    for (int i = 0; i < 128; i++) begin
      table_value[2*i +: 2] = 2'(segment_of(i, depth));
    end
    return table_value;
  endfunction

  // GF(2^10) with x^10 + x^3 + 1
  function automatic logic [9:0] gf_times_alpha(input logic [9:0] value);
    logic [9:0] product;
    product = {value[8:0], 1'b0};
    product[0] = product[0] ^ value[9];
    product[3] = product[3] ^ value[9];
    return product;
  endfunction

  function automatic logic [9:0] gf_alpha_power(input int exponent);
    logic [9:0] power;
    power = 10'd1;
    for (int e = 0; e < exponent; e++) begin
      power = gf_times_alpha(power);
    end
    return power;
  endfunction

  // Product with the constant alpha^exponent. Each product bit is the XOR
  // of the value bits picked by a constant mask, so synthesis sees a plain
  // XOR network without cancelling terms.
  function automatic logic [9:0] gf_times_alpha_power(input logic [9:0] value, input int exponent);
    logic [9:0] product;
    logic [9:0] term;
    product = '0;
    term = gf_alpha_power(exponent);
    for (int i = 0; i < 10; i++) begin
      product = product ^ (value[i] ? term : 10'd0);
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

endpackage
