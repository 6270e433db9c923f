// ============================================================
// rdc_match_set.sv : one table set behind its clock gate
// ============================================================
module rdc_match_set
  import rdc_pkg::*;
#(
  parameter int SET      = 0,
  parameter int SET_BITS = SET_W
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      merge_en,
  input  logic [NUM_PORTS-1:0]                      match_valid,
  input  logic [NUM_PORTS-1:0][SET_BITS-1:0]        match_set,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]          match_addr,
  input  logic [NUM_PORTS-1:0][MASK_W-1:0]          match_mask,
  input  logic [NUM_PORTS-1:0]                      view_open,
  input  logic [NUM_PORTS-1:0][1:0]                 view_way,
  input  logic [NUM_PORTS-1:0]                      hit_open,
  input  logic [NUM_PORTS-1:0]                      alloc,
  input  logic [NUM_PORTS-1:0][1:0]                 alloc_way,
  input  logic [NUM_PORTS-1:0]                      hit_new,
  input  logic [NUM_PORTS-1:0][1:0]                 new_way,
  input  logic [NUM_BG-1:0]                         issue_valid,
  input  logic [NUM_BG-1:0][ENTRY_W-1:0]            issue_entry,
  input  logic                                      close_valid,
  input  logic [ENTRY_W-1:0]                        close_entry,
  input  logic                                      free_valid,
  input  logic [ENTRY_W-1:0]                        free_entry,
  output logic [WAYS-1:0]                           valid,
  output logic [WAYS-1:0]                           open,
  output logic [WAYS-1:0]                           issued,
  output logic [WAYS-1:0][ADDR_W-1:0]               addr,
  output logic [WAYS-1:0][MASK_W-1:0]               mask,
  output logic [WAYS-1:0][NUM_PORTS-1:0][CNT_W-1:0] count
);

  localparam logic [ENTRY_W-3:0] SET_INDEX = (ENTRY_W - 2)'(SET);

  logic [NUM_PORTS-1:0] here;
  logic [WAYS-1:0]      issue_here;
  logic [WAYS-1:0]      close_here;
  logic [WAYS-1:0]      free_here;
  logic                 enable;
  logic                 gclk;

  // lookups and events of this set
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      here[p] = match_valid[p] & (match_set[p] == SET_BITS'(SET));
    end
    for (int w = 0; w < WAYS; w++) begin
      issue_here[w] = 1'b0;
      for (int g = 0; g < NUM_BG; g++) begin
        issue_here[w] = issue_here[w] | (issue_valid[g] & (issue_entry[g] == {SET_INDEX, 2'(w)}));
      end
      close_here[w] = close_valid & (close_entry == {SET_INDEX, 2'(w)});
      free_here[w]  = free_valid & (free_entry == {SET_INDEX, 2'(w)});
    end
  end

  // clock gate
  assign enable = ~rst_n | (|here) | (|issue_here) | (|close_here) | (|free_here);

  rdc_clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // entries
  // An existing entry is joined only through its open state, and a new one only
  // by its allocator and the lookups behind it, so the early open joins and the
  // late new joins never meet on one entry.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [NUM_PORTS-1:0] fills;
    logic [NUM_PORTS-1:0] open_joins;
    logic [NUM_PORTS-1:0] new_joins;
    logic [NUM_PORTS-1:0] shuts;
    logic                 filled;
    logic [ADDR_W-1:0]    fill_addr;
    logic [MASK_W-1:0]    open_mask;
    logic [MASK_W-1:0]    new_mask;

    always_comb begin
      fill_addr = '0;
      open_mask = '0;
      new_mask  = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        fills[p]      = here[p] & alloc[p] & (alloc_way[p] == 2'(w));
        open_joins[p] = here[p] & hit_open[p] & (view_way[p] == 2'(w));
        new_joins[p]  = fills[p] | (here[p] & hit_new[p] & (new_way[p] == 2'(w)));
        shuts[p]      = here[p] & alloc[p] & view_open[p] & (view_way[p] == 2'(w));
        fill_addr     = fill_addr | ({ADDR_W{fills[p]}} & match_addr[p]);
        open_mask     = open_mask | ({MASK_W{open_joins[p]}} & match_mask[p]);
        new_mask      = new_mask | ({MASK_W{new_joins[p]}} & match_mask[p]);
      end
      filled = |fills;
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        valid[w] <= 1'b0;
      end else begin
        valid[w] <= (valid[w] & ~free_here[w]) | filled;
      end
    end

    always_ff @(posedge gclk) begin
      if (filled) begin
        open[w]   <= merge_en;
        issued[w] <= 1'b0;
        addr[w]   <= fill_addr;
        mask[w]   <= new_mask;
      end else begin
        open[w]   <= open[w] & ~close_here[w] & ~(|shuts);
        issued[w] <= issued[w] | issue_here[w];
        mask[w]   <= mask[w] | open_mask;
      end
    end

    // waiter counts, restarted by an allocation
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      always_ff @(posedge gclk) begin
        if (filled) begin
          count[w][p] <= CNT_W'(new_joins[p]);
        end else begin
          count[w][p] <= count[w][p] + CNT_W'(open_joins[p]);
        end
      end
    end
  end

endmodule
