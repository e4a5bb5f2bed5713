// Memory BIST

  // Cycles from the tick that drives bist_start to the tick that sees bist_done
  localparam int BIST_SPECIFIED = 23556 + 1;

  // March operations of one group and of its last element
  localparam int GROUP_OPERATIONS = 10 * 256 + 6 * 6 * 256;
  localparam int ELEMENT_OPERATIONS = 6 * 256;

  // Group of each macro, by its bit in BIST_RESULT
  localparam bit [19:0] GROUP_1_MACROS = 20'h6FF00;

  // Tick that drove the last bist_start
  longint bist_start_tick;

  // Run the march once, restarted part way when asked; report the bench's count and the registers
  task automatic run_bist(output longint cycles, output bit [31:0] result, output bit [31:0] counted,
                          input int restart_after = 0);
    bit [31:0] status;
    longint start;
    bist_mode = 1'b1;
    apply_reset(4);
    wait_cycles(SWEEP_CYCLES + 50);
    @(negedge clk);
    bist_start <= 1'b1;
    start = tick;
    bist_start_tick = start;
    @(negedge clk);
    bist_start <= 1'b0;
    $display("cycle %0d: BIST started", start);
    if (restart_after > 0) begin
      repeat (restart_after - 1)
        @(negedge clk);
      if (bist_done)
        fail("bist_done high early in the run");
      bist_start <= 1'b1;
      start = tick;
      bist_start_tick = start;
      @(negedge clk);
      bist_start <= 1'b0;
      $display("cycle %0d: BIST restarted", start);
    end
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      if (tick - start > 30000) begin
        fail("bist_done never rose");
        finish_test();
      end
      if ((tick - start) % 5000 == 0)
        $display("cycle %0d: BIST running", tick);
    end
    cycles = tick - start;
    $display("cycle %0d: bist_done after %0d cycles, bist_fail %0d", tick, cycles, bist_fail);
    ahb_read(REG_BIST_RESULT, result);
    ahb_read(REG_BIST_CYCLES, counted);
    ahb_read(REG_STATUS, status);
    $display("cycle %0d: BIST_RESULT 0x%05h, BIST_CYCLES %0d, STATUS 0x%01h", tick, result[19:0], counted[15:0],
             status[3:0]);
    if (!status[1])
      fail("STATUS.BIST_DONE is clear after bist_done");
    if (status[2] != bist_fail)
      fail("STATUS.BIST_FAIL differs from bist_fail");
    if (bist_fail != (result[19:0] != 0))
      fail("bist_fail does not match BIST_RESULT");
    if (longint'(counted[15:0]) != cycles - 1)
      fail($sformatf("BIST_CYCLES reads %0d, the bench counted %0d from the cycle that drove bist_start", counted[15:0],
                     cycles));
    if (cycles != BIST_SPECIFIED)
      fail($sformatf("bist_done came %0d cycles after bist_start was driven, the specification gives %0d", cycles,
                     BIST_SPECIFIED));
    if (cycles > 29999)
      fail($sformatf("BIST took %0d cycles, over the limit of 29,999", cycles));
  endtask

  // After BIST, rst_n and the sweep leave every filter entry invalid
  task automatic check_filter_clear();
    rfo_op op;
    bist_mode = 1'b0;
    start_block();
    $display("cycle %0d: lookups after BIST", tick);
    for (int i = 0; i < 64; i++) begin
      op = issue(i % 2 ? K_QUERY : K_READ, i % 24, line_of(i * 8 + i / 8, 'h5000 + i));
    end
    settle();
    foreach (outstanding[i])
      expect_bits(outstanding[i], 0, 0, 0, 0, 0);
    for (int i = 0; i < 16; i++)
      void'(issue(K_SNOOP, 24 + i % 8, line_of(i * 32 + 1, 'h6000 + i)));
    settle();
  endtask

  task automatic test_bist();
    longint cycles;
    bit [31:0] result;
    bit [31:0] counted;
    run_bist(cycles, result, counted);
    $display("FIGURE bist_cycles %0d", cycles);
    if (result[19:0] != 0 || bist_fail)
      fail($sformatf("BIST failed on fault-free memories: 0x%05h", result[19:0]));
    check_filter_clear();
  endtask

  // A fault planted with @<edges> must start acting after group 0's last operation has reached its
  // macro and before group 1's last element begins, so that only a macro of group 1 can find it
  function automatic void check_late_faults();
    string text;
    longint edges;
    longint earliest;
    longint latest;
    earliest = bist_start_tick + GROUP_OPERATIONS + 4;
    latest = bist_start_tick + 2 * GROUP_OPERATIONS - ELEMENT_OPERATIONS;
    for (int n = 0; n < 6; n++) begin
      if (!$value$plusargs($sformatf("bist_fault_%0d=%%s", n), text))
        continue;
      edges = -1;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "@")
          edges = text.substr(i + 1, text.len() - 1).atoi();
      end
      if (edges < 0)
        continue;
      $display("cycle %0d: fault %0d acts after cycle %0d, which must lie from %0d to %0d", tick, n, edges, earliest,
               latest - 1);
      if (edges < earliest || edges >= latest)
        fail($sformatf("fault %0d acts after cycle %0d, %0d cycles after the last start and outside group 1", n, edges,
                       edges - bist_start_tick));
    end
  endfunction

  // Faults planted in the memory models by plusargs; +bist_expect gives the macros that must fail.
  // The run is restarted part way to check that a new start begins the march again
  task automatic test_bist_faults();
    longint cycles;
    bit [31:0] result;
    bit [31:0] counted;
    bit [31:0] expected;
    if (!$value$plusargs("bist_expect=%h", expected)) begin
      fail("no +bist_expect mask of planted faults");
      return;
    end

    // A second start part way through runs the march again from its beginning
    run_bist(cycles, result, counted, 1500);
    check_late_faults();
    if (result[19:0] != expected[19:0])
      fail($sformatf("BIST_RESULT 0x%05h, the planted faults are in 0x%05h", result[19:0], expected[19:0]));

    // Name each macro whose fail bit differs
    for (int i = 0; i < 20; i++) begin
      if (result[i] != expected[i])
        fail($sformatf("BIST_RESULT bit %0d (a group %0d macro) is %0d, expected %0d", i, GROUP_1_MACROS[i], result[i],
                       expected[i]));
    end
    if (!bist_fail)
      fail("bist_fail low with planted faults");
  endtask
