// Pipeline operations, tracker states and filter entry fields

package rfo_pipe_pkg;

  import rfo_pkg::*;

  typedef enum logic [2:0] {
    OP_LOOKUP           = 3'd0,
    OP_ACK_INVALIDATION = 3'd1,
    OP_ACK_RELEASE      = 3'd2,
    OP_ACK_GRANT        = 3'd3,
    OP_EXPIRY           = 3'd4,
    OP_DIAG_READ        = 3'd5,
    OP_DIAG_WRITE       = 3'd6
  } op_type_t;

  // An internal operation carries its set in line[8:0]
  typedef struct packed {
    op_type_t op;
    source_t source;
    logic [2:0] slot;
    lookup_t lookup;
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0] way;
  } operation_t;

  typedef enum logic [2:0] {
    ENTRY_HINT   = 3'd0,
    ENTRY_STORE  = 3'd1,
    ENTRY_SNOOP  = 3'd2,
    ENTRY_EVICT  = 3'd3,
    ENTRY_VICTIM = 3'd4
  } entry_kind_t;

  typedef enum logic [1:0] {
    PHASE_COUNTING  = 2'd0,
    PHASE_GRANTED   = 2'd1,
    PHASE_RELEASING = 2'd2,
    PHASE_CLOSING   = 2'd3
  } phase_t;

  // An eviction entry without an owner holds this core number
  localparam logic [4:0] NO_OWNER = 5'd31;

  // Filter entry data bits
  localparam int FIELD_VALID = 27;
  localparam int FIELD_OWNED = 28;
  localparam int FIELD_PREGRANT = 29;
  localparam int FIELD_SHARERS = 33;

  typedef logic [56:0] entry_data_t;

  // The caller gives whether any sharer is set; the word is all zero when none is
  function automatic entry_data_t entry_word(logic [TAG_BITS-1:0] tag, logic owned, logic pregrant,
                                             logic [CORES-1:0] sharers, logic keep);
    entry_data_t word;
    if (!keep) begin
      word = '0;
    end else begin
      word = '0;
      word[TAG_BITS-1:0] = tag;
      word[FIELD_VALID] = 1'b1;
      word[FIELD_OWNED] = owned;
      word[FIELD_PREGRANT] = pregrant;
      word[FIELD_SHARERS +: CORES] = sharers;
    end
    return word;
  endfunction

  function automatic logic [CORES-1:0] core_bit(logic [4:0] core);
    logic [CORES-1:0] bits;
    bits = '0;
    for (int i = 0; i < CORES; i++) begin
      bits[i] = (core == 5'(i));
    end
    return bits;
  endfunction

  // Encoders built as OR trees per index bit
  function automatic logic [4:0] core_index(logic [CORES-1:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < CORES; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | one_hot[i];
        end
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] lowest_core(logic [CORES-1:0] bits);
    return core_index(bits & ~(bits - CORES'(1)));
  endfunction

  function automatic logic [7:0] lowest_way(logic [7:0] bits);
    return bits & ~(bits - 8'd1);
  endfunction

  function automatic logic [2:0] way_index(logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | one_hot[i];
        end
      end
    end
    return index;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_index(logic [63:0] one_hot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int b = 0; b < ENTRY_BITS; b++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | one_hot[i];
        end
      end
    end
    return index;
  endfunction

endpackage
