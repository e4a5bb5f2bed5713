// AHB-Lite control and status registers

module rfo_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hsel,
  // Only haddr[7:2] and htrans[1] are decoded. Every access acts as a word access,
  // so size, burst and protection are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic cfg_hint_enable,
  output logic [15:0] cfg_timeout,
  input  logic init_done,
  input  logic ecc_corrected,
  input  logic ecc_uncorrected,
  input  logic [8:0] ecc_set,
  input  logic [2:0] ecc_way,
  input  logic hint_dropped,
  input  logic grant_sent,
  input  logic release_sent,
  output logic diag_request,
  output logic diag_write,
  output logic [8:0] diag_set,
  output logic [2:0] diag_way,
  output logic [63:0] diag_wdata,
  input  logic diag_done,
  input  logic [63:0] diag_rdata,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [19:0] bist_fail_vector,
  input  logic [15:0] bist_cycles
);

  // Word offsets
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] TIMEOUT = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] ECC_CORRECTED = 6'h04;
  localparam logic [5:0] ECC_UNCORRECTED = 6'h05;
  localparam logic [5:0] ECC_LOG = 6'h06;
  localparam logic [5:0] HINT_DROPS = 6'h07;
  localparam logic [5:0] GRANTS = 6'h08;
  localparam logic [5:0] RELEASES = 6'h09;
  localparam logic [5:0] BIST_RESULT = 6'h0A;
  localparam logic [5:0] BIST_CYCLES = 6'h0B;
  localparam logic [5:0] DIAG_CTRL = 6'h0C;
  localparam logic [5:0] DIAG_DATA_LO = 6'h0D;
  localparam logic [5:0] DIAG_DATA_HI = 6'h0E;

  localparam logic [31:0] ID_VALUE = 32'h5246_4F01;

  logic write_pending;
  logic [5:0] write_offset;
  logic address_phase;
  logic [5:0] read_offset;
  logic write_ctrl;
  logic write_timeout;
  logic write_ecc_corrected;
  logic write_ecc_uncorrected;
  logic write_hint_drops;
  logic write_grants;
  logic write_releases;
  logic write_diag_ctrl;
  logic write_diag_lo;
  logic write_diag_hi;
  logic diag_start;

  logic hint_enable_next;
  logic [15:0] timeout_next;
  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_corrected_next;
  logic [15:0] ecc_uncorrected_count;
  logic [15:0] ecc_uncorrected_next;
  logic [15:0] hint_drop_count;
  logic [15:0] hint_drop_next;
  logic [15:0] grant_count;
  logic [15:0] grant_next;
  logic [15:0] release_count;
  logic [15:0] release_next;
  logic log_valid;
  logic log_uncorrectable;
  logic [8:0] log_set;
  logic [2:0] log_way;
  logic log_update;
  logic log_valid_next;
  logic log_uncorrectable_next;
  logic [8:0] log_set_next;
  logic [2:0] log_way_next;
  logic diag_busy;
  logic diag_busy_next;
  logic diag_write_next;
  logic [8:0] diag_set_next;
  logic [2:0] diag_way_next;
  logic [63:0] diag_data_next;
  logic [31:0] read_value;

  // Saturating event counter with a clearing write
  function automatic logic [15:0] count_next(input logic [15:0] count, input logic event_pulse,
                                             input logic clear);
    if (clear)
      count_next = 16'd0;
    else if (event_pulse && count != 16'hFFFF)
      count_next = count + 16'd1;
    else
      count_next = count;
  endfunction

  // Capture the address phase
  // Transfers are ignored until the initialisation sweep ends, as at every other port.
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & init_done;
  assign read_offset = ahb_haddr[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_offset <= 6'd0;
    end
    else begin
      write_pending <= address_phase & ahb_hwrite;
      write_offset <= ahb_haddr[7:2];
    end
  end

  // Decode the data phase of a write
  assign write_ctrl = write_pending && write_offset == CTRL;
  assign write_timeout = write_pending && write_offset == TIMEOUT;
  assign write_ecc_corrected = write_pending && write_offset == ECC_CORRECTED;
  assign write_ecc_uncorrected = write_pending && write_offset == ECC_UNCORRECTED;
  assign write_hint_drops = write_pending && write_offset == HINT_DROPS;
  assign write_grants = write_pending && write_offset == GRANTS;
  assign write_releases = write_pending && write_offset == RELEASES;
  assign write_diag_ctrl = write_pending && write_offset == DIAG_CTRL && !diag_busy;
  assign write_diag_lo = write_pending && write_offset == DIAG_DATA_LO && !diag_busy;
  assign write_diag_hi = write_pending && write_offset == DIAG_DATA_HI && !diag_busy;

  // Configuration
  assign hint_enable_next = write_ctrl ? ahb_hwdata[0] : cfg_hint_enable;
  assign timeout_next = write_timeout ? ahb_hwdata[15:0] : cfg_timeout;

  // Event counters
  assign ecc_corrected_next = count_next(ecc_corrected_count, ecc_corrected, write_ecc_corrected);
  assign ecc_uncorrected_next = count_next(ecc_uncorrected_count, ecc_uncorrected, write_ecc_uncorrected);
  assign hint_drop_next = count_next(hint_drop_count, hint_dropped, write_hint_drops);
  assign grant_next = count_next(grant_count, grant_sent, write_grants);
  assign release_next = count_next(release_count, release_sent, write_releases);

  // Error log, which a write to either ECC counter empties
  assign log_update = (ecc_corrected | ecc_uncorrected) & ~write_ecc_corrected & ~write_ecc_uncorrected;
  assign log_valid_next = log_update | (log_valid & ~write_ecc_corrected & ~write_ecc_uncorrected);
  assign log_uncorrectable_next = log_update ? ecc_uncorrected : log_uncorrectable;
  assign log_set_next = log_update ? ecc_set : log_set;
  assign log_way_next = log_update ? ecc_way : log_way;

  // Diagnostic access
  assign diag_start = write_diag_ctrl & ahb_hwdata[31];
  assign diag_busy_next = diag_start | (diag_busy & ~diag_done);
  assign diag_write_next = write_diag_ctrl ? ahb_hwdata[16] : diag_write;
  assign diag_set_next = write_diag_ctrl ? ahb_hwdata[8:0] : diag_set;
  assign diag_way_next = write_diag_ctrl ? ahb_hwdata[11:9] : diag_way;

  always_comb begin
    diag_data_next = diag_wdata;
    if (diag_busy && diag_done && !diag_write)
      diag_data_next = diag_rdata;
    if (write_diag_lo)
      diag_data_next[31:0] = ahb_hwdata;
    if (write_diag_hi)
      diag_data_next[63:32] = ahb_hwdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hint_enable <= 1'b1;
      cfg_timeout <= 16'h0400;
      ecc_corrected_count <= 16'd0;
      ecc_uncorrected_count <= 16'd0;
      hint_drop_count <= 16'd0;
      grant_count <= 16'd0;
      release_count <= 16'd0;
      log_valid <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_set <= 9'd0;
      log_way <= 3'd0;
      diag_busy <= 1'b0;
      diag_request <= 1'b0;
      diag_write <= 1'b0;
      diag_set <= 9'd0;
      diag_way <= 3'd0;
      diag_wdata <= 64'd0;
    end
    else begin
      cfg_hint_enable <= hint_enable_next;
      cfg_timeout <= timeout_next;
      ecc_corrected_count <= ecc_corrected_next;
      ecc_uncorrected_count <= ecc_uncorrected_next;
      hint_drop_count <= hint_drop_next;
      grant_count <= grant_next;
      release_count <= release_next;
      log_valid <= log_valid_next;
      log_uncorrectable <= log_uncorrectable_next;
      log_set <= log_set_next;
      log_way <= log_way_next;
      diag_busy <= diag_busy_next;
      diag_request <= diag_start;
      diag_write <= diag_write_next;
      diag_set <= diag_set_next;
      diag_way <= diag_way_next;
      diag_wdata <= diag_data_next;
    end
  end

  // Read the value each register takes at the end of the address phase, so that a
  // read straight after a write returns the written value.
  always_comb begin
    unique case (read_offset)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {31'd0, hint_enable_next};
      TIMEOUT: read_value = {16'd0, timeout_next};
      STATUS: read_value = {28'd0, diag_busy_next, bist_fail, bist_done, init_done};
      ECC_CORRECTED: read_value = {16'd0, ecc_corrected_next};
      ECC_UNCORRECTED: read_value = {16'd0, ecc_uncorrected_next};
      ECC_LOG: read_value = {log_valid_next, 14'd0, log_uncorrectable_next, 4'd0, log_way_next, log_set_next};
      HINT_DROPS: read_value = {16'd0, hint_drop_next};
      GRANTS: read_value = {16'd0, grant_next};
      RELEASES: read_value = {16'd0, release_next};
      BIST_RESULT: read_value = {12'd0, bist_fail_vector};
      BIST_CYCLES: read_value = {16'd0, bist_cycles};
      DIAG_CTRL: read_value = {diag_busy_next, 14'd0, diag_write_next, 4'd0, diag_way_next, diag_set_next};
      DIAG_DATA_LO: read_value = diag_data_next[31:0];
      DIAG_DATA_HI: read_value = diag_data_next[63:32];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ahb_hrdata <= 32'd0;
    else if (address_phase && !ahb_hwrite)
      ahb_hrdata <= read_value;
  end

  // Zero wait states, always OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
