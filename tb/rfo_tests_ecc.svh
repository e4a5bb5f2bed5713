// ECC errors planted through the diagnostic access

  task automatic diag_wait();
    bit [31:0] value;
    for (int i = 0; i < 100; i++) begin
      ahb_read(REG_DIAG_CTRL, value);
      if (!value[31])
        return;
    end
    fail("DIAG_CTRL stays busy");
  endtask

  task automatic diag_read(int set_index, int way, output bit [63:0] raw);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] status;
    ahb_write(REG_DIAG_CTRL, 32'h8000_0000 | (32'(way) << 9) | 32'(set_index));
    ahb_read(REG_STATUS, status);
    diag_wait();
    ahb_read(REG_DIAG_DATA_LO, low);
    ahb_read(REG_DIAG_DATA_HI, high);
    raw = {high, low};
  endtask

  task automatic diag_write(int set_index, int way, bit [63:0] raw);
    ahb_write(REG_DIAG_DATA_LO, raw[31:0]);
    ahb_write(REG_DIAG_DATA_HI, raw[63:32]);
    ahb_write(REG_DIAG_CTRL, 32'h8001_0000 | (32'(way) << 9) | 32'(set_index));
    diag_wait();
    model.diag_write(set_index, way, raw);
  endtask

  // Raw word against the model
  task automatic diag_check(int set_index, int way, output bit [63:0] raw);
    diag_read(set_index, way, raw);
    if (raw != model.diag_word(set_index, way))
      fail($sformatf("set %0d way %0d holds 0x%016h, model 0x%016h", set_index, way, raw,
                     model.diag_word(set_index, way)));
  endtask

  task automatic check_ecc_registers(string when);
    bit [31:0] value;
    int expected;
    ahb_read(REG_ECC_CORRECTED, value);
    expected = model.total(3);
    if (value[15:0] != 16'(expected))
      fail($sformatf("ECC_CORRECTED %s reads %0d, model %0d", when, value[15:0], expected));
    ahb_read(REG_ECC_UNCORRECTED, value);
    expected = model.total(4);
    if (value[15:0] != 16'(expected))
      fail($sformatf("ECC_UNCORRECTED %s reads %0d, model %0d", when, value[15:0], expected));
    ahb_read(REG_ECC_LOG, value);
    if (model.ecc_log() == 0 ? value[31] : (value & 32'h8001_0FFF) != model.ecc_log())
      fail($sformatf("ECC_LOG %s reads 0x%08h, model 0x%08h", when, value, model.ecc_log()));
  endtask

  task automatic clear_ecc();
    ahb_write(REG_ECC_CORRECTED, 0);
    ahb_write(REG_ECC_UNCORRECTED, 0);
    model.clear_counters(3);
    model.clear_counters(4);
    model.clear_ecc_log();
    expect_register(REG_ECC_LOG, 0, 32'h8000_0000, " (valid after the counters were cleared)");
  endtask

  task automatic test_ecc();
    bit [63:0] raw;
    bit [63:0] clean;
    rfo_op op;
    bit [35:0] a;
    bit [35:0] b;
    int flips[4];
    int tag_bit[8];
    start_block();

    // Single errors in a data bit, a check bit and the parity bit
    a = line_of(33, 'h111);
    op = issue(K_READ, 3, a);
    single(op);
    diag_check(33, 0, raw);
    flips = '{40, 2, 60, 63};
    foreach (flips[i]) begin
      $display("cycle %0d: single error in bit %0d", tick, flips[i]);
      diag_check(33, 0, raw);
      diag_write(33, 0, raw ^ (64'd1 << flips[i]));
      op = issue(K_QUERY, 0, a);
      single(op);
      expect_bits(op, 1, 0, 0, 0, 0);
      op = issue(K_READ, 3, a);
      single(op);
      check_ecc_registers($sformatf("after a single error in bit %0d", flips[i]));

      // A write of the way stores the corrected word
      op = issue(K_READ, 5 + i, a);
      single(op);
      op = issue(K_QUERY, 0, a);
      single(op);
      check_ecc_registers("after the corrected word was written back");
      diag_check(33, 0, raw);
      clear_ecc();
    end

    // Double error: the way reads as invalid and is taken as the free way
    $display("cycle %0d: double error", tick);
    b = line_of(34, 'h222);
    op = issue(K_READ, 7, b);
    single(op);
    diag_check(34, 0, raw);
    diag_write(34, 0, raw ^ (64'd1 << 5) ^ (64'd1 << 50));
    op = issue(K_QUERY, 0, b);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    if (!op.result[61])
      fail("uncorrectable bit clear in the result of a set with a double error");
    check_ecc_registers("after a double error");
    op = issue(K_READ, 9, b);
    single(op);
    if (!op.result[61])
      fail("uncorrectable bit clear in the result of a set with a double error");
    op = issue(K_QUERY, 0, b);
    single(op);
    expect_bits(op, 1, 0, 0, 0, 0);
    if (op.result[61])
      fail("uncorrectable bit set after the way was overwritten");
    diag_check(34, 0, raw);
    check_ecc_registers("after the way was overwritten");
    clear_ecc();

    // Both kinds in one set: the uncorrectable one is logged
    $display("cycle %0d: single and double errors in one set", tick);
    for (int w = 0; w < 3; w++) begin
      op = issue(K_READ, 10 + w, line_of(35, 'h330 + w));
      single(op);
    end
    diag_check(35, 0, raw);
    diag_write(35, 0, raw ^ (64'd1 << 12));
    diag_check(35, 2, raw);
    diag_write(35, 2, raw ^ (64'd1 << 20) ^ (64'd1 << 61));
    op = issue(K_QUERY, 0, line_of(35, 'h331));
    single(op);
    expect_bits(op, 1, 0, 0, 0, 0);
    check_ecc_registers("after errors in two ways");
    op = issue(K_QUERY, 0, line_of(35, 'h330));
    single(op);
    op = issue(K_QUERY, 0, line_of(35, 'h332));
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    check_ecc_registers("after lookups of both damaged lines");
    clear_ecc();
    check_ecc_registers("after clearing");

    // Every single-bit error in every way of a set, and a spread of double errors
    $display("cycle %0d: every bit position of every way", tick);
    for (int w = 0; w < 8; w++)
      share(line_of(36, 'h440 + w), '{1 + w, 9});
    settle();
    for (int w = 0; w < 8; w++) begin
      a = line_of(36, 'h440 + w);
      // Alternate a read and a drop by core 20, so that each lookup writes the corrected word back
      for (int i = 0; i < 64; i++) begin
        diag_check(36, w, clean);
        diag_write(36, w, clean ^ (64'd1 << i));
        op = issue(i % 2 == 0 ? K_READ : K_DROP, 20, a);
        wait_op(op);
        expect_bits(op, 1, 0, 0, 0, 0);
      end
      diag_check(36, w, clean);
      for (int i = 0; i < 4; i++) begin
        diag_write(36, w, clean ^ (64'd1 << (i * 16 + w)) ^ (64'd1 << ((i * 16 + w + 23) % 64)));
        op = issue(K_QUERY, 0, a);
        wait_op(op);
        expect_bits(op, 0, 0, 0, 0, 0);
        if (!op.result[61])
          fail("uncorrectable bit clear in the result of a set with a double error");
      end
      diag_write(36, w, clean);
    end
    settle();
    check_ecc_registers("after every bit position");
    clear_ecc();

    // Corrected words also decide the victim and its invalidations
    $display("cycle %0d: single errors in a full set taking new lines", tick);
    for (int k = 0; k < 72; k++) begin
      int w;
      int flip;
      w = k < 8 ? k : model.next_way(36);
      flip = k < 8 ? 27 : (k * 7) % 64;
      diag_check(36, w, clean);
      diag_write(36, w, clean ^ (64'd1 << flip));
      op = issue(K_READ, 11 + k % 4, line_of(36, 'h460 + k));
      single(op);
      diag_read(36, w, raw);
      if (raw == (clean ^ (64'd1 << flip)))
        diag_write(36, w, clean);
    end
    settle();
    check_ecc_registers("after new lines in a set with errors");
    clear_ecc();

    // A single error in the only sharer bit leaves the entry valid and its owner known: every core, every way
    $display("cycle %0d: single errors in the only sharer of each way", tick);
    for (int w = 0; w < 8; w++) begin
      a = line_of(38, 'h660 + w);
      for (int c = 0; c < 24; c++) begin
        diag_write(38, w, rfo_ecc::encode(rfo_ecc::entry_data(a, c % 2, 0, 24'd1 << c)) ^ (64'd1 << (33 + c)));
        op = issue(K_QUERY, 0, a);
        wait_op(op);
        expect_bits(op, 1, c % 2, c % 2 ? c : 0, 0, 0);
      end
      diag_write(38, w, 0);
    end
    settle();
    check_ecc_registers("after errors in the only sharer");
    clear_ecc();

    // A single error in a victim's tag: its invalidations name the corrected line, for every tag bit of every way
    $display("cycle %0d: single errors in the tag of each victim", tick);
    for (int w = 0; w < 8; w++)
      share(line_of(39, 'h880 + w), '{1 + w});
    settle();
    tag_bit = '{default: 0};
    for (int k = 0; k < 8 * 27; k++) begin
      int w;
      w = model.next_way(39);
      diag_write(39, w, model.diag_word(39, w) ^ (64'd1 << tag_bit[w]));
      tag_bit[w] = (tag_bit[w] + 1) % 27;
      op = issue(K_READ, 10 + k % 8, line_of(39, 'h900 + k));
      wait_op(op);
      wait_idle();
    end
    settle();
    check_ecc_registers("after errors in victim tags");
    clear_ecc();

    // Writes to the diagnostic registers while an access is busy are ignored
    $display("cycle %0d: diagnostic writes while an access is busy", tick);
    diag_busy_writes();

    // With test_mode high no lookup writes a macro: each way of each half in turn
    $display("cycle %0d: lookups with test_mode high", tick);
    for (int half = 0; half < 2; half++)
      for (int w = 0; w < 8; w++) begin
        int set_index;
        set_index = 37 + half * 256;
        a = line_of(set_index, 'h550 + w);
        @(negedge clk);
        test_mode <= 1'b1;
        op = issue(K_READ, 3, a);
        wait_op(op);
        @(negedge clk);
        test_mode <= 1'b0;
        settle();
        diag_read(set_index, w, raw);
        if (raw != 0)
          fail($sformatf("a lookup with test_mode high wrote 0x%016h into set %0d way %0d", raw, set_index, w));
        model.diag_write(set_index, w, raw);
        op = issue(K_READ, 3, a);
        single(op);
        expect_bits(op, 0, 0, 0, 0, 0);
      end

    counter_saturation();
  endtask

  // Stray acks ahead of a diagnostic read keep it busy while the other diagnostic registers are written
  task automatic diag_busy_writes();
    bit [63:0] raw;
    bit [63:0] other;
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit busy;
    diag_check(33, 0, raw);
    for (int i = 0; i < 8; i++) begin
      rfo_ingress item;
      item = new(3);
      item.opcode = A_INVAL;
      item.index = 16 + i;
      item.core = 5;
      ack_queue.push_back(item);
    end
    ahb_write(REG_DIAG_CTRL, 32'h8000_0000 | 32'd33);
    ahb_write(REG_DIAG_DATA_LO, ~raw[31:0]);
    ahb_write(REG_DIAG_DATA_HI, ~raw[63:32]);
    ahb_write(REG_DIAG_CTRL, 32'h8001_0000 | (32'd5 << 9) | 32'd100);
    ahb_read(REG_DIAG_CTRL, value);
    busy = value[31];
    diag_wait();
    ahb_read(REG_DIAG_CTRL, value);
    ahb_read(REG_DIAG_DATA_LO, low);
    ahb_read(REG_DIAG_DATA_HI, high);
    if (!busy)
      $display("cycle %0d: the diagnostic read finished before the writes, which were not checked", tick);
    else begin
      if (value != 32'd33)
        fail($sformatf("DIAG_CTRL reads 0x%08h after writes while busy, expected 0x%08h", value, 33));
      if ({high, low} != raw)
        fail($sformatf("the diagnostic read returned 0x%016h after data writes while busy, the word is 0x%016h",
                       {high, low}, raw));
    end
    diag_check(100, 5, other);
    wait_quiet();
  endtask

  // Counters saturate at 0xFFFF, and a clearing write during a stream of events leaves only the later events.
  // A stream of LLC queries to a set with a corrected and an uncorrectable way, alternating with hints dropped
  // while HINT_EN is clear, is checked here without the model.
  task automatic counter_saturation();
    bit [63:0] raw;
    bit [35:0] a;
    bit [35:0] b;
    bit [31:0] value;
    bit [31:0] log;
    int expected;
    int counts[3];
    longint accepted;
    longint hints_sent;
    int hints_queued;
    bit [31:0] address[3];
    string name[3];
    address = '{REG_ECC_CORRECTED, REG_ECC_UNCORRECTED, REG_HINT_DROPS};
    name = '{"ECC_CORRECTED", "ECC_UNCORRECTED", "HINT_DROPS"};
    $display("cycle %0d: counter saturation", tick);
    a = line_of(41, 'h771);
    b = line_of(41, 'h772);
    share(a, '{3});
    share(b, '{4});
    settle();
    diag_check(41, 0, raw);
    diag_write(41, 0, raw ^ (64'd1 << 45));
    diag_check(41, 1, raw);
    diag_write(41, 1, raw ^ (64'd1 << 7) ^ (64'd1 << 50));
    ahb_write(REG_CTRL, 0);
    model.ctx.hint_en = 0;
    ahb_write(REG_HINT_DROPS, 0);
    model.clear_counters(2);
    clear_ecc();

    // Each query corrects way 0 and finds way 1 uncorrectable
    quick_line = a;
    quick_hint_line = line_of(300, 'h773);
    quick_result = '0;
    quick_result[2:0] = 3'(K_QUERY);
    quick_result[51:16] = a;
    quick_result[52] = 1'b1;
    quick_result[61] = 1'b1;

    // Up to one below the top, then the top, then past it
    counts = '{65534, 1, 300};
    expected = 0;
    foreach (counts[step]) begin
      quick_queries = counts[step];
      quick_hints = counts[step];
      while (quick_queries > 0 || quick_hints > 0) begin
        wait_cycles(1000);
        if (tick % 16000 < 1000)
          $display("cycle %0d: %0d queries and %0d dropped hints so far", tick, quick_seen, quick_hints_sent);
      end
      wait_quiet();
      expected = expected + counts[step] > 65535 ? 65535 : expected + counts[step];
      foreach (address[i]) begin
        ahb_read(address[i], value);
        if (value != 32'(expected))
          fail($sformatf("%s reads 0x%08h after %0d events, expected 0x%08h", name[i], value,
                         quick_seen, expected));
      end
    end
    expected = {1'b1, 14'd0, 1'b1, 4'd0, 3'd1, 9'd41};
    ahb_read(REG_ECC_LOG, log);
    if (log != 32'(expected))
      fail($sformatf("ECC_LOG reads 0x%08h after the stream, expected 0x%08h", log, expected));

    // Clearing writes in the middle of a stream
    $display("cycle %0d: clearing writes during a stream of events", tick);
    quick_queries = 600;
    quick_hints = 600;
    wait_cycles(300);
    ahb_write(REG_ECC_CORRECTED, 0);
    accepted = quick_sent;
    ahb_write(REG_HINT_DROPS, 0);
    hints_sent = quick_hints_sent;
    hints_queued = quick_hints_out;
    while (quick_queries > 0 || quick_hints > 0)
      @(posedge clk);
    wait_quiet();
    accepted = quick_sent - accepted;
    hints_sent = quick_hints_sent - hints_sent;
    ahb_read(REG_ECC_CORRECTED, value);
    if (value < accepted || value > accepted + 16)
      fail($sformatf("ECC_CORRECTED reads %0d after a clearing write, %0d queries came after the write", value,
                     accepted));
    ahb_read(REG_ECC_UNCORRECTED, value);
    if (value != 32'hFFFF)
      fail($sformatf("ECC_UNCORRECTED reads 0x%08h after the other counter was cleared, expected 0xFFFF", value));
    ahb_read(REG_HINT_DROPS, value);
    if (value < hints_sent || value > hints_sent + hints_queued + 16)
      fail($sformatf("HINT_DROPS reads %0d after a clearing write, %0d hints came after the write and %0d were queued",
                     value, hints_sent, hints_queued));
    ahb_read(REG_ECC_LOG, log);
    if (log != 32'(expected))
      fail($sformatf("ECC_LOG reads 0x%08h after the stream went on past a clearing write, expected 0x%08h", log,
                     expected));

    // Back to the model
    ahb_write(REG_CTRL, 1);
    model.ctx.hint_en = 1;
    ahb_write(REG_HINT_DROPS, 0);
    model.clear_counters(2);
    clear_ecc();
    diag_write(41, 0, model.diag_word(41, 0) ^ (64'd1 << 45));
    diag_write(41, 1, model.diag_word(41, 1) ^ (64'd1 << 7) ^ (64'd1 << 50));
    settle();
    check_ecc_registers("after the counters saturated");
    check_counters("after the counters saturated");
  endtask
