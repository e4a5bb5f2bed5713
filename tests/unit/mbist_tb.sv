// Memory BIST and register block unit testbench

`timescale 1ns/1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic [1:0] bist_run;
  logic [15:0] bist_bus;
  logic [19:0] macro_fail;
  logic bist_done;
  logic bist_fail;
  logic [19:0] fail_vector;
  logic [15:0] bist_cycles;

  logic filter_ce = 1'b0;
  logic filter_we = 1'b0;
  logic [7:0] filter_addr = 8'd0;
  logic [63:0] filter_wdata = 64'd0;
  logic [63:0] filter_rdata [16];
  logic queue_we = 1'b0;
  logic [5:0] queue_waddr = 6'd0;
  logic [63:0] queue_wdata = 64'd0;
  logic queue_re = 1'b0;
  logic [5:0] queue_raddr = 6'd0;
  logic [63:0] queue_rdata;

  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 32'd0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic cfg_hint_enable;
  logic [15:0] cfg_timeout;
  logic init_done = 1'b0;
  logic ecc_corrected = 1'b0;
  logic ecc_uncorrected = 1'b0;
  logic [8:0] ecc_set = 9'd0;
  logic [2:0] ecc_way = 3'd0;
  logic hint_dropped = 1'b0;
  logic grant_sent = 1'b0;
  logic release_sent = 1'b0;
  logic diag_request;
  logic diag_write;
  logic [8:0] diag_set;
  logic [2:0] diag_way;
  logic [63:0] diag_wdata;
  logic diag_done = 1'b0;
  logic [63:0] diag_rdata = 64'd0;

  int errors = 0;
  real period_ns = 1.25;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Controller
  rfo_mbist_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_run(bist_run),
    .bist_bus(bist_bus),
    .macro_fail(macro_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .fail_vector(fail_vector),
    .bist_cycles(bist_cycles)
  );

  // Filter macros 0 to 15, way i of set half i / 8
  for (genvar i = 0; i < 16; i++) begin : g_filter
    rfo_sram_sp #(.WORDS(256), .BITS(64)) u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .ce(filter_ce),
      .we(filter_we),
      .addr(filter_addr),
      .wdata(filter_wdata),
      .rdata(filter_rdata[i]),
      .test_mode(test_mode),
      .bist_mode(bist_mode),
      .bist_run(bist_run[i / 8]),
      .bist_bus(bist_bus),
      .bist_fail(macro_fail[i])
    );
  end

  // Replacement macros 16 and 17
  for (genvar i = 0; i < 2; i++) begin : g_replacement
    rfo_sram_sp #(.WORDS(256), .BITS(32)) u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .ce(1'b0),
      .we(1'b0),
      .addr(8'd0),
      .wdata(32'd0),
      .rdata(),
      .test_mode(test_mode),
      .bist_mode(bist_mode),
      .bist_run(bist_run[i]),
      .bist_bus(bist_bus),
      .bist_fail(macro_fail[16 + i])
    );
  end

  // Hint queue, macro 18
  rfo_sram_1r1w #(.WORDS(64), .BITS(64)) u_hint_queue (
    .clk(clk),
    .rst_n(rst_n),
    .we(queue_we),
    .waddr(queue_waddr),
    .wdata(queue_wdata),
    .re(queue_re),
    .raddr(queue_raddr),
    .rdata(queue_rdata),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_run(bist_run[1]),
    .bist_bus(bist_bus),
    .bist_fail(macro_fail[18])
  );

  // Tracker payload, macro 19
  rfo_sram_sp #(.WORDS(64), .BITS(28)) u_payload (
    .clk(clk),
    .rst_n(rst_n),
    .ce(1'b0),
    .we(1'b0),
    .addr(6'd0),
    .wdata(28'd0),
    .rdata(),
    .test_mode(test_mode),
    .bist_mode(bist_mode),
    .bist_run(bist_run[0]),
    .bist_bus(bist_bus),
    .bist_fail(macro_fail[19])
  );

  // Register block
  rfo_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cfg_hint_enable(cfg_hint_enable),
    .cfg_timeout(cfg_timeout),
    .init_done(init_done),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .ecc_set(ecc_set),
    .ecc_way(ecc_way),
    .hint_dropped(hint_dropped),
    .grant_sent(grant_sent),
    .release_sent(release_sent),
    .diag_request(diag_request),
    .diag_write(diag_write),
    .diag_set(diag_set),
    .diag_way(diag_way),
    .diag_wdata(diag_wdata),
    .diag_done(diag_done),
    .diag_rdata(diag_rdata),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_vector(fail_vector),
    .bist_cycles(bist_cycles)
  );

  // Count diagnostic requests
  int diag_requests;
  always @(posedge clk) begin
    if (!rst_n)
      diag_requests <= 0;
    else if (diag_request)
      diag_requests <= diag_requests + 1;
  end

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // AHB master, one transfer at a time
  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  task automatic expect_register(input string name, input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    check(name, 64'(data), 64'(expected));
  endtask

  // Pulse hint_dropped (0), grant_sent (1) or release_sent (2)
  task automatic pulse(input int which, input int count);
    repeat (count) begin
      @(negedge clk);
      hint_dropped = which == 0;
      grant_sent = which == 1;
      release_sent = which == 2;
      @(negedge clk);
      hint_dropped = 1'b0;
      grant_sent = 1'b0;
      release_sent = 1'b0;
    end
  endtask

  // Functional access through the wrappers
  task automatic test_functional();
    $display("functional: write and read through the wrappers");
    @(negedge clk);
    filter_ce = 1'b1;
    filter_we = 1'b1;
    filter_addr = 8'd5;
    filter_wdata = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    filter_we = 1'b0;
    @(negedge clk);
    filter_ce = 1'b0;
    check("filter read", filter_rdata[7], 64'h0123_4567_89AB_CDEF);

    test_mode = 1'b1;
    filter_ce = 1'b1;
    filter_we = 1'b1;
    filter_wdata = 64'hFFFF_0000_FFFF_0000;
    @(negedge clk);
    filter_we = 1'b0;
    @(negedge clk);
    filter_ce = 1'b0;
    test_mode = 1'b0;
    check("filter write blocked by test_mode", filter_rdata[12], 64'h0123_4567_89AB_CDEF);

    queue_we = 1'b1;
    queue_waddr = 6'd9;
    queue_wdata = 64'hAAAA_5555_0000_1111;
    @(negedge clk);
    queue_wdata = 64'h2222_3333_4444_5555;
    queue_re = 1'b1;
    queue_raddr = 6'd9;
    @(negedge clk);
    queue_we = 1'b0;
    check("hint queue read beside a write", queue_rdata, 64'hAAAA_5555_0000_1111);
    @(negedge clk);
    queue_re = 1'b0;
    check("hint queue read after the write", queue_rdata, 64'h2222_3333_4444_5555);
  endtask

  // Register block over AHB
  task automatic test_registers();
    int requests;

    $display("registers: closed until the sweep ends");
    expect_register("ID before INIT_DONE", 32'h0000_0000, 32'h0);
    expect_register("STATUS before INIT_DONE", 32'h0C, 32'h0);
    init_done = 1'b1;

    $display("registers: reset values and decode");
    expect_register("ID", 32'h0000_0000, 32'h5246_4F01);
    expect_register("ID above the block", 32'hFFFF_FF00, 32'h5246_4F01);
    expect_register("CTRL", 32'h04, 32'h1);
    expect_register("TIMEOUT", 32'h08, 32'h400);
    expect_register("ECC_LOG", 32'h18, 32'h0);
    expect_register("unmapped 0x3C", 32'h3C, 32'h0);
    expect_register("unmapped 0xFC", 32'hFC, 32'h0);
    expect_register("STATUS with INIT_DONE", 32'h0C, 32'h1);
    check("hreadyout and hresp", {ahb_hreadyout, ahb_hresp}, 2'b10);

    $display("registers: configuration");
    ahb_write(32'h04, 32'hFFFF_FFFE);
    cycles(1);
    check("cfg_hint_enable", cfg_hint_enable, 0);
    expect_register("CTRL", 32'h04, 32'h0);
    ahb_write(32'h08, 32'h1234_5678);
    expect_register("TIMEOUT straight after its write", 32'h08, 32'h5678);
    check("cfg_timeout", cfg_timeout, 16'h5678);
    ahb_write(32'h3C, 32'hFFFF_FFFF);
    expect_register("unmapped after a write", 32'h3C, 32'h0);

    $display("registers: idle and unselected transfers");
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr = 32'h08;
    @(negedge clk);
    ahb_hwdata = 32'h1111;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(negedge clk);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h2222;
    expect_register("TIMEOUT after ignored transfers", 32'h08, 32'h5678);

    $display("registers: event counters");
    pulse(1, 3);
    pulse(2, 2);
    pulse(0, 1);
    expect_register("GRANTS", 32'h20, 32'd3);
    expect_register("RELEASES", 32'h24, 32'd2);
    expect_register("HINT_DROPS", 32'h1C, 32'd1);
    ahb_write(32'h20, 32'h0);
    expect_register("GRANTS after its write", 32'h20, 32'd0);
    // An event in the data phase of the clearing write is lost
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 32'h24;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    release_sent = 1'b1;
    @(negedge clk);
    release_sent = 1'b0;
    expect_register("RELEASES, write beside an event", 32'h24, 32'd0);
    @(negedge clk);
    hint_dropped = 1'b1;
    cycles(70000);
    hint_dropped = 1'b0;
    expect_register("HINT_DROPS saturated", 32'h1C, 32'hFFFF);

    $display("registers: error log");
    @(negedge clk);
    ecc_corrected = 1'b1;
    ecc_set = 9'h1A5;
    ecc_way = 3'd5;
    @(negedge clk);
    ecc_corrected = 1'b0;
    expect_register("ECC_CORRECTED", 32'h10, 32'd1);
    expect_register("ECC_LOG corrected", 32'h18, 32'h8000_0BA5);
    @(negedge clk);
    ecc_uncorrected = 1'b1;
    ecc_set = 9'h003;
    ecc_way = 3'd2;
    @(negedge clk);
    ecc_uncorrected = 1'b0;
    expect_register("ECC_UNCORRECTED", 32'h14, 32'd1);
    expect_register("ECC_LOG uncorrectable", 32'h18, 32'h8001_0403);
    ahb_write(32'h10, 32'h0);
    expect_register("ECC_CORRECTED cleared", 32'h10, 32'd0);
    expect_register("ECC_UNCORRECTED kept", 32'h14, 32'd1);
    expect_register("ECC_LOG emptied", 32'h18, 32'h0001_0403);

    $display("registers: diagnostic write and read");
    ahb_write(32'h34, 32'hDEAD_BEEF);
    ahb_write(32'h38, 32'h0BAD_F00D);
    requests = diag_requests;
    ahb_write(32'h30, 32'h8001_0E34);
    cycles(2);
    check("diag_request", 64'(diag_requests - requests), 64'd1);
    check("diag target", {diag_write, diag_way, diag_set}, {1'b1, 3'd7, 9'h034});
    check("diag_wdata", diag_wdata, 64'h0BAD_F00D_DEAD_BEEF);
    expect_register("DIAG_CTRL busy", 32'h30, 32'h8001_0E34);
    expect_register("STATUS busy", 32'h0C, 32'h9);
    ahb_write(32'h30, 32'h8000_0001);
    ahb_write(32'h34, 32'h1);
    cycles(1);
    check("start while busy ignored", 64'(diag_requests - requests), 64'd1);
    check("diag target held", {diag_write, diag_way, diag_set}, {1'b1, 3'd7, 9'h034});
    check("diag_wdata held", diag_wdata, 64'h0BAD_F00D_DEAD_BEEF);
    @(negedge clk);
    diag_done = 1'b1;
    diag_rdata = 64'h1111_2222_3333_4444;
    @(negedge clk);
    diag_done = 1'b0;
    expect_register("DIAG_CTRL done", 32'h30, 32'h0001_0E34);
    expect_register("DIAG_DATA_LO kept after a write", 32'h34, 32'hDEAD_BEEF);
    ahb_write(32'h30, 32'h8000_0203);
    cycles(3);
    check("diag read target", {diag_write, diag_way, diag_set}, {1'b0, 3'd1, 9'h003});
    @(negedge clk);
    diag_done = 1'b1;
    diag_rdata = 64'h5555_6666_7777_8888;
    @(negedge clk);
    diag_done = 1'b0;
    diag_rdata = 64'd0;
    expect_register("DIAG_DATA_LO after a read", 32'h34, 32'h7777_8888);
    expect_register("DIAG_DATA_HI after a read", 32'h38, 32'h5555_6666);
    expect_register("STATUS idle", 32'h0C, 32'h1);
    check("diagnostic requests", 64'(diag_requests - requests), 64'd2);
  endtask

  // BIST run, timed from the edge that samples bist_start to the edge that sets bist_done
  task automatic run_bist(input logic [19:0] expected_fail);
    int measured;
    $display("bist: starting, expecting fail vector %05h", expected_fail);
    init_done = 1'b1;
    @(negedge clk);
    bist_mode = 1'b1;
    cycles(2);
    bist_start = 1'b1;
    @(posedge clk);
    measured = 0;
    do begin
      @(posedge clk);
      measured++;
      @(negedge clk);
      if (measured % 4000 == 0)
        $display("bist: cycle %0d, groups running %b", measured, bist_run);
    end while (!bist_done && measured < 40000);
    bist_start = 1'b0;
    $display("bist: done after %0d cycles, bist_cycles %0d, bist_fail %b, fail vector %05h",
             measured, bist_cycles, bist_fail, fail_vector);
    $display("FIGURE bist_cycles %0d", measured);
    check("bist_done", bist_done, 1'b1);
    check("bist_cycles against the measured count", bist_cycles, 64'(measured));
    check("fail vector", fail_vector, expected_fail);
    check("bist_fail", bist_fail, expected_fail != 0);
    check("sticky fails of the collars", macro_fail, expected_fail);
    expect_register("BIST_RESULT", 32'h28, 32'(expected_fail));
    expect_register("BIST_CYCLES", 32'h2C, 32'(measured));
    expect_register("STATUS after BIST", 32'h0C, {29'd0, expected_fail != 0, 1'b1, init_done});
    cycles(10);
    check("bist_done holds", bist_done, 1'b1);
    @(negedge clk);
    bist_mode = 1'b0;
  endtask

  initial begin
    logic [19:0] expected_fail;
    expected_fail = 20'd0;
    void'($value$plusargs("expect_fail=%h", expected_fail));
    cycles(4);
    rst_n = 1'b1;
    cycles(2);
    if ($test$plusargs("registers")) begin
      test_functional();
      test_registers();
    end
    run_bist(expected_fail);
    if ($test$plusargs("twice")) begin
      $display("bist: second run after the first");
      run_bist(expected_fail);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
