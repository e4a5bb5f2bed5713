// Filter entry SEC-DED (64,57) code

package rfo_ecc_pkg;

  localparam int DATA_BITS = 57;
  localparam int CHECK_BITS = 6;
  localparam int CODE_BITS = 64;

  // Hamming position of each data bit, skipping the powers of two
  function automatic logic [DATA_BITS*6-1:0] position_table();
    logic [DATA_BITS*6-1:0] table_bits;
    int index;
    table_bits = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_bits[index*6 +: 6] = 6'(position);
        index++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [DATA_BITS*6-1:0] POSITIONS = position_table();

  function automatic logic [CHECK_BITS-1:0] check_bits(logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    check = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      for (int j = 0; j < CHECK_BITS; j++) begin
        if (POSITIONS[i*6 + j]) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [CODE_BITS-1:0] ecc_encode(logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    check = check_bits(data);
    return {(^data) ^ (^check), check, data};
  endfunction

  // Syndrome in bits 5:0, overall parity in bit 6
  function automatic logic [CHECK_BITS:0] ecc_syndrome(logic [CODE_BITS-1:0] word);
    logic [CHECK_BITS-1:0] syndrome;
    syndrome = word[62:57] ^ check_bits(word[56:0]);
    return {^word, syndrome};
  endfunction

  // Data bits that a single-bit error flips
  function automatic logic [DATA_BITS-1:0] ecc_flip(logic [CHECK_BITS:0] syndrome);
    logic [DATA_BITS-1:0] flip;
    for (int i = 0; i < DATA_BITS; i++) begin
      flip[i] = syndrome[CHECK_BITS] && (syndrome[CHECK_BITS-1:0] == POSITIONS[i*6 +: 6]);
    end
    return flip;
  endfunction

  // A single-bit error in one of the data bits first to last
  function automatic logic ecc_flips_any(logic [CHECK_BITS:0] syndrome, int first, int last);
    logic flips;
    flips = 1'b0;
    for (int i = first; i <= last; i++) begin
      flips = flips | (syndrome[CHECK_BITS-1:0] == POSITIONS[i*6 +: 6]);
    end
    return syndrome[CHECK_BITS] && flips;
  endfunction

  // Census of set bits among the data bits from first up: two or more in bit 7,
  // exactly one in bit 6, and the Hamming position of that one in bits 5:0
  function automatic logic [7:0] ecc_census(logic [26:0] bits, int first);
    logic [5:0] position;
    logic one;
    logic two;
    position = '0;
    one = 1'b0;
    two = 1'b0;
    for (int i = 0; i < 27; i++) begin
      if (bits[i] && (first + i < DATA_BITS)) begin
        position = position | POSITIONS[(first + i)*6 +: 6];
      end
      two = two | (one & bits[i]);
      one = one | bits[i];
    end
    return {two, one && !two, position};
  endfunction

  function automatic logic ecc_single(logic [CHECK_BITS:0] syndrome);
    return syndrome[CHECK_BITS];
  endfunction

  function automatic logic ecc_double(logic [CHECK_BITS:0] syndrome);
    return !syndrome[CHECK_BITS] && (syndrome[CHECK_BITS-1:0] != '0);
  endfunction

endpackage
