// Snoop filter unit test: ECC decode, hit and requester flags, forwarding

`timescale 1ns / 1ps

module rfo_filter_tb;

  import rfo_pkg::*;
  import rfo_pipe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init_done;
  logic [1:0] half_busy;
  logic [1:0] read_half = '0;
  logic [7:0] read_row = '0;
  logic [7:0] read_ways = '0;
  logic read_replacement = 1'b0;
  logic [LINE_BITS-1:0] rd_line = '0;
  logic [4:0] rd_core = '0;
  logic [2:0] rd_way = '0;
  logic [7:0] way_valid;
  logic [7:0] way_hit;
  entry_data_t way_data [8];
  logic [7:0] way_single;
  logic [7:0] way_double;
  logic [7:0] way_sharer;
  logic [7:0] way_others;
  logic [7:0] way_owned;
  logic [23:0] ages;
  logic [63:0] diag_word;
  logic write_valid = 1'b0;
  logic [2:0] write_way = '0;
  entry_data_t write_data = '0;
  logic [23:0] write_ages = '0;
  logic write_raw_valid = 1'b0;
  logic [63:0] write_raw = '0;
  logic [17:0] bist_fail;

  rfo_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .half_busy(half_busy),
    .read_half(read_half),
    .read_row(read_row),
    .read_ways(read_ways),
    .read_replacement(read_replacement),
    .rd_line(rd_line),
    .rd_core(rd_core),
    .rd_way(rd_way),
    .way_valid(way_valid),
    .way_hit(way_hit),
    .way_data(way_data),
    .way_single(way_single),
    .way_double(way_double),
    .way_sharer(way_sharer),
    .way_others(way_others),
    .way_owned(way_owned),
    .ages(ages),
    .diag_word(diag_word),
    .write_valid(write_valid),
    .write_way(write_way),
    .write_data(write_data),
    .write_ages(write_ages),
    .write_raw_valid(write_raw_valid),
    .write_raw(write_raw),
    .test_mode(1'b0),
    .bist_mode(1'b0),
    .bist_run(2'b00),
    .bist_bus(16'h0000),
    .bist_fail(bist_fail)
  );

  always #0.625 clk = !clk;

  int errors = 0;
  int checks = 0;

  // Reference code, built from the Hamming positions without the design's package
  int position [57];

  function automatic logic [63:0] encode(logic [56:0] data);
    logic [63:0] word;
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < 57; i++) begin
      if (data[i]) begin
        check = check ^ 6'(position[i]);
      end
    end
    word = {1'b0, check, data};
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Decode: corrected data, single error, double error
  function automatic logic [58:0] decode(logic [63:0] word);
    logic [5:0] syndrome;
    logic parity;
    logic [56:0] data;
    syndrome = word[62:57];
    for (int i = 0; i < 57; i++) begin
      if (word[i]) begin
        syndrome = syndrome ^ 6'(position[i]);
      end
    end
    parity = ^word;
    data = word[56:0];
    if (parity) begin
      for (int i = 0; i < 57; i++) begin
        if (syndrome == 6'(position[i])) begin
          data[i] = !data[i];
        end
      end
    end
    return {parity, !parity && (syndrome != 0), data};
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL: %s", text);
    end
  endtask

  task automatic raw_write(input logic [8:0] set, input logic [2:0] way, input logic [63:0] word);
    rd_line = {27'd0, set};
    @(negedge clk);
    write_raw_valid = 1'b1;
    write_raw = word;
    write_way = way;
    @(negedge clk);
    write_raw_valid = 1'b0;
    @(negedge clk);
  endtask

  // Issue a read, then compare the DC outputs of one way with the reference
  task automatic read_check(input logic [8:0] set, input logic [26:0] tag, input logic [4:0] core,
                            input logic [2:0] way, input logic [63:0] word, input string text);
    logic [58:0] decoded;
    logic [56:0] data;
    logic valid;
    logic [CORES-1:0] core_mask;
    read_half = {set[8], !set[8]};
    read_row = set[7:0];
    read_ways = 8'hFF;
    read_replacement = 1'b1;
    @(negedge clk);
    read_half = '0;
    read_ways = '0;
    read_replacement = 1'b0;
    rd_line = {tag, set};
    rd_core = core;
    rd_way = way;
    @(negedge clk);
    decoded = decode(word);
    data = decoded[56:0];
    core_mask = (core < 24) ? (CORES'(1) << core) : '0;
    valid = data[27] && (data[56:33] != 0) && !decoded[57];
    checks++;
    if (way_single[way] != decoded[58] || way_double[way] != decoded[57]) begin
      fail($sformatf("%s: single %0d double %0d, expected %0d %0d", text, way_single[way], way_double[way],
                     decoded[58], decoded[57]));
    end
    if (way_valid[way] != valid) begin
      fail($sformatf("%s: valid %0d, expected %0d", text, way_valid[way], valid));
    end
    if (way_hit[way] != (valid && data[26:0] == tag)) begin
      fail($sformatf("%s: hit %0d, expected %0d", text, way_hit[way], valid && data[26:0] == tag));
    end
    if (!decoded[57]) begin
      if (way_data[way] != data) begin
        fail($sformatf("%s: data %h, expected %h", text, way_data[way], data));
      end
      if (way_sharer[way] != |(data[56:33] & core_mask) || way_others[way] != |(data[56:33] & ~core_mask) ||
          way_owned[way] != data[28]) begin
        fail($sformatf("%s: sharer %0d others %0d owned %0d, expected %0d %0d %0d", text, way_sharer[way],
                       way_others[way], way_owned[way], |(data[56:33] & core_mask), |(data[56:33] & ~core_mask),
                       data[28]));
      end
    end
    if (diag_word != word) begin
      fail($sformatf("%s: raw word %h, expected %h", text, diag_word, word));
    end
  endtask

  initial begin
    int index;
    logic [56:0] data;
    logic [63:0] word;
    logic [26:0] tag;
    logic [4:0] core;
    logic [8:0] set;
    int second;

    index = 0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        position[index] = p;
        index++;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (!init_done) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    $display("initialisation sweep done");

    // Every single error and some double errors on words of several shapes
    for (int shape = 0; shape < 48; shape++) begin
      set = 9'($urandom_range(511));
      tag = 27'($urandom);
      core = 5'($urandom_range(23));
      data = '0;
      data[26:0] = tag;
      data[27] = 1'b1;
      data[28] = shape % 3 == 0;
      case (shape % 4)
        0: data[33 + core] = 1'b1;
        1: data[33 + (core + 1) % 24] = 1'b1;
        2: data[56:33] = 24'($urandom) | (24'd1 << core);
        default: data[56:33] = (24'd1 << core) | (24'd1 << ((core + 5) % 24));
      endcase
      if (shape % 5 == 1) begin
        core = 5'd24 + 5'($urandom_range(7));
      end
      if (shape % 6 == 2) begin
        tag = tag ^ (27'd1 << $urandom_range(26));
      end
      word = encode(data);
      for (int bit_index = -1; bit_index < 64; bit_index++) begin
        logic [63:0] stored;
        stored = (bit_index < 0) ? word : word ^ (64'd1 << bit_index);
        raw_write(set, 3'(shape % 8), stored);
        read_check(set, tag, core, 3'(shape % 8), stored, $sformatf("shape %0d bit %0d", shape, bit_index));
      end
      second = $urandom_range(63);
      word = word ^ (64'd1 << second) ^ (64'd1 << ((second + 1 + $urandom_range(62)) % 64));
      raw_write(set, 3'(shape % 8), word);
      read_check(set, tag, core, 3'(shape % 8), word, $sformatf("shape %0d double", shape));
    end
    $display("ECC decode: %0d reads checked", checks);

    // Forwarding: a write in RS and the write of the cycle before reach the next two reads
    set = 9'h155;
    data = '0;
    data[26:0] = 27'h12345;
    data[27] = 1'b1;
    data[33 + 4] = 1'b1;
    raw_write(set, 3'd5, 64'd0);

    // The writer's RD, with the first reader's IS
    rd_line = {27'd0, set};
    read_half = {set[8], !set[8]};
    read_row = set[7:0];
    read_ways = 8'hFF;
    read_replacement = 1'b1;
    @(negedge clk);

    // The writer's DC, the first reader's RD and the second reader's IS
    write_valid = 1'b1;
    write_way = 3'd5;
    write_data = data;
    write_ages = 24'h0;
    rd_line = {27'h12345, set};
    rd_core = 5'd4;
    @(negedge clk);

    // The write holds the port, and the first reader is in DC
    write_valid = 1'b0;
    read_half = '0;
    read_ways = '0;
    read_replacement = 1'b0;
    if (!way_hit[5] || !way_sharer[5] || way_data[5] != data) begin
      fail($sformatf("forwarding from RS: hit %0d data %h", way_hit[5], way_data[5]));
    end
    @(negedge clk);

    // The second reader is in DC with the write in the history register
    if (!way_hit[5] || !way_sharer[5] || way_data[5] != data) begin
      fail($sformatf("forwarding from the write history: hit %0d data %h", way_hit[5], way_data[5]));
    end
    @(negedge clk);
    read_check(set, 27'h12345, 5'd4, 3'd5, encode(data), "after the forwarded write");
    $display("forwarding checked");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
