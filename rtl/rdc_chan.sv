// ============================================================
// rdc_chan.sv : channel partition of the read combiner
// ============================================================
module rdc_chan
  import rdc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // test
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out,

  // lookups
  input  logic [NUM_PORTS-1:0]        lk_valid,
  output logic [NUM_PORTS-1:0]        lk_ready,
  input  logic [NUM_PORTS*ADDR_W-1:0] lk_addr,
  input  logic [NUM_PORTS*MASK_W-1:0] lk_mask,
  input  logic [NUM_PORTS*TAG_W-1:0]  lk_tag,

  // configuration
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [5:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  // bank-group queues
  output logic [NUM_BG-1:0]           bq_valid,
  input  logic [NUM_BG-1:0]           bq_ready,
  output logic [NUM_BG*QWORD_W-1:0]   bq_data,

  // return
  input  logic                        ret_close_valid,
  input  logic [ENTRY_W-1:0]          ret_close_entry,
  input  logic                        ret_read_valid,
  input  logic [ENTRY_W-1:0]          ret_read_entry,
  input  logic                        ret_free_valid,
  input  logic [ENTRY_W-1:0]          ret_free_entry,

  // waiter lists
  output logic                        wl_valid,
  output logic [ENTRY_W-1:0]          wl_entry,
  output logic [MASK_W-1:0]           wl_mask,
  output logic [NUM_PORTS*CNT_W-1:0]  wl_count,
  output logic [NUM_PORTS*LIST_W-1:0] wl_record
);

  localparam int MAX_ENTRIES = 2 ** ENTRY_W;

  // ------------------------------------------------------------
  // Partition reset
  // ------------------------------------------------------------
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------
  // Internal nets
  // ------------------------------------------------------------
  logic [NUM_PORTS-1:0]                   head_valid;
  logic [NUM_PORTS*ADDR_W-1:0]            head_addr;
  logic [NUM_PORTS*MASK_W-1:0]            head_mask;
  logic [NUM_PORTS*TAG_W-1:0]             head_tag;
  logic [NUM_PORTS*SET_W-1:0]             head_set;
  logic [NUM_PORTS*BG_W-1:0]              head_bg;
  logic [NUM_PORTS*BANK_W-1:0]            head_bank;
  logic [NUM_PORTS-1:0]                   head_take;

  logic                                   merge_en;
  logic                                   combine_en;
  logic [4*6-1:0]                         bgmap;

  logic [NUM_BG*3-1:0]                    bg_room;
  logic [NUM_BG-1:0]                      issue_valid;
  logic [NUM_BG*ENTRY_W-1:0]              issue_entry;

  logic                                   close_valid;
  logic [ENTRY_W-1:0]                     close_entry;
  logic                                   free_valid;
  logic [ENTRY_W-1:0]                     free_entry;
  logic                                   read_valid;
  logic [ENTRY_W-1:0]                     read_entry;

  logic [NUM_PORTS-1:0]                   alloc_valid;
  logic [NUM_PORTS*BG_W-1:0]              alloc_bg;
  logic [NUM_PORTS*QWORD_W-1:0]           alloc_word;

  logic [NUM_PORTS-1:0]                   rec_valid;
  logic [NUM_PORTS*ENTRY_W-1:0]           rec_entry;
  logic [NUM_PORTS*2-1:0]                 rec_slot;
  logic [NUM_PORTS*REC_W-1:0]             rec_data;

  logic [MAX_ENTRIES-1:0]                 entry_valid;
  logic [MAX_ENTRIES*MASK_W-1:0]          entry_mask;
  logic [MAX_ENTRIES*NUM_PORTS*CNT_W-1:0] entry_count;
  logic                                   peak_valid;
  logic [TOTAL_W-1:0]                     peak_total;

  // ------------------------------------------------------------
  // Units
  // ------------------------------------------------------------
  rdc_lookup_in u_lookup_in (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .lk_valid   (lk_valid),
    .lk_ready   (lk_ready),
    .lk_addr    (lk_addr),
    .lk_mask    (lk_mask),
    .lk_tag     (lk_tag),
    .bgmap      (bgmap),
    .head_valid (head_valid),
    .head_addr  (head_addr),
    .head_mask  (head_mask),
    .head_tag   (head_tag),
    .head_set   (head_set),
    .head_bg    (head_bg),
    .head_bank  (head_bank),
    .head_take  (head_take)
  );

  rdc_match u_match (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_mask   (head_mask),
    .head_tag    (head_tag),
    .head_set    (head_set),
    .head_bg     (head_bg),
    .head_bank   (head_bank),
    .head_take   (head_take),
    .merge_en    (merge_en),
    .combine_en  (combine_en),
    .bg_room     (bg_room),
    .issue_valid (issue_valid),
    .issue_entry (issue_entry),
    .close_valid (close_valid),
    .close_entry (close_entry),
    .free_valid  (free_valid),
    .free_entry  (free_entry),
    .alloc_valid (alloc_valid),
    .alloc_bg    (alloc_bg),
    .alloc_word  (alloc_word),
    .rec_valid   (rec_valid),
    .rec_entry   (rec_entry),
    .rec_slot    (rec_slot),
    .rec_data    (rec_data),
    .entry_valid (entry_valid),
    .entry_mask  (entry_mask),
    .entry_count (entry_count),
    .peak_valid  (peak_valid),
    .peak_total  (peak_total)
  );

  rdc_bgq u_bgq (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_bg    (alloc_bg),
    .alloc_word  (alloc_word),
    .entry_mask  (entry_mask),
    .bg_room     (bg_room),
    .issue_valid (issue_valid),
    .issue_entry (issue_entry),
    .bq_valid    (bq_valid),
    .bq_ready    (bq_ready),
    .bq_data     (bq_data)
  );

  rdc_waiter u_waiter (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_entry   (rec_entry),
    .rec_slot    (rec_slot),
    .rec_data    (rec_data),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .entry_count (entry_count),
    .entry_mask  (entry_mask),
    .wl_valid    (wl_valid),
    .wl_entry    (wl_entry),
    .wl_mask     (wl_mask),
    .wl_count    (wl_count),
    .wl_record   (wl_record)
  );

  rdc_retire u_retire (
    .clk             (clk),
    .rst_n           (reset_n),
    .ret_close_valid (ret_close_valid),
    .ret_close_entry (ret_close_entry),
    .ret_read_valid  (ret_read_valid),
    .ret_read_entry  (ret_read_entry),
    .ret_free_valid  (ret_free_valid),
    .ret_free_entry  (ret_free_entry),
    .close_valid     (close_valid),
    .close_entry     (close_entry),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .read_valid      (read_valid),
    .read_entry      (read_entry)
  );

  rdc_chan_regs u_regs (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .peak_valid  (peak_valid),
    .peak_total  (peak_total),
    .entry_valid (entry_valid),
    .merge_en    (merge_en),
    .combine_en  (combine_en),
    .bgmap       (bgmap)
  );

endmodule
