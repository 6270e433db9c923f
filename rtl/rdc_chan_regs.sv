// ============================================================
// rdc_chan_regs.sv : partition configuration and statistics
// ============================================================
module rdc_chan_regs
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // configuration port
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,

  // statistics from the table
  input  logic                  peak_valid,
  input  logic [TOTAL_W-1:0]    peak_total,
  input  logic [2**ENTRY_W-1:0] entry_valid,

  // settings
  output logic                  merge_en,
  output logic                  combine_en,
  output logic [4*6-1:0]        bgmap
);

  localparam logic [5:0]  WORD_CTRL          = 6'h00;
  localparam logic [5:0]  WORD_BGMAP         = 6'h01;
  localparam logic [5:0]  WORD_PEAK_WAITERS  = 6'h02;
  localparam logic [5:0]  WORD_VALID_ENTRIES = 6'h03;
  localparam logic [23:0] BGMAP_RESET        = {6'd5, 6'd4, 6'd3, 6'd2};

  logic write;
  logic read;

  assign write = cfg_valid & cfg_write;
  assign read  = cfg_valid & ~cfg_write;

  // ------------------------------------------------------------
  // CTRL
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_en   <= 1'b1;
      combine_en <= 1'b1;
    end else if (write && cfg_addr == WORD_CTRL) begin
      merge_en   <= cfg_wdata[0];
      combine_en <= cfg_wdata[1];
    end
  end

  // ------------------------------------------------------------
  // BGMAP
  // ------------------------------------------------------------
  logic bgmap_clk;

  rdc_clock_gate u_bgmap_gate (
    .clk     (clk),
    .en      ((write && cfg_addr == WORD_BGMAP) || !rst_n),
    .test_en (scan_en),
    .gclk    (bgmap_clk)
  );

  always_ff @(posedge bgmap_clk) begin
    if (!rst_n) begin
      bgmap <= BGMAP_RESET;
    end else begin
      bgmap <= {cfg_wdata[29:24], cfg_wdata[21:16], cfg_wdata[13:8], cfg_wdata[5:0]};
    end
  end

  // ------------------------------------------------------------
  // PEAK_WAITERS and VALID_ENTRIES
  // ------------------------------------------------------------
  logic [TOTAL_W-1:0] peak_waiters;
  logic [6:0]         valid_entries;

  // a peak reported with the clearing write belongs to the cycle before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_waiters <= '0;
    end else if (write && cfg_addr == WORD_PEAK_WAITERS) begin
      peak_waiters <= '0;
    end else if (peak_valid && peak_total > peak_waiters) begin
      peak_waiters <= peak_total;
    end
  end

  always_comb begin
    valid_entries = '0;
    for (int entry = 0; entry < 2**ENTRY_W; entry++) begin
      valid_entries = valid_entries + 7'(entry_valid[entry]);
    end
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------
  logic        rdata_clk;
  logic [31:0] bgmap_word;
  logic [31:0] word;

  assign bgmap_word = {2'd0, bgmap[23:18], 2'd0, bgmap[17:12], 2'd0, bgmap[11:6], 2'd0, bgmap[5:0]};

  always_comb begin
    case (cfg_addr)
      WORD_CTRL:          word = {30'd0, combine_en, merge_en};
      WORD_BGMAP:         word = bgmap_word;
      WORD_PEAK_WAITERS:  word = 32'(peak_waiters);
      WORD_VALID_ENTRIES: word = 32'(valid_entries);
      default:            word = '0;
    endcase
  end

  rdc_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (read || !rst_n),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= word;
    end
  end

endmodule
