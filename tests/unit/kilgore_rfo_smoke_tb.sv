// kilgore_rfo bring-up smoke test

`timescale 1ns / 1ps

module kilgore_rfo_smoke_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mesh_in_valid = 1'b0;
  logic [127:0] mesh_in_flit = '0;
  logic [3:0] mesh_in_credit;
  logic mesh_out_valid;
  logic [127:0] mesh_out_flit;
  logic [2:0] mesh_out_credit = '0;
  logic llc_req_valid = 1'b0;
  logic [63:0] llc_req_data = '0;
  logic llc_req_ready;
  logic llc_res_valid;
  logic [63:0] llc_res_data;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;
  logic bist_done;
  logic bist_fail;

  kilgore_rfo dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_flit(mesh_in_flit),
    .mesh_in_credit(mesh_in_credit),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_flit(mesh_out_flit),
    .mesh_out_credit(mesh_out_credit),
    .llc_req_valid(llc_req_valid),
    .llc_req_data(llc_req_data),
    .llc_req_ready(llc_req_ready),
    .llc_res_valid(llc_res_valid),
    .llc_res_data(llc_res_data),
    .llc_res_ready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #0.625 clk = !clk;

  int cycle = 0;
  int errors = 0;
  int credits [4] = '{0, 0, 0, 0};

  // Egress flits and LLC results seen at the pins, with their cycle
  logic [127:0] flits [$];
  int flit_cycles [$];
  logic [63:0] results [$];
  int result_cycles [$];

  always @(negedge clk) begin
    cycle <= cycle + 1;
    mesh_out_credit <= '0;
    for (int c = 0; c < 4; c++) begin
      if (mesh_in_credit[c]) begin
        credits[c] = credits[c] + 1;
      end
    end
    if (mesh_out_valid) begin
      flits.push_back(mesh_out_flit);
      flit_cycles.push_back(cycle);
      case (mesh_out_flit[1:0])
        2'd0: mesh_out_credit[0] <= 1'b1;
        2'd3: mesh_out_credit[2] <= 1'b1;
        default: mesh_out_credit[1] <= 1'b1;
      endcase
    end
    if (llc_res_valid) begin
      results.push_back(llc_res_data);
      result_cycles.push_back(cycle);
    end
  end

  task automatic fail(string text);
    $display("FAIL: %s", text);
    errors++;
  endtask

  // Drive one ingress flit for one cycle, returning its cycle
  task automatic send(input logic [1:0] flit_class, input logic [3:0] opcode, input logic [4:0] source,
                      input logic [7:0] transaction, input logic [35:0] line, output int sent);
    while (credits[flit_class] == 0) begin
      @(negedge clk);
    end
    credits[flit_class]--;
    mesh_in_valid = 1'b1;
    mesh_in_flit = '0;
    mesh_in_flit[1:0] = flit_class;
    mesh_in_flit[5:2] = opcode;
    mesh_in_flit[10:6] = source;
    mesh_in_flit[18:11] = transaction;
    mesh_in_flit[54:19] = line;
    sent = cycle;
    @(negedge clk);
    mesh_in_valid = 1'b0;
  endtask

  task automatic ahb_write(input logic [7:0] offset, input logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr = 32'(offset);
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge clk);
  endtask

  // Drive one LLC request until it is taken
  task automatic llc_send(input logic [1:0] opcode, input logic [4:0] core, input logic [7:0] transaction,
                          input logic [35:0] line);
    llc_req_valid = 1'b1;
    llc_req_data = '0;
    llc_req_data[1:0] = opcode;
    llc_req_data[6:2] = core;
    llc_req_data[14:7] = transaction;
    llc_req_data[50:15] = line;
    do begin
      @(negedge clk);
    end while (!llc_req_ready);
    llc_req_valid = 1'b0;
  endtask

  task automatic expect_none(input int cycles);
    repeat (cycles) @(negedge clk);
    if (flits.size() != 0 || results.size() != 0) begin
      fail($sformatf("unexpected: %0d flits, %0d results (first flit %h)", flits.size(), results.size(),
                     flits.size() != 0 ? flits[0] : '0));
      flits.delete();
      flit_cycles.delete();
      results.delete();
      result_cycles.delete();
    end
  endtask

  task automatic wait_result(output logic [63:0] result, output int seen);
    int guard;
    guard = 0;
    while (results.size() == 0 && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (results.size() == 0) begin
      fail("no LLC result");
      result = '0;
      seen = cycle;
    end else begin
      result = results.pop_front();
      seen = result_cycles.pop_front();
    end
  endtask

  task automatic wait_flit(input logic [1:0] flit_class, output logic [127:0] flit);
    int guard;
    guard = 0;
    while (flits.size() == 0 && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    if (flits.size() == 0) begin
      fail($sformatf("no egress flit of class %0d", flit_class));
      flit = '0;
    end else begin
      flit = flits.pop_front();
      void'(flit_cycles.pop_front());
      if (flit[1:0] != flit_class) begin
        fail($sformatf("egress class %0d, expected %0d", flit[1:0], flit_class));
      end
    end
  endtask

  task automatic check_result(input logic [63:0] result, input logic [2:0] kind, input logic [35:0] line,
                              input logic hit, input logic invalidating, input logic claimed);
    if (result[2:0] != kind || result[51:16] != line || result[52] != hit || result[59] != invalidating ||
        result[60] != claimed) begin
      fail($sformatf("result %h: kind %0d line %h hit %0d invalidating %0d claimed %0d", result,
                     result[2:0], result[51:16], result[52], result[59], result[60]));
    end
  endtask

  initial begin
    logic [63:0] result;
    logic [127:0] flit;
    logic [7:0] entry;
    int sent;
    int seen;
    int first;
    logic [35:0] line_a;
    logic [35:0] line_b;
    logic [35:0] line_c;
    logic [35:0] line_e;
    logic [35:0] line_f;

    line_a = 36'h0_1234_5010;
    line_b = 36'h0_0AB0_0123;
    line_c = 36'h0_0CC0_0042;
    line_e = 36'h0_0EE0_0077;
    line_f = 36'h0_0FF0_0111;

    // Reset, then wait for the initialisation sweep
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("reset released at cycle %0d", cycle);
    while (!llc_req_ready && cycle < 2000) begin
      @(negedge clk);
    end
    $display("init done at cycle %0d", cycle);
    repeat (10) @(negedge clk);

    // Read miss, and its latency from west pins to east pins
    send(2'd0, 4'd0, 5'd3, 8'h11, line_a, sent);
    wait_result(result, seen);
    check_result(result, 3'd0, line_a, 1'b0, 1'b0, 1'b0);
    $display("read miss: result %h after %0d cycles", result, seen - sent);
    if (seen - sent != 5) begin
      fail($sformatf("request to result took %0d cycles", seen - sent));
    end
    $display("FIGURE request_to_result_cycles %0d", seen - sent);

    // Two more readers, each a hit
    send(2'd0, 4'd0, 5'd4, 8'h12, line_a, sent);
    wait_result(result, seen);
    check_result(result, 3'd0, line_a, 1'b1, 1'b0, 1'b0);
    send(2'd0, 4'd0, 5'd5, 8'h13, line_a, sent);
    wait_result(result, seen);
    check_result(result, 3'd0, line_a, 1'b1, 1'b0, 1'b0);
    $display("reads by cores 4 and 5 hit");

    // Store miss with three sharers: invalidations, acks, then the response
    send(2'd0, 4'd1, 5'd6, 8'h14, line_a, sent);
    wait_result(result, seen);
    check_result(result, 3'd1, line_a, 1'b1, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++) begin
      wait_flit(2'd0, flit);
      if (flit[10:6] != 5'(3 + i) || flit[54:19] != line_a) begin
        fail($sformatf("invalidation %0d went to core %0d", i, flit[10:6]));
      end
      entry = flit[18:11];
    end
    $display("store miss: invalidations to cores 3, 4, 5 for entry %0d", entry);
    for (int i = 0; i < 3; i++) begin
      send(2'd3, 4'd0, 5'(3 + i), entry, '0, sent);
    end
    wait_flit(2'd3, flit);
    if (flit[10:6] != 5'd6 || flit[18:11] != 8'h14) begin
      fail($sformatf("response to core %0d transaction %h", flit[10:6], flit[18:11]));
    end
    $display("store miss: response after the last ack");

    // Hint to an unshared line: grant, grant ack, then the claim
    send(2'd2, 4'd0, 5'd7, 8'h21, line_b, sent);
    wait_flit(2'd1, flit);
    if (flit[10:6] != 5'd7 || flit[62:55] != 8'h21 || flit[54:19] != line_b) begin
      fail($sformatf("grant %h", flit));
    end
    entry = flit[18:11];
    $display("hint: grant to core 7 from entry %0d", entry);
    send(2'd3, 4'd2, 5'd7, entry, '0, sent);
    repeat (4) @(negedge clk);
    send(2'd0, 4'd1, 5'd7, 8'h22, line_b, sent);
    wait_result(result, seen);
    check_result(result, 3'd1, line_b, 1'b0, 1'b0, 1'b1);
    wait_flit(2'd3, flit);
    if (flit[10:6] != 5'd7 || flit[18:11] != 8'h22) begin
      fail($sformatf("claim response %h", flit));
    end
    $display("claim: result with the claimed bit and a response");

    // A read of the owned line by another core
    send(2'd0, 4'd0, 5'd8, 8'h23, line_b, sent);
    wait_result(result, seen);
    if (result[53] != 1'b1 || result[58:54] != 5'd7) begin
      fail($sformatf("read of owned line: result %h", result));
    end

    // Back-to-back clean reads, one result per cycle
    for (int i = 0; i < 4; i++) begin
      send(2'd0, 4'd0, 5'd9, 8'(8'h30 + i), 36'h0_5000_0000 + 36'(i * 3), sent);
    end
    for (int i = 0; i < 4; i++) begin
      wait_result(result, seen);
    end
    expect_none(10);
    fork
      begin
        int burst_sent;
        for (int i = 0; i < 8; i++) begin
          send(2'd0, 4'd0, 5'd9, 8'(8'h40 + i), 36'h0_5000_0000 + 36'((i % 4) * 3), burst_sent);
        end
      end
    join_none
    wait_result(result, seen);
    first = seen;
    for (int i = 1; i < 8; i++) begin
      wait_result(result, seen);
      if (seen != first + i) begin
        fail($sformatf("clean read %0d left in cycle %0d, first in %0d", i, seen, first));
      end
    end
    $display("clean reads: eight results in eight cycles");
    expect_none(10);

    // Hint to a shared line: invalidation, ack, then the grant
    send(2'd0, 4'd0, 5'd13, 8'h50, line_e, sent);
    wait_result(result, seen);
    send(2'd2, 4'd0, 5'd14, 8'h51, line_e, sent);
    wait_flit(2'd0, flit);
    if (flit[10:6] != 5'd13) begin
      fail($sformatf("hint invalidation %h", flit));
    end
    send(2'd3, 4'd0, 5'd13, flit[18:11], '0, sent);
    wait_flit(2'd1, flit);
    if (flit[10:6] != 5'd14 || flit[62:55] != 8'h51) begin
      fail($sformatf("grant after the last ack %h", flit));
    end
    entry = flit[18:11];
    send(2'd3, 4'd2, 5'd14, entry, '0, sent);
    $display("hint to a shared line: granted after the ack");

    // A competing read releases the grant and waits for the release ack
    send(2'd0, 4'd0, 5'd12, 8'h52, line_e, sent);
    wait_flit(2'd2, flit);
    if (flit[10:6] != 5'd14 || flit[18:11] != entry) begin
      fail($sformatf("release %h", flit));
    end
    expect_none(10);
    send(2'd3, 4'd1, 5'd14, entry, '0, sent);
    wait_result(result, seen);
    check_result(result, 3'd0, line_e, 1'b1, 1'b0, 1'b0);
    if (result[53] != 1'b0) begin
      fail("read after the release saw the line owned");
    end
    $display("competing read: release, release ack, then the result");

    // Grant timeout: release without a claim, then an ordinary store miss
    ahb_write(8'h08, 32'd40);
    send(2'd2, 4'd0, 5'd10, 8'h60, line_c, sent);
    wait_flit(2'd1, flit);
    entry = flit[18:11];
    send(2'd3, 4'd2, 5'd10, entry, '0, sent);
    wait_flit(2'd2, flit);
    if (flit[10:6] != 5'd10 || flit[18:11] != entry) begin
      fail($sformatf("expiry release %h", flit));
    end
    send(2'd3, 4'd1, 5'd10, entry, '0, sent);
    repeat (4) @(negedge clk);
    send(2'd0, 4'd1, 5'd10, 8'h61, line_c, sent);
    wait_result(result, seen);
    check_result(result, 3'd1, line_c, 1'b0, 1'b0, 1'b0);
    wait_flit(2'd3, flit);
    $display("timeout: release, then an ordinary store miss");

    // Snoop of an owned line
    send(2'd1, 4'd0, 5'd20, 8'h70, line_a, sent);
    wait_result(result, seen);
    check_result(result, 3'd2, line_a, 1'b1, 1'b1, 1'b0);
    wait_flit(2'd0, flit);
    if (flit[10:6] != 5'd6) begin
      fail($sformatf("snoop invalidation %h", flit));
    end
    send(2'd3, 4'd0, 5'd6, flit[18:11], '0, sent);
    wait_flit(2'd3, flit);
    if (flit[10:6] != 5'd20 || flit[18:11] != 8'h70) begin
      fail($sformatf("snoop response %h", flit));
    end
    $display("snoop: invalidation, ack, response");

    // LLC query, drop and eviction
    send(2'd0, 4'd0, 5'd15, 8'h80, line_f, sent);
    wait_result(result, seen);
    send(2'd0, 4'd0, 5'd16, 8'h81, line_f, sent);
    wait_result(result, seen);
    llc_send(2'd0, 5'd0, 8'h82, line_f);
    wait_result(result, seen);
    check_result(result, 3'd3, line_f, 1'b1, 1'b0, 1'b0);
    llc_send(2'd2, 5'd16, 8'h83, line_f);
    wait_result(result, seen);
    check_result(result, 3'd5, line_f, 1'b1, 1'b0, 1'b0);
    llc_send(2'd1, 5'd0, 8'h84, line_f);
    wait_flit(2'd0, flit);
    if (flit[10:6] != 5'd15) begin
      fail($sformatf("eviction invalidation %h", flit));
    end
    expect_none(10);
    send(2'd3, 4'd0, 5'd15, flit[18:11], '0, sent);
    wait_result(result, seen);
    check_result(result, 3'd4, line_f, 1'b1, 1'b1, 1'b0);
    if (result[15:8] != 8'h84) begin
      fail($sformatf("eviction result transaction %h", result[15:8]));
    end
    $display("LLC: query, drop, and an eviction whose result follows the ack");

    // Nine lines of one set: the ninth takes a victim
    for (int i = 0; i < 9; i++) begin
      send(2'd0, 4'd0, 5'(i), 8'(8'h90 + i), {27'(100 + i), 9'h1A5}, sent);
      wait_result(result, seen);
    end
    wait_flit(2'd0, flit);
    if (flit[10:6] != 5'd0 || flit[54:19] != {27'd100, 9'h1A5}) begin
      fail($sformatf("victim invalidation %h", flit));
    end
    send(2'd3, 4'd0, 5'd0, flit[18:11], '0, sent);
    expect_none(10);
    $display("victim: the oldest line of a full set is invalidated");

    repeat (20) @(negedge clk);
    if (flits.size() != 0 || results.size() != 0) begin
      fail($sformatf("%0d flits and %0d results left over", flits.size(), results.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
