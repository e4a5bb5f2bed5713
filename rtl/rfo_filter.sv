// Snoop filter ways, replacement state and initialisation sweep

module rfo_filter
  import rfo_pkg::*;
  import rfo_pipe_pkg::*;
  import rfo_ecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic init_done,
  output logic [1:0] half_busy,

  input  logic [1:0] read_half,
  input  logic [7:0] read_row,
  input  logic [7:0] read_ways,
  input  logic read_replacement,

  input  logic [LINE_BITS-1:0] rd_line,
  input  logic [4:0] rd_core,
  input  logic [2:0] rd_way,

  output logic [7:0] way_valid,
  output logic [7:0] way_hit,
  output entry_data_t way_data [8],
  output logic [7:0] way_single,
  output logic [7:0] way_double,
  output logic [7:0] way_sharer,
  output logic [7:0] way_others,
  output logic [7:0] way_owned,
  output logic [23:0] ages,
  output logic [63:0] diag_word,

  input  logic write_valid,
  input  logic [2:0] write_way,
  input  entry_data_t write_data,
  input  logic [23:0] write_ages,
  input  logic write_raw_valid,
  input  logic [63:0] write_raw,

  input  logic test_mode,
  input  logic bist_mode,
  input  logic [1:0] bist_run,
  input  logic [15:0] bist_bus,
  output logic [17:0] bist_fail
);

  logic [63:0] way_rdata [2][8];
  logic [31:0] replacement_rdata [2];

  // Macro port registers, loaded at the end of DC and driving the writes of RS
  logic [1:0] port_write;
  logic [7:0] port_row;
  logic [7:0] port_ways;
  logic port_replacement;
  logic port_raw_valid;
  logic [63:0] port_raw;
  entry_data_t port_data;
  logic [23:0] port_ages;
  logic [8:0] port_set;
  logic port_forward;

  logic sweep_active;
  logic [8:0] sweep_count;

  logic [63:0] port_word;

  assign half_busy = port_write;
  assign port_word = port_raw_valid ? port_raw : ecc_encode(port_data);

  // Filter and replacement macros of both set halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [7:0] half_addr;

    assign half_addr = port_write[h] ? port_row : read_row;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      rfo_sram_sp #(.WORDS(256), .BITS(64)) u_way (
        .clk(clk),
        .rst_n(rst_n),
        .ce((port_write[h] && port_ways[w]) || (read_half[h] && read_ways[w])),
        .we(port_write[h] && port_ways[w]),
        .addr(half_addr),
        .wdata(port_word),
        .rdata(way_rdata[h][w]),
        .test_mode(test_mode),
        .bist_mode(bist_mode),
        .bist_run(bist_run[h]),
        .bist_bus(bist_bus),
        .bist_fail(bist_fail[h*8 + w])
      );
    end

    rfo_sram_sp #(.WORDS(256), .BITS(32)) u_replacement (
      .clk(clk),
      .rst_n(rst_n),
      .ce((port_write[h] && port_replacement) || (read_half[h] && read_replacement)),
      .we(port_write[h] && port_replacement),
      .addr(half_addr),
      .wdata({8'h00, port_ages}),
      .rdata(replacement_rdata[h]),
      .test_mode(test_mode),
      .bist_mode(bist_mode),
      .bist_run(bist_run[h]),
      .bist_bus(bist_bus),
      .bist_fail(bist_fail[16 + h])
    );
  end

  // Initialisation sweep, one row of one half per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_count <= '0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 9'd1;
      if (sweep_count == 9'd511) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // RD: half select, syndrome and raw tag compare per way
  logic [63:0] dc_raw [8];
  logic [CHECK_BITS:0] dc_syndrome [8];
  logic [7:0] dc_raw_equal;
  logic [7:0] dc_sharers_any;
  logic [7:0] dc_difference [8];
  logic [7:0] dc_others [8];
  logic [7:0] dc_raw_sharer;
  logic [5:0] dc_requester_position;
  logic [23:0] dc_replacement;
  logic [8:0] dc_set;
  logic [TAG_BITS-1:0] dc_tag;
  logic [2:0] dc_way;
  logic dc_same_set;
  logic dc_history;
  logic [7:0] dc_history_ways;
  logic [CORES-1:0] dc_requester_bit;

  for (genvar w = 0; w < WAYS; w++) begin : g_read
    logic [63:0] word;

    assign word = way_rdata[rd_line[8]][w];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dc_raw[w] <= '0;
        dc_syndrome[w] <= '0;
        dc_raw_equal[w] <= 1'b0;
        dc_sharers_any[w] <= 1'b0;
        dc_difference[w] <= '0;
        dc_others[w] <= '0;
        dc_raw_sharer[w] <= 1'b0;
      end else begin
        dc_raw[w] <= word;
        dc_syndrome[w] <= ecc_syndrome(word);
        dc_raw_equal[w] <= word[TAG_BITS-1:0] == rd_line[LINE_BITS-1:SET_BITS];
        dc_sharers_any[w] <= |word[56:FIELD_SHARERS];
        dc_difference[w] <= ecc_census(word[TAG_BITS-1:0] ^ rd_line[LINE_BITS-1:SET_BITS], 0);
        dc_others[w] <= ecc_census({3'b000, word[56:FIELD_SHARERS] & ~rd_requester_bit}, FIELD_SHARERS);
        dc_raw_sharer[w] <= |(word[56:FIELD_SHARERS] & rd_requester_bit);
      end
    end
  end

  logic [CORES-1:0] rd_requester_bit;

  assign rd_requester_bit = core_bit(rd_core);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_requester_position <= '0;
      dc_replacement <= '0;
      dc_set <= '0;
      dc_tag <= '0;
      dc_way <= '0;
      dc_same_set <= 1'b0;
      dc_history <= 1'b0;
      dc_history_ways <= '0;
      dc_requester_bit <= '0;
    end else begin
      dc_replacement <= replacement_rdata[rd_line[8]][23:0];
      dc_set <= rd_line[SET_BITS-1:0];
      dc_tag <= rd_line[LINE_BITS-1:SET_BITS];
      dc_way <= rd_way;
      dc_same_set <= rd_line[SET_BITS-1:0] == dc_set;
      dc_history <= port_forward && (rd_line[SET_BITS-1:0] == port_set);
      dc_history_ways <= {WAYS{port_forward && (rd_line[SET_BITS-1:0] == port_set)}} & port_ways;
      dc_requester_bit <= rd_requester_bit;
      dc_requester_position <= (rd_core < 5'(CORES)) ? POSITIONS[(FIELD_SHARERS + int'(rd_core))*6 +: 6] : 6'd0;
    end
  end

  // Write history, the RS write of the cycle before
  entry_data_t history_data;
  logic [23:0] history_ages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_data <= '0;
      history_ages <= '0;
    end else begin
      history_data <= port_data;
      history_ages <= port_ages;
    end
  end

  // DC: correction and forwarding per way
  logic forward_port;
  logic port_tag_equal;
  logic history_tag_equal;

  assign forward_port = dc_same_set && port_forward;

  // Requester flags of the forwarded words, so that ways select flags and not data
  logic port_sharer;
  logic port_others;
  logic history_sharer;
  logic history_others;

  assign port_sharer = |(port_data[56:FIELD_SHARERS] & dc_requester_bit);
  assign port_others = |(port_data[56:FIELD_SHARERS] & ~dc_requester_bit);
  assign history_sharer = |(history_data[56:FIELD_SHARERS] & dc_requester_bit);
  assign history_others = |(history_data[56:FIELD_SHARERS] & ~dc_requester_bit);
  assign port_tag_equal = port_data[TAG_BITS-1:0] == dc_tag;
  assign history_tag_equal = history_data[TAG_BITS-1:0] == dc_tag;

  // The hit needs only small compares of the syndrome: a corrected tag equals the
  // lookup's when its one flipped bit is the one bit in which the raw tag differs.
  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    logic single;
    logic double;
    logic tag_flipped;
    logic macro_tag_equal;
    logic macro_valid;
    logic from_port;
    logic from_history;

    assign single = ecc_single(dc_syndrome[w]);
    assign double = ecc_double(dc_syndrome[w]);
    assign tag_flipped = ecc_flips_any(dc_syndrome[w], 0, TAG_BITS - 1);
    assign macro_tag_equal = tag_flipped ? (dc_difference[w][6] && (dc_difference[w][5:0] == dc_syndrome[w][5:0]))
                                         : dc_raw_equal[w];
    assign macro_valid = (dc_raw[w][FIELD_VALID] ^ ecc_flips_any(dc_syndrome[w], FIELD_VALID, FIELD_VALID)) &&
                         (dc_sharers_any[w] || ecc_flips_any(dc_syndrome[w], FIELD_SHARERS, DATA_BITS - 1)) &&
                         !double;

    logic [DATA_BITS-1:0] flip;
    logic requester_flipped;
    logic others_flipped;
    logic macro_sharer;
    logic macro_others;

    assign from_port = forward_port && port_ways[w];
    assign from_history = dc_history_ways[w] && !from_port;
    assign flip = ecc_flip(dc_syndrome[w]);

    // Requester flags of the corrected word from the RD census of the raw sharers
    assign requester_flipped = single && (dc_requester_position != '0) &&
                               (dc_syndrome[w][5:0] == dc_requester_position);
    assign others_flipped = ecc_flips_any(dc_syndrome[w], FIELD_SHARERS, DATA_BITS - 1) && !requester_flipped;
    assign macro_sharer = dc_raw_sharer[w] ^ requester_flipped;
    assign macro_others = dc_others[w][7] ||
                          (dc_others[w][6] && !(others_flipped && (dc_syndrome[w][5:0] == dc_others[w][5:0]))) ||
                          (!dc_others[w][6] && others_flipped);

    always_comb begin
      if (from_port) begin
        way_data[w] = port_data;
        way_valid[w] = port_data[FIELD_VALID];
        way_hit[w] = port_data[FIELD_VALID] && port_tag_equal;
        way_sharer[w] = port_sharer;
        way_others[w] = port_others;
        way_owned[w] = port_data[FIELD_OWNED];
      end else if (from_history) begin
        way_data[w] = history_data;
        way_valid[w] = history_data[FIELD_VALID];
        way_hit[w] = history_data[FIELD_VALID] && history_tag_equal;
        way_sharer[w] = history_sharer;
        way_others[w] = history_others;
        way_owned[w] = history_data[FIELD_OWNED];
      end else begin
        way_data[w] = dc_raw[w][DATA_BITS-1:0] ^ flip;
        way_valid[w] = macro_valid;
        way_hit[w] = macro_valid && macro_tag_equal;
        way_sharer[w] = macro_sharer;
        way_others[w] = macro_others;
        way_owned[w] = dc_raw[w][FIELD_OWNED] ^ ecc_flips_any(dc_syndrome[w], FIELD_OWNED, FIELD_OWNED);
      end
    end

    assign way_single[w] = single && !from_port && !from_history;
    assign way_double[w] = double && !from_port && !from_history;
  end

  always_comb begin
    if (forward_port) begin
      ages = port_ages;
    end else if (dc_history) begin
      ages = history_ages;
    end else begin
      ages = dc_replacement;
    end
  end

  assign diag_word = dc_raw[dc_way];

  // Load the RS port registers from the sweep or from the DC decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write <= '0;
      port_row <= '0;
      port_ways <= '0;
      port_replacement <= 1'b0;
      port_raw_valid <= 1'b0;
      port_raw <= '0;
      port_data <= '0;
      port_ages <= '0;
      port_set <= '0;
      port_forward <= 1'b0;
    end else if (sweep_active) begin
      port_write <= {sweep_count[8], !sweep_count[8]};
      port_row <= sweep_count[7:0];
      port_ways <= 8'hFF;
      port_replacement <= 1'b1;
      port_raw_valid <= 1'b0;
      port_raw <= '0;
      port_data <= '0;
      port_ages <= '0;
      port_set <= sweep_count;
      port_forward <= 1'b0;
    end else begin
      port_write <= {2{write_valid || write_raw_valid}} & {dc_set[8], !dc_set[8]};
      port_row <= dc_set[7:0];
      port_ways <= 8'(1) << write_way;
      port_replacement <= write_valid;
      port_raw_valid <= write_raw_valid;
      port_raw <= write_raw;
      port_data <= write_data;
      port_ages <= write_ages;
      port_set <= dc_set;
      port_forward <= write_valid;
    end
  end

endmodule
