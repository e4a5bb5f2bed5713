// Mesh egress unit testbench

`timescale 1ns/1ps

module rfo_mesh_out_tb;

  import rfo_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] mesh_out_credit = '0;
  logic mesh_out_valid;
  logic [127:0] mesh_out_flit;
  logic inv_valid = 1'b0;
  message_t inv_message = '0;
  logic inv_ready;
  logic grant_push = 1'b0;
  message_t grant_message = '0;
  logic resp_push = 1'b0;
  message_t resp_message = '0;
  logic [3:0] grant_free;
  logic [3:0] resp_free;

  rfo_mesh_out dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_out_credit(mesh_out_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_flit(mesh_out_flit),
    .inv_valid(inv_valid),
    .inv_message(inv_message),
    .inv_ready(inv_ready),
    .grant_push(grant_push),
    .grant_message(grant_message),
    .resp_push(resp_push),
    .resp_message(resp_message),
    .grant_free(grant_free),
    .resp_free(resp_free)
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

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Reference: queued messages, credits, rotation and the flit due at the pins
  message_t queue [2][$];
  int queued [2] = '{0, 0};
  int counter [3] = '{4, 4, 4};
  bit returned [3] = '{0, 0, 0};
  int last = 2;
  bit flit_due = 0;
  logic [127:0] flit_expected;

  // Mesh stop: credits it owes back, with the cycle each is due
  int stop_held [3] = '{0, 0, 0};
  int flits [4] = '{0, 0, 0, 0};
  bit inv_taken = 0;

  function automatic message_t random_message(input egress_class_t kind);
    message_t message;
    message.kind = kind;
    message.core = 5'($urandom_range(0, 23));
    message.transaction = 8'($urandom);
    message.line = {4'($urandom), 32'($urandom)};
    message.hint_transaction = 8'($urandom);
    return message;
  endfunction

  function automatic logic [127:0] format(input message_t message, input logic [1:0] kind);
    logic [127:0] flit;
    flit = '0;
    flit[1:0] = kind;
    flit[10:6] = message.core;
    flit[18:11] = message.transaction;
    flit[54:19] = message.line;
    flit[62:55] = kind == 2'd1 ? message.hint_transaction : 8'd0;
    return flit;
  endfunction

  // Run one cycle with the given chances of each kind of traffic
  task automatic step(input int inv_percent, input int grant_percent, input int resp_percent,
                      input int credit_percent);
    bit request [3];
    int send;

    @(negedge clk);

    // Offer an invalidation, push grants, releases and responses within the free counts
    if (inv_taken) begin
      inv_valid = 1'b0;
    end
    if (!inv_valid || $urandom_range(0, 99) < 10) begin
      inv_valid = $urandom_range(0, 99) < inv_percent;
      inv_message = random_message(egress_class_t'($urandom));
    end
    grant_push = queued[0] + 1 <= 8 && $urandom_range(0, 99) < grant_percent;
    grant_message = random_message($urandom_range(0, 1) == 1 ? EGRESS_RELEASE : EGRESS_GRANT);
    resp_push = queued[1] + 1 <= 8 && $urandom_range(0, 99) < resp_percent;
    resp_message = random_message(egress_class_t'($urandom));

    // Return credits for flits the stop has passed on
    for (int c = 0; c < 3; c++) begin
      mesh_out_credit[c] = stop_held[c] > 0 && $urandom_range(0, 99) < credit_percent;
    end
    #1;

    // Check the pins and the free counts
    check(mesh_out_valid === flit_due, "flit valid");
    if (flit_due) begin
      check(mesh_out_flit === flit_expected, $sformatf("flit %h, expected %h", mesh_out_flit, flit_expected));
    end
    check(grant_free === 4'(8 - queue[0].size()), $sformatf("grant_free %0d", grant_free));
    check(resp_free === 4'(8 - queue[1].size()), $sformatf("resp_free %0d", resp_free));

    // Predict the class sent this cycle
    request[0] = inv_valid && counter[0] > 0;
    request[1] = queue[0].size() > 0 && counter[1] > 0;
    request[2] = queue[1].size() > 0 && counter[2] > 0;
    send = -1;
    for (int k = 1; k <= 3; k++) begin
      if (send < 0 && request[(last + k) % 3]) begin
        send = (last + k) % 3;
      end
    end
    check(inv_ready === (send == 0), $sformatf("inv_ready %b, expected class %0d", inv_ready, send));

    // Step the reference
    flit_due = send >= 0;
    if (send == 0) begin
      flit_expected = format(inv_message, 2'd0);
    end else if (send == 1) begin
      flit_expected = format(queue[0][0], queue[0][0].kind == EGRESS_RELEASE ? 2'd2 : 2'd1);
      void'(queue[0].pop_front());
    end else if (send == 2) begin
      flit_expected = format(queue[1][0], 2'd3);
      void'(queue[1].pop_front());
    end
    if (send >= 0) begin
      counter[send]--;
      last = send;
      stop_held[send]++;
      flits[flit_expected[1:0]]++;
    end
    for (int c = 0; c < 3; c++) begin
      counter[c] += returned[c];
      returned[c] = mesh_out_credit[c];
      if (mesh_out_credit[c]) begin
        stop_held[c]--;
      end
      check(counter[c] >= 0 && stop_held[c] <= 4, $sformatf("class %0d over its credits", c));
    end
    if (grant_push) begin
      queue[0].push_back(grant_message);
    end
    if (resp_push) begin
      queue[1].push_back(resp_message);
    end
    inv_taken = send == 0;
    queued[0] = queue[0].size();
    queued[1] = queue[1].size();
    cycle++;
  endtask

  initial begin
    $display("reset: four credits per class, eight free places per queue");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    #1;
    check(mesh_out_valid === 1'b0 && grant_free === 4'd8 && resp_free === 4'd8, "state after reset");

    // Latency of each class from an idle start
    $display("latency: invalidation offered in cycle 0 at the pins in cycle 1, a push in cycle 0 in cycle 2");
    @(negedge clk);
    inv_valid = 1'b1;
    inv_message = random_message(EGRESS_INVALIDATION);
    #1;
    check(inv_ready === 1'b1, "invalidation not taken at once");
    flit_expected = format(inv_message, 2'd0);
    @(negedge clk);
    inv_valid = 1'b0;
    grant_push = 1'b1;
    grant_message = random_message(EGRESS_GRANT);
    #1;
    check(mesh_out_valid === 1'b1 && mesh_out_flit === flit_expected, "invalidation not at the pins in the next cycle");
    check(inv_ready === 1'b0, "inv_ready without inv_valid");
    flit_expected = format(grant_message, 2'd1);
    @(negedge clk);
    grant_push = 1'b0;
    #1;
    check(mesh_out_valid === 1'b0, "flit in the cycle after the push");
    check(grant_free === 4'd7, "grant_free after one push");
    @(negedge clk);
    #1;
    check(mesh_out_valid === 1'b1 && mesh_out_flit === flit_expected, "grant not at the pins two cycles after its push");
    check(grant_free === 4'd8, "grant_free after the grant left");
    @(negedge clk);
    mesh_out_credit = 3'b011;
    @(negedge clk);
    mesh_out_credit = 3'b000;
    @(negedge clk);
    @(negedge clk);
    last = 1;

    // Every class busy with no credit returned: rotation, then four of each
    $display("credits: three classes busy, rotation, and a stop after four flits each");
    for (int n = 0; n < 30; n++) begin
      step(100, 100, 100, 0);
    end
    check(flits[0] == 4 && flits[1] + flits[2] == 4 && flits[3] == 4,
          $sformatf("flits sent without credit return: %0d %0d %0d %0d", flits[0], flits[1], flits[2], flits[3]));

    // One credit returned per class lets one more flit of each leave
    $display("credits: one credit returned per class");
    for (int n = 0; n < 10; n++) begin
      step(100, 0, 0, n == 0 ? 100 : 0);
    end
    check(flits[0] == 5 && flits[1] + flits[2] == 5 && flits[3] == 5, "one flit per returned credit");

    // Random traffic and credit returns
    $display("random: 20000 cycles");
    for (int n = 0; n < 20000; n++) begin
      int phase;
      phase = (n / 1000) % 3;
      step(phase == 0 ? 60 : 30, phase == 1 ? 60 : 30, 40, phase == 2 ? 20 : 70);
    end
    $display("random: flits by class %0d %0d %0d %0d", flits[0], flits[1], flits[2], flits[3]);

    if (errors == 0) begin
      $display("rfo_mesh_out unit test PASS");
    end else begin
      $display("rfo_mesh_out unit test FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
