// ============================================================
// rdc_bgq_queue.sv : one bank-group queue
// ============================================================
module rdc_bgq_queue
  import rdc_pkg::*;
#(
  parameter logic [BG_W-1:0] GROUP = '0
) (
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
  output logic [2:0]                     room,
  output logic                           issue_valid,
  output logic [ENTRY_W-1:0]             issue_entry,

  // scheduler side
  output logic                           bq_valid,
  input  logic                           bq_ready,
  output logic [QWORD_W-1:0]             bq_data
);

  localparam int BUFFER_DEPTH = 4;
  localparam int POINTER_W    = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_LSB    = ADDR_W + MASK_W;
  localparam int BANK_LSB     = ADDR_W + MASK_W + ENTRY_W;

  // ------------------------------------------------------------
  // Allocations for this group
  // ------------------------------------------------------------
  logic [NUM_PORTS-1:0] mine;
  logic [1:0]           rank [NUM_PORTS];
  logic [2:0]           arrivals;
  logic [QWORD_W-1:0]   first_word;

  for (genvar slot = 0; slot < NUM_PORTS; slot++) begin : g_mine
    assign mine[slot] = alloc_valid[slot] & (alloc_bg[slot*BG_W +: BG_W] == GROUP);
  end

  always_comb begin
    arrivals = '0;
    for (int slot = 0; slot < NUM_PORTS; slot++) begin
      rank[slot] = 2'(arrivals);
      arrivals   = arrivals + 3'(mine[slot]);
    end
  end

  always_comb begin
    first_word = '0;
    for (int slot = NUM_PORTS - 1; slot >= 0; slot--) begin
      if (mine[slot]) begin
        first_word = alloc_word[slot*QWORD_W +: QWORD_W];
      end
    end
  end

  // ------------------------------------------------------------
  // Write buffer and SRAM write
  // ------------------------------------------------------------
  logic [2:0]           buffer_count;
  logic [1:0]           buffer_read;
  logic [1:0]           buffer_write;
  logic [QWORD_W-1:0]   buffer_word [BUFFER_DEPTH];
  logic [POINTER_W:0]   sram_count;
  logic [POINTER_W-1:0] sram_write_ptr;
  logic [POINTER_W-1:0] sram_read_ptr;
  logic                 sram_write;
  logic                 bypass;
  logic [QWORD_W-1:0]   sram_wdata;
  logic [NUM_PORTS-1:0] buffered;
  logic [1:0]           position [NUM_PORTS];

  assign sram_write = (buffer_count != 0 || arrivals != 0) && sram_count != (POINTER_W+1)'(QUEUE_DEPTH);

  // an empty buffer passes the first arrival straight to the SRAM
  assign bypass     = buffer_count == 0 && sram_write;
  assign sram_wdata = (buffer_count != 0) ? buffer_word[buffer_read] : first_word;

  for (genvar slot = 0; slot < NUM_PORTS; slot++) begin : g_position
    assign buffered[slot] = mine[slot] & ~(bypass & (rank[slot] == 2'd0));
    assign position[slot] = buffer_write + rank[slot] - 2'(bypass);
  end

  for (genvar place = 0; place < BUFFER_DEPTH; place++) begin : g_buffer
    logic               load;
    logic [QWORD_W-1:0] word;
    logic               place_clk;
    logic [QWORD_W-1:0] stored;

    always_comb begin
      load = 1'b0;
      word = '0;
      for (int slot = 0; slot < NUM_PORTS; slot++) begin
        if (buffered[slot] && position[slot] == 2'(place)) begin
          load = 1'b1;
          word = word | alloc_word[slot*QWORD_W +: QWORD_W];
        end
      end
    end

    rdc_clock_gate u_place_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= word;
    end

    assign buffer_word[place] = stored;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count   <= '0;
      buffer_read    <= '0;
      buffer_write   <= '0;
      sram_count     <= '0;
      sram_write_ptr <= '0;
      sram_read_ptr  <= '0;
    end else begin
      buffer_count   <= buffer_count + arrivals - 3'(sram_write);
      buffer_read    <= buffer_read + 2'(sram_write && !bypass);
      buffer_write   <= buffer_write + arrivals[1:0] - 2'(bypass);
      sram_count     <= sram_count + (POINTER_W+1)'(sram_write) - (POINTER_W+1)'(issue_valid);
      sram_write_ptr <= sram_write_ptr + POINTER_W'(sram_write);
      sram_read_ptr  <= sram_read_ptr + POINTER_W'(issue_valid);
    end
  end

  // the whole-queue limit never binds, because a full SRAM takes no write
  assign room = 3'(BUFFER_DEPTH) - buffer_count - arrivals;

  // ------------------------------------------------------------
  // Queue SRAM and entry copy
  // ------------------------------------------------------------
  logic [QWORD_W-1:0] sram_rdata;
  logic [ENTRY_W-1:0] shadow_entry [QUEUE_DEPTH];
  logic               shadow_clk;

  rdc_rf_32x46 u_sram (
    .clk   (clk),
    .ren   (issue_valid),
    .raddr (sram_read_ptr),
    .rdata (sram_rdata),
    .wen   (sram_write),
    .waddr (sram_write_ptr),
    .wdata (sram_wdata),
    .wmask ({QWORD_W{1'b1}})
  );

  // The entry index of every stored burst is kept in flops as well, because
  // the loop needs it in the cycle before the SRAM read edge.
  rdc_clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (sram_write),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_entry[sram_write_ptr] <= sram_wdata[ENTRY_LSB +: ENTRY_W];
  end

  // ------------------------------------------------------------
  // Read stage (issue)
  // ------------------------------------------------------------
  logic               head_full;
  logic               second_full;
  logic               read_pending;
  logic [ENTRY_W-1:0] read_entry;

  // the output FIFO must have room without any pop
  assign issue_valid = sram_count != 0 && !second_full && !(head_full && read_pending);
  assign issue_entry = shadow_entry[sram_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= issue_entry;
  end

  // ------------------------------------------------------------
  // Output FIFO
  // ------------------------------------------------------------
  logic [QWORD_W-1:0] incoming;
  logic               pop;
  logic               head_clk;
  logic               second_clk;
  logic [QWORD_W-1:0] head_q;
  logic [QWORD_W-1:0] second_q;

  // mask as the table holds it after the issue edge
  assign incoming = {sram_rdata[BANK_LSB +: BANK_W],
                     sram_rdata[ENTRY_LSB +: ENTRY_W],
                     entry_mask[read_entry*MASK_W +: MASK_W],
                     sram_rdata[ADDR_W-1:0]};

  assign pop = bq_ready & head_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full   <= 1'b0;
      second_full <= 1'b0;
    end else begin
      head_full   <= second_full | read_pending | (head_full & ~pop);
      second_full <= ~pop & (second_full | (head_full & read_pending));
    end
  end

  rdc_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_full | read_pending),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!head_full || pop) begin
      head_q <= second_full ? second_q : incoming;
    end
  end

  rdc_clock_gate u_second_gate (
    .clk     (clk),
    .en      (head_full & read_pending),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_q <= incoming;
  end

  assign bq_valid = head_full;
  assign bq_data  = head_q;

endmodule
