// Two-port register file wrapper

module rfo_sram_1r1w #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic we,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0] wdata,
  input  logic re,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0] rdata,
  input  logic test_mode,
  input  logic bist_mode,
  input  logic bist_run,
  input  logic [15:0] bist_bus,
  output logic bist_fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic collar_ce;
  logic collar_we;
  logic [ADDR_BITS-1:0] collar_addr;
  logic [BITS-1:0] collar_wdata;
  logic macro_we;
  logic [ADDR_BITS-1:0] macro_waddr;
  logic [BITS-1:0] macro_wdata;
  logic macro_re;
  logic [ADDR_BITS-1:0] macro_raddr;

  rfo_mbist_collar #(
    .WORDS(WORDS),
    .BITS(BITS)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_run(bist_run),
    .bist_bus(bist_bus),
    .read_data(rdata),
    .macro_ce(collar_ce),
    .macro_we(collar_we),
    .macro_addr(collar_addr),
    .macro_wdata(collar_wdata),
    .fail(bist_fail)
  );

  // Split the collar's single port onto both ports, one mux level only
  assign macro_we = bist_mode ? collar_ce & collar_we : we & ~test_mode;
  assign macro_waddr = bist_mode ? collar_addr : waddr;
  assign macro_wdata = bist_mode ? collar_wdata : wdata;
  assign macro_re = bist_mode ? collar_ce & ~collar_we : re;
  assign macro_raddr = bist_mode ? collar_addr : raddr;

  if (WORDS == 64 && BITS == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .wclk(clk),
      .wen_in(macro_we),
      .waddr_in(macro_waddr),
      .wdata_in(macro_wdata),
      .wmask_in({BITS{1'b1}}),
      .rclk(clk),
      .ren_in(macro_re),
      .raddr_in(macro_raddr),
      .rdata_out(rdata)
    );
  end

endmodule
