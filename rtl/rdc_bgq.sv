// ============================================================
// rdc_bgq.sv : four bank-group queues
// ============================================================
module rdc_bgq
  import rdc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // allocations from the loop
  input  logic [NUM_PORTS-1:0]           alloc_valid,
  input  logic [NUM_PORTS*BG_W-1:0]      alloc_bg,
  input  logic [NUM_PORTS*QWORD_W-1:0]   alloc_word,

  // table masks
  input  logic [(2**ENTRY_W)*MASK_W-1:0] entry_mask,

  // toward the loop
  output logic [NUM_BG*3-1:0]            bg_room,
  output logic [NUM_BG-1:0]              issue_valid,
  output logic [NUM_BG*ENTRY_W-1:0]      issue_entry,

  // scheduler side
  output logic [NUM_BG-1:0]              bq_valid,
  input  logic [NUM_BG-1:0]              bq_ready,
  output logic [NUM_BG*QWORD_W-1:0]      bq_data
);

  for (genvar group = 0; group < NUM_BG; group++) begin : g_queue
    rdc_bgq_queue #(
      .GROUP (BG_W'(group))
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .alloc_valid (alloc_valid),
      .alloc_bg    (alloc_bg),
      .alloc_word  (alloc_word),
      .entry_mask  (entry_mask),
      .room        (bg_room[group*3 +: 3]),
      .issue_valid (issue_valid[group]),
      .issue_entry (issue_entry[group*ENTRY_W +: ENTRY_W]),
      .bq_valid    (bq_valid[group]),
      .bq_ready    (bq_ready[group]),
      .bq_data     (bq_data[group*QWORD_W +: QWORD_W])
    );
  end

endmodule
