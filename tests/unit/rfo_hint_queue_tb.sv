// Hint queue unit testbench

`timescale 1ns/1ps

module rfo_hint_queue_tb;

  import rfo_pkg::*;

  localparam int DEPTH = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic push = 1'b0;
  lookup_t push_lookup = '0;
  logic lookup_valid;
  lookup_t lookup;
  logic take = 1'b0;
  logic [1:0] half_busy = '0;
  logic hint_left;
  logic bist_fail;

  rfo_hint_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_lookup(push_lookup),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .take(take),
    .half_busy(half_busy),
    .hint_left(hint_left),
    .test_mode(1'b0),
    .bist_mode(1'b0),
    .bist_run(1'b0),
    .bist_bus(16'd0),
    .bist_fail(bist_fail)
  );

  always #5 clk = ~clk;

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $finish;
  end

  int errors = 0;
  int cycle = 0;
  lookup_t queued [$];
  int taken = 0;
  int stalls = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic lookup_t random_hint();
    lookup_t hint;
    hint.kind = KIND_HINT;
    hint.core = 5'($urandom_range(0, 23));
    hint.transaction = 8'($urandom);
    hint.line = {4'($urandom), 32'($urandom)};
    return hint;
  endfunction

  // Run one cycle: push with the given chance while below the credit limit,
  // take with the given chance, and check the head against the reference
  task automatic step(input int push_percent, input int take_percent, input int busy_percent,
                      input bit expect_every_cycle);
    lookup_t hint;
    @(negedge clk);
    hint = random_hint();
    push = queued.size() < DEPTH && $urandom_range(0, 99) < push_percent;
    push_lookup = hint;
    push_lookup.kind = lookup_kind_t'($urandom);
    half_busy[0] = $urandom_range(0, 99) < busy_percent;
    half_busy[1] = $urandom_range(0, 99) < busy_percent;
    #1;
    if (queued.size() > 0) begin
      check(lookup_valid === !half_busy[queued[0].line[8]], "head not presented");
      check(lookup === queued[0], $sformatf("head %h, expected %h", lookup, queued[0]));
    end else begin
      check(lookup_valid === 1'b0, "head presented from an empty queue");
    end
    take = lookup_valid && $urandom_range(0, 99) < take_percent;
    if (expect_every_cycle) begin
      check(lookup_valid === 1'b1, "bubble in back-to-back hints");
      take = 1'b1;
    end
    #1;
    check(hint_left === take, "hint_left");
    if (take) begin
      void'(queued.pop_front());
      taken++;
    end else if (queued.size() > 0 && !half_busy[queued[0].line[8]]) begin
      stalls++;
    end
    if (push) begin
      queued.push_back(hint);
    end
    cycle++;
  endtask

  initial begin
    $display("reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    #1;
    check(lookup_valid === 1'b0, "head presented after reset");

    // A hint pushed in cycle 0 is presented in cycle 1
    $display("latency: a push into the empty queue is presented in the next cycle");
    step(100, 0, 0, 0);
    @(negedge clk);
    push = 1'b0;
    #1;
    check(lookup_valid === 1'b1 && lookup === queued[0], "pushed hint not presented in the next cycle");
    take = 1'b1;
    void'(queued.pop_front());
    @(negedge clk);
    take = 1'b0;
    #1;
    check(lookup_valid === 1'b0, "queue not empty after the take");

    // Push and take a stream of hints at one per cycle
    $display("stream: push and take one hint per cycle through the bypass");
    step(100, 0, 0, 0);
    for (int n = 0; n < 200; n++) begin
      step(100, 100, 0, 1);
    end
    while (queued.size() > 0) begin
      step(0, 100, 0, 1);
    end

    // Fill all 64 places, then empty them at one per cycle through the macro
    $display("full: 64 hints, then 64 takes back to back");
    for (int n = 0; n < DEPTH; n++) begin
      step(100, 0, 0, 0);
    end
    check(queued.size() == DEPTH, "queue not full");
    for (int n = 0; n < DEPTH; n++) begin
      step(0, 100, 0, 1);
    end
    step(0, 0, 0, 0);

    // Keep a backlog in the macro while hints stream through it
    $display("backlog: 30 hints held, then push and take one per cycle");
    for (int n = 0; n < 30; n++) begin
      step(100, 0, 0, 0);
    end
    for (int n = 0; n < 300; n++) begin
      step(100, 100, 0, 1);
    end
    while (queued.size() > 0) begin
      step(0, 100, 0, 1);
    end

    // Random pushes, takes and busy halves
    $display("random: 20000 cycles");
    for (int n = 0; n < 20000; n++) begin
      int phase;
      phase = (n / 500) % 4;
      step(phase == 0 ? 30 : phase == 1 ? 80 : 60, phase == 0 ? 90 : phase == 1 ? 40 : 70, 20, 0);
    end
    $display("random: %0d hints taken, %0d cycles with a presentable head not taken", taken, stalls);

    if (errors == 0) begin
      $display("rfo_hint_queue unit test PASS");
    end else begin
      $display("rfo_hint_queue unit test FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
