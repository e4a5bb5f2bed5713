// Reset, registers, the operation table and latency

  task automatic start_block(int reset_cycles = 4);
    apply_reset(reset_cycles);
    wait_init();
  endtask

  // Newest tick at which an ack went out for a round on this line
  function automatic longint last_ack_for(bit [35:0] line);
    longint newest;
    newest = -1;
    foreach (entry_line[index])
      if (entry_line[index] == line && last_ack_tick.exists(index) && last_ack_tick[index] > newest)
        newest = last_ack_tick[index];
    return newest;
  endfunction

  // Spot check of result bits, beside the model
  function automatic void expect_bits(rfo_op op, bit hit, bit owned, int owner, bit invalidating, bit claimed);
    bit [63:0] r;
    r = op.result;
    if (!op.result_seen) begin
      fail($sformatf("no result for %s", op.text()));
      return;
    end
    if (r[52] != hit || r[53] != owned || int'(r[58:54]) != owner || r[59] != invalidating || r[60] != claimed)
      fail($sformatf("%s: result hit %0d owned %0d owner %0d inv %0d claimed %0d, expected %0d %0d %0d %0d %0d",
                     op.text(), r[52], r[53], r[58:54], r[59], r[60], hit, owned, owner, invalidating, claimed));
  endfunction

  function automatic void expect_after_last_ack(rfo_op op, longint when, string what);
    longint ack;
    ack = last_ack_for(op.line);
    if (ack < 0)
      fail($sformatf("%s: no ack was sent for its round", op.text()));
    else if (when <= ack)
      fail($sformatf("%s of %s at cycle %0d, not after the last ack at cycle %0d", what, op.text(), when, ack));
  endfunction

  // One lookup alone, then drain
  task automatic single(rfo_op op);
    wait_op(op);
    settle();
  endtask

  // Reset values and access rules of every register
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] unused;
    $display("cycle %0d: registers", tick);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID)");
    expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF, " (CTRL reset)");
    expect_register(REG_TIMEOUT, 32'h400, 32'hFFFF_FFFF, " (TIMEOUT reset)");
    expect_register(REG_STATUS, 32'h1, 32'hFFFF_FFFF, " (STATUS)");
    expect_register(REG_ECC_CORRECTED, 0, 32'hFFFF_FFFF, " (ECC_CORRECTED reset)");
    expect_register(REG_ECC_UNCORRECTED, 0, 32'hFFFF_FFFF, " (ECC_UNCORRECTED reset)");
    expect_register(REG_ECC_LOG, 0, 32'hFFFF_FFFF, " (ECC_LOG reset)");
    expect_register(REG_HINT_DROPS, 0, 32'hFFFF_FFFF, " (HINT_DROPS reset)");
    expect_register(REG_GRANTS, 0, 32'hFFFF_FFFF, " (GRANTS reset)");
    expect_register(REG_RELEASES, 0, 32'hFFFF_FFFF, " (RELEASES reset)");
    expect_register(REG_BIST_RESULT, 0, 32'hFFFF_FFFF, " (BIST_RESULT reset)");
    expect_register(REG_BIST_CYCLES, 0, 32'hFFFF_FFFF, " (BIST_CYCLES reset)");
    expect_register(REG_DIAG_CTRL, 0, 32'hFFFF_FFFF, " (DIAG_CTRL reset)");
    expect_register(REG_DIAG_DATA_LO, 0, 32'hFFFF_FFFF, " (DIAG_DATA_LO reset)");
    expect_register(REG_DIAG_DATA_HI, 0, 32'hFFFF_FFFF, " (DIAG_DATA_HI reset)");

    // Read and write
    ahb_write(REG_CTRL, 0);
    expect_register(REG_CTRL, 0, 32'hFFFF_FFFF, " (CTRL cleared)");
    ahb_write(REG_CTRL, 1);
    expect_register(REG_CTRL, 1, 32'hFFFF_FFFF, " (CTRL set)");
    ahb_write(REG_TIMEOUT, 32'hFFFF_A5A5);
    expect_register(REG_TIMEOUT, 32'hA5A5, 32'hFFFF_FFFF, " (TIMEOUT)");
    ahb_write(REG_TIMEOUT, 32'h5A5A);
    expect_register(REG_TIMEOUT, 32'h5A5A, 32'hFFFF_FFFF, " (TIMEOUT)");
    ahb_write(REG_TIMEOUT, 32'h400);
    ahb_write(REG_DIAG_CTRL, 32'h0001_0B5A);
    expect_register(REG_DIAG_CTRL, 32'h0001_0B5A, 32'hFFFF_FFFF, " (DIAG_CTRL fields)");
    ahb_write(REG_DIAG_CTRL, 32'h0000_04A5);
    expect_register(REG_DIAG_CTRL, 32'h0000_04A5, 32'hFFFF_FFFF, " (DIAG_CTRL fields)");
    ahb_write(REG_DIAG_CTRL, 0);
    ahb_write(REG_DIAG_DATA_LO, 32'hDEAD_BEEF);
    ahb_write(REG_DIAG_DATA_HI, 32'h0123_4567);
    expect_register(REG_DIAG_DATA_LO, 32'hDEAD_BEEF, 32'hFFFF_FFFF, " (DIAG_DATA_LO)");
    expect_register(REG_DIAG_DATA_HI, 32'h0123_4567, 32'hFFFF_FFFF, " (DIAG_DATA_HI)");
    ahb_write(REG_DIAG_DATA_LO, 0);
    ahb_write(REG_DIAG_DATA_HI, 0);

    // Read-only registers ignore writes
    ahb_write(REG_ID, 0);
    ahb_write(REG_STATUS, 32'hF);
    ahb_write(REG_ECC_LOG, 32'hFFFF_FFFF);
    ahb_write(REG_BIST_RESULT, 32'hF_FFFF);
    ahb_write(REG_BIST_CYCLES, 32'hFFFF);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (ID after write)");
    expect_register(REG_STATUS, 32'h1, 32'hFFFF_FFFF, " (STATUS after write)");
    expect_register(REG_ECC_LOG, 0, 32'hFFFF_FFFF, " (ECC_LOG after write)");
    expect_register(REG_BIST_RESULT, 0, 32'hFFFF_FFFF, " (BIST_RESULT after write)");
    expect_register(REG_BIST_CYCLES, 0, 32'hFFFF_FFFF, " (BIST_CYCLES after write)");

    // Unmapped offsets read zero and ignore writes
    for (bit [31:0] offset = 32'h3C; offset < 32'h100; offset += 4) begin
      ahb_write(offset, 32'hFFFF_FFFF);
      expect_register(offset, 0, 32'hFFFF_FFFF, " (unmapped)");
    end

    // Higher address bits and transfer size are ignored
    expect_register(32'hFFFF_FF00, ID_VALUE, 32'hFFFF_FFFF, " (ID through high address bits)");
    ahb_access(0, REG_ID, 0, value, 0);
    if (value != ID_VALUE)
      fail($sformatf("byte-sized read of ID gives 0x%08h", value));
    ahb_access(1, 32'h1234_5608, 32'h0000_0777, unused, 1);
    expect_register(REG_TIMEOUT, 32'h777, 32'hFFFF_FFFF, " (halfword write through high address bits)");

    // No transfer without hsel, with an idle or busy transfer, or while hready is low
    ahb_access(1, REG_TIMEOUT, 32'h0000_0111, unused, 2, 0);
    ahb_access(1, REG_TIMEOUT, 32'h0000_0222, unused, 2, 1);
    @(negedge clk);
    ahb_hsel <= 1'b0;
    ahb_haddr <= REG_TIMEOUT;
    ahb_htrans <= 2'd2;
    ahb_hwrite <= 1'b1;
    @(negedge clk);
    ahb_htrans <= 2'd0;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'h333;
    @(negedge clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= REG_TIMEOUT;
    ahb_htrans <= 2'd2;
    ahb_hwrite <= 1'b1;
    ahb_hready <= 1'b0;
    @(negedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwrite <= 1'b0;
    ahb_hready <= 1'b1;
    ahb_hwdata <= 32'h444;
    expect_register(REG_TIMEOUT, 32'h777, 32'hFFFF_FFFF, " (after writes that are no transfer)");
    ahb_write(REG_TIMEOUT, 32'h400);
  endtask

  // Counters clear on any write
  task automatic test_counter_clears();
    bit [31:0] value;
    $display("cycle %0d: counter write-clears", tick);
    ahb_read(REG_GRANTS, value);
    if (value[15:0] == 0)
      fail("GRANTS is zero before its write-clear check");
    ahb_read(REG_RELEASES, value);
    if (value[15:0] == 0)
      fail("RELEASES is zero before its write-clear check");
    ahb_read(REG_HINT_DROPS, value);
    if (value[15:0] == 0)
      fail("HINT_DROPS is zero before its write-clear check");
    ahb_write(REG_GRANTS, 32'hFFFF);
    ahb_write(REG_RELEASES, 32'h1);
    ahb_write(REG_HINT_DROPS, 0);
    model.clear_counters(0);
    model.clear_counters(1);
    counted_base = '{flits_seen[M_GRANT], flits_seen[M_RELEASE]};
    model.clear_counters(2);
    expect_register(REG_GRANTS, 0, 32'hFFFF_FFFF, " (GRANTS after write)");
    expect_register(REG_RELEASES, 0, 32'hFFFF_FFFF, " (RELEASES after write)");
    expect_register(REG_HINT_DROPS, 0, 32'hFFFF_FFFF, " (HINT_DROPS after write)");
  endtask

  // Each row of the operation table, one lookup at a time
  task automatic test_table();
    rfo_op op;
    rfo_op first;
    bit [35:0] a;
    bit [35:0] b;
    bit [35:0] c;
    bit [35:0] d;
    a = line_of(17, 'h0ABC);
    b = line_of(300, 'h1234);
    c = line_of(65, 'h3_0001);
    d = line_of(511, 'h7FF_FFFF);
    $display("cycle %0d: operation table", tick);

    // Reads
    op = issue(K_READ, 1, a);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    op = issue(K_READ, 1, a);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    op = issue(K_READ, 2, a);
    single(op);
    expect_bits(op, 1, 0, 0, 0, 0);

    // Store miss that invalidates two sharers
    op = issue(K_STORE, 3, a);
    single(op);
    expect_bits(op, 1, 0, 0, 1, 0);
    expect_after_last_ack(op, op.response_tick, "response");
    if (op.result_tick >= op.response_tick)
      fail($sformatf("%s: LLC result at %0d is not ahead of the response at %0d", op.text(), op.result_tick,
                     op.response_tick));

    // Store miss by the owner, then a read of an owned line
    op = issue(K_STORE, 3, a);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    op = issue(K_READ, 4, a);
    single(op);
    expect_bits(op, 1, 1, 3, 0, 0);

    // Store miss with no other sharer, and a store miss that misses
    op = issue(K_READ, 5, b);
    single(op);
    op = issue(K_STORE, 5, b);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    op = issue(K_STORE, 6, c);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);

    // Snoops
    op = issue(K_SNOOP, 25, a);
    single(op);
    expect_bits(op, 1, 0, 0, 1, 0);
    expect_after_last_ack(op, op.response_tick, "response");
    op = issue(K_SNOOP, 26, a);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);

    // LLC queries, evictions and drops
    op = issue(K_QUERY, 0, b);
    single(op);
    expect_bits(op, 1, 1, 5, 0, 0);
    op = issue(K_QUERY, 0, a);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    op = issue(K_EVICT, 0, c);
    single(op);
    expect_bits(op, 1, 1, 6, 1, 0);
    expect_after_last_ack(op, op.result_tick, "LLC result");
    op = issue(K_EVICT, 0, c);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    first = issue(K_READ, 7, d);
    single(first);
    op = issue(K_READ, 8, d);
    single(op);
    op = issue(K_DROP, 7, d);
    single(op);
    expect_bits(op, 1, 0, 0, 0, 0);
    op = issue(K_DROP, 9, d);
    single(op);
    op = issue(K_DROP, 8, d);
    single(op);
    op = issue(K_QUERY, 0, d);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
    op = issue(K_DROP, 5, b);
    single(op);
    op = issue(K_QUERY, 0, b);
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);

    // A hint granted at once, then released by a read
    op = issue(K_HINT, 10, b);
    wait_op(op);
    settle();
    if (!op.granted)
      fail($sformatf("%s to an unshared line got no grant", op.text()));
    op = issue(K_READ, 11, b);
    single(op);
    expect_bits(op, 1, 0, 0, 0, 0);

    // A hint for a line the core owns is dropped
    op = issue(K_STORE, 12, d);
    single(op);
    op = issue(K_HINT, 12, d);
    wait_op(op);
    settle();
    if (op.granted)
      fail($sformatf("%s for an owned line was granted", op.text()));
    check_counters("after the operation table");
  endtask

  // Acks that name no waiting entry are consumed with no effect
  task automatic test_stray_acks();
    rfo_ingress item;
    rfo_op op;
    $display("cycle %0d: stray acks", tick);
    for (int opcode = 0; opcode < 4; opcode++) begin
      item = new(3);
      item.opcode = opcode;
      item.index = opcode * 5;
      item.core = 2;
      ack_queue.push_back(item);
    end
    wait_cycles(20);
    op = issue(K_READ, 13, line_of(40, 'h55));
    single(op);
    expect_bits(op, 0, 0, 0, 0, 0);
  endtask

  // Largest uncontended latency, west pins to east pins
  task automatic measure_latency(output int largest);
    rfo_op op;
    int kinds[5];
    kinds = '{K_READ, K_STORE, K_SNOOP, K_READ, K_STORE};
    largest = 0;
    settle();
    foreach (kinds[i]) begin
      op = issue(kinds[i], kinds[i] == K_SNOOP ? 27 : 14 + i, line_of(100 + 37 * i, 'h700 + i));
      single(op);
      if (op.result_tick - op.arrival > largest)
        largest = int'(op.result_tick - op.arrival);
      if (op.result_tick - op.arrival != 5)
        fail($sformatf("%s: result %0d cycles after the flit, the specification gives 5", op.text(),
                       op.result_tick - op.arrival));
    end
  endtask

  task automatic test_basic();
    bit [31:0] value;
    rfo_op read;
    rfo_op query;
    int latency;

    // Ports closed and registers silent during the sweep
    apply_reset(4);
    wait_cycles(30);
    ahb_read(REG_ID, value);
    if (value != 0)
      fail($sformatf("ID reads 0x%08h during the sweep", value));
    ahb_write(REG_TIMEOUT, 32'h1234);
    ahb_write(REG_CTRL, 0);
    ahb_read(REG_STATUS, value);
    if (value != 0)
      fail($sformatf("STATUS reads 0x%08h during the sweep", value));

    // First accesses as the ports open
    read = issue(K_READ, 1, line_of(5, 'h99));
    query = issue(K_QUERY, 0, line_of(6, 'h98));
    while (!init_seen)
      @(posedge clk);
    ahb_read(REG_STATUS, value);
    if (value[0] != 1)
      fail($sformatf("STATUS reads 0x%08h in the first cycles after the sweep", value));
    wait_op(read);
    wait_op(query);
    if (read.arrival != init_tick + 1)
      fail($sformatf("the first request went out at cycle %0d, the first credit came at %0d", read.arrival, init_tick));
    if (query.arrival != init_tick)
      fail($sformatf("the first LLC request was taken at cycle %0d, the ports opened at %0d", query.arrival, init_tick));
    settle();
    expect_register(REG_TIMEOUT, 32'h400, 32'hFFFF, " (write during the sweep)");
    expect_register(REG_CTRL, 32'h1, 32'h1, " (write during the sweep)");

    // Reset at its minimum length, then every register from its reset value
    start_block(2);
    test_registers();
    measure_latency(latency);
    $display("FIGURE request_to_result_cycles %0d", latency);
    test_table();
    test_stray_acks();
    test_counter_clears();
    settle();
  endtask
