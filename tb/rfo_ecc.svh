// Filter entry SEC-DED code

class rfo_ecc;

  // Codeword position of each data bit
  static function int data_position(int index);
    int position;
    int count;
    count = -1;
    for (position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0)
        count++;
      if (count == index)
        return position;
    end
    return -1;
  endfunction

  static function bit [5:0] check_bits(bit [56:0] data);
    bit [5:0] check;
    check = '0;
    for (int i = 0; i < 57; i++) begin
      int position;
      position = data_position(i);
      for (int j = 0; j < 6; j++)
        if (data[i] && position[j])
          check[j] = ~check[j];
    end
    return check;
  endfunction

  static function bit [63:0] encode(bit [56:0] data);
    bit [63:0] word;
    word[56:0] = data;
    word[62:57] = check_bits(data);
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Decode one word: 0 clean, 1 corrected, 2 uncorrectable
  static function int decode(bit [63:0] word, output bit [56:0] data);
    bit [5:0] syndrome;
    bit parity;
    data = word[56:0];
    syndrome = word[62:57] ^ check_bits(word[56:0]);
    parity = ^word;
    if (syndrome == 0 && !parity)
      return 0;
    if (!parity)
      return 2;
    if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) begin
      for (int i = 0; i < 57; i++)
        if (data_position(i) == int'(syndrome))
          data[i] = ~data[i];
    end
    return 1;
  endfunction

  // Data bits of a filter entry
  static function bit [56:0] entry_data(bit [35:0] line, bit owned, bit pregrant, bit [23:0] sharers);
    bit [56:0] data;
    data = '0;
    if (sharers == 0)
      return data;
    data[26:0] = line[35:9];
    data[27] = 1'b1;
    data[28] = owned;
    data[29] = pregrant;
    data[56:33] = sharers;
    return data;
  endfunction

endclass
