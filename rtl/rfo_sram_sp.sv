// Single-port SRAM wrapper

module rfo_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ce,
  input  logic we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0] wdata,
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
  logic macro_ce;
  logic macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [BITS-1:0] macro_wdata;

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

  // Select the collar in BIST mode, one mux level only
  assign macro_ce = bist_mode ? collar_ce : ce;
  assign macro_we = bist_mode ? collar_we : we & ~test_mode;
  assign macro_addr = bist_mode ? collar_addr : addr;
  assign macro_wdata = bist_mode ? collar_wdata : wdata;

  if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end
  else if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end
  else if (WORDS == 64 && BITS == 28) begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end

endmodule
