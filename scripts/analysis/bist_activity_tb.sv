// Macro activity of one BIST run

module rfo_macro_activity (
  input logic clk,
  input logic enable,
  input logic write
);

  longint enables = 0;
  longint writes = 0;
  longint first = -1;
  longint last = -1;

  always @(posedge clk) begin
    if (enable) begin
      enables++;
      if (write)
        writes++;
      if (first < 0)
        first = bist_activity_tb.cycle;
      last = bist_activity_tb.cycle;
    end
  end

  final
    $display("bist_activity: macro %m enables %0d writes %0d reads %0d cycles %0d to %0d",
             enables, writes, enables - writes, first - bist_activity_tb.start_cycle, last - bist_activity_tb.start_cycle);

endmodule

bind fakeram_256x64 rfo_macro_activity activity (.clk(clk), .enable(ce_in), .write(we_in));
bind fakeram7_256x32 rfo_macro_activity activity (.clk(clk), .enable(ce_in), .write(we_in));
bind fakeram7_64x28 rfo_macro_activity activity (.clk(clk), .enable(ce_in), .write(we_in));
bind fakeregfile_64x64 rfo_macro_activity activity (.clk(rclk), .enable(ren_in | wen_in), .write(wen_in));

module bist_activity_tb;

  localparam int HALF_PERIOD_PS = 625;
  localparam int LIMIT = 30000;

  logic clk = 1'b0;
  logic rst_n;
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
  logic llc_res_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic bist_mode = 1'b1;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  kilgore_rfo dut (.*);

  always #(HALF_PERIOD_PS * 1ps) clk = ~clk;

  longint cycle = 0;
  longint start_cycle = 0;
  longint group_cycles [2] = '{0, 0};
  longint group_first [2] = '{-1, -1};
  longint group_last [2] = '{-1, -1};

  // Count cycles and the controller's group enables
  always @(posedge clk) begin
    cycle++;
    for (int group = 0; group < 2; group++) begin
      if (dut.u_mbist.bist_run[group]) begin
        group_cycles[group]++;
        if (group_first[group] < 0)
          group_first[group] = cycle - start_cycle;
        group_last[group] = cycle - start_cycle;
      end
    end
  end

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    data = ahb_hrdata;
  endtask

  logic [31:0] status;
  logic [31:0] result;
  logic [31:0] cycles;

  initial begin
    // Reset with bist_mode high, so the sweep never reaches the macros
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (600) @(posedge clk);

    // Start and wait for done
    @(negedge clk);
    bist_start = 1'b1;
    @(posedge clk);
    start_cycle = cycle;
    $display("bist_activity: started at cycle %0d", start_cycle);
    while (!bist_done && cycle - start_cycle < LIMIT) begin
      @(posedge clk);
      if ((cycle - start_cycle) % 5000 == 0)
        $display("bist_activity: cycle %0d of the run", cycle - start_cycle);
    end
    if (!bist_done) begin
      $display("bist_activity: FAIL no bist_done within %0d cycles", LIMIT);
      $finish;
    end
    $display("bist_activity: bist_done after %0d cycles from the start pulse, bist_fail %0b", cycle - start_cycle, bist_fail);
    for (int group = 0; group < 2; group++)
      $display("bist_activity: group %0d runs %0d cycles, cycles %0d to %0d of the run", group, group_cycles[group], group_first[group], group_last[group]);

    // Read the result over AHB
    ahb_read(32'h0C, status);
    ahb_read(32'h28, result);
    ahb_read(32'h2C, cycles);
    $display("bist_activity: STATUS 0x%08h, BIST_RESULT 0x%08h, BIST_CYCLES %0d", status, result, cycles);
    $display("bist_activity: finished");
    $finish;
  end

endmodule
