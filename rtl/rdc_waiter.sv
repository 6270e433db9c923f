// ============================================================
// rdc_waiter.sv : waiter list SRAMs, record writes, list reads
// ============================================================
module rdc_waiter
  import rdc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // records from the loop
  input  logic [NUM_PORTS-1:0]                    rec_valid,
  input  logic [NUM_PORTS*ENTRY_W-1:0]            rec_entry,
  input  logic [NUM_PORTS*2-1:0]                  rec_slot,
  input  logic [NUM_PORTS*REC_W-1:0]              rec_data,

  // list read request
  input  logic                                    read_valid,
  input  logic [ENTRY_W-1:0]                      read_entry,

  // table counts and masks
  input  logic [(2**ENTRY_W)*NUM_PORTS*CNT_W-1:0] entry_count,
  input  logic [(2**ENTRY_W)*MASK_W-1:0]          entry_mask,

  // list result
  output logic                                    wl_valid,
  output logic [ENTRY_W-1:0]                      wl_entry,
  output logic [MASK_W-1:0]                       wl_mask,
  output logic [NUM_PORTS*CNT_W-1:0]              wl_count,
  output logic [NUM_PORTS*LIST_W-1:0]             wl_record
);

  localparam int RECORD_BITS = MASK_W + TAG_W;

  // ------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------
  logic                       read_stage_clk;
  logic                       read_valid_stage;
  logic [ENTRY_W-1:0]         read_entry_stage;
  logic [MASK_W-1:0]          mask_stage;
  logic [NUM_PORTS*CNT_W-1:0] count_stage;

  rdc_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (read_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_stage <= 1'b0;
    end else begin
      read_valid_stage <= read_valid;
    end
  end

  // counts and mask as the table holds them at the read edge
  always_ff @(posedge read_stage_clk) begin
    read_entry_stage <= read_entry;
    mask_stage       <= entry_mask[read_entry*MASK_W +: MASK_W];
    count_stage      <= entry_count[read_entry*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W];
  end

  // ------------------------------------------------------------
  // Per-port list SRAM and forwarding
  // ------------------------------------------------------------
  logic [NUM_PORTS*LIST_W-1:0] merged;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic [ENTRY_W-1:0]     entry;
    logic [1:0]             slot;
    logic [REC_W-1:0]       record;
    logic [LIST_W-1:0]      write_mask;
    logic [LIST_W-1:0]      list;
    logic                   forward_valid;
    logic [1:0]             forward_slot;
    logic [RECORD_BITS-1:0] forward_record;

    assign entry  = rec_entry[port*ENTRY_W +: ENTRY_W];
    assign slot   = rec_slot[port*2 +: 2];
    assign record = rec_data[port*REC_W +: REC_W];

    for (genvar index = 0; index < SLOTS; index++) begin : g_mask
      assign write_mask[index*REC_W +: REC_W] = {REC_W{slot == 2'(index)}};
    end

    rdc_rf_64x64 u_list (
      .clk   (clk),
      .ren   (read_valid),
      .raddr (read_entry),
      .rdata (list),
      .wen   (rec_valid[port]),
      .waddr (entry),
      .wdata ({SLOTS{record}}),
      .wmask (write_mask)
    );

    // A record written on the read edge is missed by the read, so it is
    // captured here and merged into the list afterwards.
    always_ff @(posedge read_stage_clk) begin
      forward_valid  <= rec_valid[port] && entry == read_entry;
      forward_slot   <= slot;
      forward_record <= record[RECORD_BITS-1:0];
    end

    for (genvar index = 0; index < SLOTS; index++) begin : g_merge
      assign merged[port*LIST_W + index*REC_W +: REC_W] =
        (forward_valid && forward_slot == 2'(index)) ? REC_W'(forward_record) : list[index*REC_W +: REC_W];
    end
  end

  // ------------------------------------------------------------
  // List register
  // ------------------------------------------------------------
  logic wl_clk;

  rdc_clock_gate u_list_gate (
    .clk     (clk),
    .en      (read_valid_stage),
    .test_en (scan_en),
    .gclk    (wl_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wl_valid <= 1'b0;
    end else begin
      wl_valid <= read_valid_stage;
    end
  end

  always_ff @(posedge wl_clk) begin
    wl_entry  <= read_entry_stage;
    wl_mask   <= mask_stage;
    wl_count  <= count_stage;
    wl_record <= merged;
  end

endmodule
