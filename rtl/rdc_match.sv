// ============================================================
// rdc_match.sv : lookup match, merge and allocate loop
// ============================================================
module rdc_match
  import rdc_pkg::*;
#(
  parameter  int ENTRIES  = TABLE_ENTRIES,
  localparam int SET_BITS = $clog2(ENTRIES / WAYS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [NUM_PORTS-1:0]                 head_valid,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]     head_addr,
  input  logic [NUM_PORTS-1:0][MASK_W-1:0]     head_mask,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]      head_tag,
  input  logic [NUM_PORTS-1:0][SET_BITS-1:0]   head_set,
  input  logic [NUM_PORTS-1:0][BG_W-1:0]       head_bg,
  input  logic [NUM_PORTS-1:0][BANK_W-1:0]     head_bank,
  output logic [NUM_PORTS-1:0]                 head_take,
  input  logic                                 merge_en,
  input  logic                                 combine_en,
  input  logic [NUM_BG-1:0][2:0]               bg_room,
  input  logic [NUM_BG-1:0]                    issue_valid,
  input  logic [NUM_BG-1:0][ENTRY_W-1:0]       issue_entry,
  input  logic                                 close_valid,
  input  logic [ENTRY_W-1:0]                   close_entry,
  input  logic                                 free_valid,
  input  logic [ENTRY_W-1:0]                   free_entry,
  output logic [NUM_PORTS-1:0]                 alloc_valid,
  output logic [NUM_PORTS-1:0][BG_W-1:0]       alloc_bg,
  output logic [NUM_PORTS-1:0][QWORD_W-1:0]    alloc_word,
  output logic [NUM_PORTS-1:0]                 rec_valid,
  output logic [NUM_PORTS-1:0][ENTRY_W-1:0]    rec_entry,
  output logic [NUM_PORTS-1:0][1:0]            rec_slot,
  output logic [NUM_PORTS-1:0][REC_W-1:0]      rec_data,
  output logic [63:0]                          entry_valid,
  output logic [127:0]                         entry_mask,
  output logic [767:0]                         entry_count,
  output logic                                 peak_valid,
  output logic [TOTAL_W-1:0]                   peak_total
);

  localparam int SET_COUNT = ENTRIES / WAYS;
  localparam int PAIRS     = NUM_PORTS * (NUM_PORTS - 1) / 2;

  // ============================================================
  // Helpers
  // ============================================================
  function automatic logic covers(logic [MASK_W-1:0] outer, logic [MASK_W-1:0] inner);
    return (inner & ~outer) == '0;
  endfunction

  function automatic int pair(int low, int high);
    return low * (2 * NUM_PORTS - low - 1) / 2 + high - low - 1;
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_of(logic [SET_BITS-1:0] set, logic [1:0] way);
    return ENTRY_W'({set, way});
  endfunction

  // ============================================================
  // Table
  // ============================================================
  logic [ENTRIES-1:0]                               table_valid;
  logic [ENTRIES-1:0]                               table_open;
  logic [ENTRIES-1:0]                               table_issued;
  logic [ENTRIES-1:0][ADDR_W-1:0]                   table_addr;
  logic [ENTRIES-1:0][MASK_W-1:0]                   table_mask;
  logic [ENTRIES-1:0][NUM_PORTS-1:0][CNT_W-1:0]     table_count;

  // match stage registers
  logic [NUM_PORTS-1:0]                 match_valid;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]     match_addr;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     match_mask;
  logic [NUM_PORTS-1:0][TAG_W-1:0]      match_tag;
  logic [NUM_PORTS-1:0][SET_BITS-1:0]   match_set;
  logic [NUM_PORTS-1:0][BG_W-1:0]       match_bg;
  logic [NUM_PORTS-1:0][BANK_W-1:0]     match_bank;
  logic [PAIRS-1:0]                     pair_addr;
  logic [PAIRS-1:0]                     pair_set;
  logic [PAIRS-1:0]                     pair_bg;
  logic [1:0]                           first_port;

  // set view: valid ways, and the open entry with the lookup's address
  logic [NUM_PORTS-1:0][WAYS-1:0]       view_valid;
  logic [NUM_PORTS-1:0]                 view_open;
  logic [NUM_PORTS-1:0][1:0]            view_way;
  logic [NUM_PORTS-1:0]                 view_issued;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     view_mask;
  logic [NUM_PORTS-1:0][CNT_W-1:0]      view_count;
  logic [NUM_PORTS-1:0][TOTAL_W-1:0]    view_total;

  // loop outcome
  logic [NUM_PORTS-1:0]                 hit_open;
  logic [NUM_PORTS-1:0]                 hit_new;
  logic [NUM_PORTS-1:0]                 alloc;
  logic [NUM_PORTS-1:0][1:0]            alloc_way;
  logic [NUM_PORTS-1:0]                 held;
  logic [NUM_PORTS-1:0]                 joined;
  logic [NUM_PORTS-1:0][1:0]            new_way;
  logic [NUM_PORTS-1:0][1:0]            target_way;

  for (genvar s = 0; s < SET_COUNT; s++) begin : g_set
    rdc_match_set #(
      .SET      (s),
      .SET_BITS (SET_BITS)
    ) u_set (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .merge_en    (merge_en),
      .match_valid (match_valid),
      .match_set   (match_set),
      .match_addr  (match_addr),
      .match_mask  (match_mask),
      .view_open   (view_open),
      .view_way    (view_way),
      .hit_open    (hit_open),
      .alloc       (alloc),
      .alloc_way   (alloc_way),
      .hit_new     (hit_new),
      .new_way     (new_way),
      .issue_valid (issue_valid),
      .issue_entry (issue_entry),
      .close_valid (close_valid),
      .close_entry (close_entry),
      .free_valid  (free_valid),
      .free_entry  (free_entry),
      .valid       (table_valid[s*WAYS +: WAYS]),
      .open        (table_open[s*WAYS +: WAYS]),
      .issued      (table_issued[s*WAYS +: WAYS]),
      .addr        (table_addr[s*WAYS +: WAYS]),
      .mask        (table_mask[s*WAYS +: WAYS]),
      .count       (table_count[s*WAYS +: WAYS])
    );
  end

  assign entry_valid = 64'(table_valid);
  assign entry_mask  = 128'(table_mask);
  assign entry_count = 768'(table_count);

  // ============================================================
  // Evaluation order and pair relations
  // ============================================================
  logic [NUM_PORTS-1:0][1:0]           port_at;
  logic [NUM_PORTS-1:0][1:0]           order;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] same_addr;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] same_set;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] same_bg;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] earlier_same;

  // port_at[k] is evaluated k-th, and ahead[q][r] says r comes before q
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      port_at[k] = first_port + k[1:0];
      order[k]   = k[1:0] - first_port;
    end
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int r = 0; r < NUM_PORTS; r++) begin
        ahead[q][r] = order[r] < order[q];
        if (q == r) begin
          same_addr[q][r] = 1'b1;
          same_set[q][r]  = 1'b1;
          same_bg[q][r]   = 1'b1;
        end else if (q < r) begin
          same_addr[q][r] = pair_addr[pair(q, r)];
          same_set[q][r]  = pair_set[pair(q, r)];
          same_bg[q][r]   = pair_bg[pair(q, r)];
        end else begin
          same_addr[q][r] = pair_addr[pair(r, q)];
          same_set[q][r]  = pair_set[pair(r, q)];
          same_bg[q][r]   = pair_bg[pair(r, q)];
        end
        earlier_same[q][r] = match_valid[q] & match_valid[r] & same_addr[q][r] & ahead[q][r];
      end
    end
  end

  // ============================================================
  // Open entry: own test, then every earlier lookup of the address
  // ============================================================
  logic [NUM_PORTS-1:0] close_now;
  logic [NUM_PORTS-1:0] open_ok;
  logic [NUM_PORTS-1:0] want_new;

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      close_now[q] = close_valid & (close_entry == entry_of(match_set[q], view_way[q]));
      open_ok[q]   = merge_en & view_open[q] & ~close_now[q] & ~view_count[q][CNT_W-1] & ((combine_en & ~view_issued[q]) | covers(view_mask[q], match_mask[q]));
    end
    for (int q = 0; q < NUM_PORTS; q++) begin
      hit_open[q] = match_valid[q] & open_ok[q] & (&(~earlier_same[q] | open_ok));
      want_new[q] = match_valid[q] & ~open_ok[q] & (&(~earlier_same[q] | open_ok));
    end
  end

  // ============================================================
  // New entry: which later lookups join the entry a allocates
  // ============================================================
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] new_ok;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] new_path;

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int a = 0; a < NUM_PORTS; a++) begin
        new_ok[q][a] = merge_en & (combine_en | covers(match_mask[a], match_mask[q]));
      end
    end
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int a = 0; a < NUM_PORTS; a++) begin
        new_path[q][a] = earlier_same[q][a] & new_ok[q][a];
        for (int r = 0; r < NUM_PORTS; r++) begin
          new_path[q][a] = new_path[q][a] & (~(earlier_same[q][r] & ahead[r][a]) | new_ok[r][a]);
        end
      end
    end
  end

  // ============================================================
  // Allocation
  // ============================================================
  logic [NUM_PORTS-1:0][2:0] room;

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      room[q] = bg_room[match_bg[q]];
    end
  end

  rdc_match_alloc u_alloc (
    .want      (want_new),
    .ahead     (ahead),
    .same_set  (same_set),
    .same_bg   (same_bg),
    .way_valid (view_valid),
    .room      (room),
    .alloc     (alloc),
    .alloc_way (alloc_way)
  );

  // ============================================================
  // Outcome per lookup
  // ============================================================
  logic [NUM_PORTS-1:0][MASK_W-1:0]  new_mask;
  logic [NUM_PORTS-1:0][2:0]         new_total;
  logic [NUM_PORTS-1:0][1:0]         rank;

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      hit_new[q] = |(alloc & new_path[q]);
      held[q]    = match_valid[q] & ~hit_open[q] & ~alloc[q] & ~hit_new[q];
      joined[q]  = hit_open[q] | alloc[q] | hit_new[q];
      new_way[q] = '0;
      for (int a = 0; a < NUM_PORTS; a++) begin
        new_way[q] = new_way[q] | ({2{alloc[a] & new_path[q][a]}} & alloc_way[a]);
      end
      if (hit_open[q]) begin
        target_way[q] = view_way[q];
      end else if (alloc[q]) begin
        target_way[q] = alloc_way[q];
      end else begin
        target_way[q] = new_way[q];
      end
    end
    for (int a = 0; a < NUM_PORTS; a++) begin
      new_mask[a]  = match_mask[a];
      new_total[a] = 3'd1;
      rank[a]      = '0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        new_mask[a]  = new_mask[a] | ({MASK_W{new_path[q][a]}} & match_mask[q]);
        new_total[a] = new_total[a] + 3'(new_path[q][a]);
        rank[a]      = rank[a] + 2'(earlier_same[a][q]);
      end
    end
  end

  assign head_take = head_valid & ~held;

  // ============================================================
  // Set view forwarding
  // ============================================================
  // Every next view is built from a base taken at the start of the cycle and
  // patched with this cycle's updates, so the held/incoming choice is the last
  // mux. A held lookup starts from its own view. A head whose address is in
  // the match stage starts from that lookup's view, and any other head from
  // the table read of its set, which no update of the cycle can touch.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  head_equal;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  head_same;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  head_set_equal;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  head_bg_equal;
  logic [PAIRS-1:0]                     head_pair_addr;
  logic [PAIRS-1:0]                     head_pair_set;
  logic [PAIRS-1:0]                     head_pair_bg;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int r = 0; r < NUM_PORTS; r++) begin
        head_equal[p][r]     = head_addr[p] == match_addr[r];
        head_same[p][r]      = match_valid[r] & head_equal[p][r];
        head_set_equal[p][r] = head_set[p] == match_set[r];
        head_bg_equal[p][r]  = head_bg[p] == match_bg[r];
      end
      for (int q = p + 1; q < NUM_PORTS; q++) begin
        head_pair_addr[pair(p, q)] = head_addr[p] == head_addr[q];
        head_pair_set[pair(p, q)]  = head_set[p] == head_set[q];
        head_pair_bg[pair(p, q)]   = head_bg[p] == head_bg[q];
      end
    end
  end

  // head set read
  logic [NUM_PORTS-1:0][WAYS-1:0]       read_valid;
  logic [NUM_PORTS-1:0][WAYS-1:0]       read_match;
  logic [NUM_PORTS-1:0][WAYS-1:0]       read_closed;
  logic [NUM_PORTS-1:0][WAYS-1:0]       read_issue;
  logic [NUM_PORTS-1:0][WAYS-1:0]       read_freed;
  logic [NUM_PORTS-1:0][WAYS-1:0]       read_filled;
  logic [NUM_PORTS-1:0]                 read_open;
  logic [NUM_PORTS-1:0][1:0]            read_way;
  logic [NUM_PORTS-1:0]                 read_issued;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     read_mask;
  logic [NUM_PORTS-1:0][CNT_W-1:0]      read_count;
  logic [NUM_PORTS-1:0][TOTAL_W-1:0]    read_total;
  logic [NUM_PORTS-1:0][WAYS-1:0][TOTAL_W-1:0] read_sum;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_open[p]   = 1'b0;
      read_way[p]    = '0;
      read_issued[p] = 1'b0;
      read_mask[p]   = '0;
      read_count[p]  = '0;
      read_total[p]  = '0;
      for (int w = 0; w < WAYS; w++) begin
        read_sum[p][w] = '0;
        for (int q = 0; q < NUM_PORTS; q++) begin
          read_sum[p][w] = read_sum[p][w] + TOTAL_W'(table_count[head_set[p]*WAYS+w][q]);
        end
        read_valid[p][w]  = table_valid[head_set[p]*WAYS+w];
        read_match[p][w]  = table_valid[head_set[p]*WAYS+w] & table_open[head_set[p]*WAYS+w] & (table_addr[head_set[p]*WAYS+w] == head_addr[p]);
        read_closed[p][w] = close_valid & (close_entry == entry_of(head_set[p], 2'(w)));
        read_freed[p][w]  = free_valid & (free_entry == entry_of(head_set[p], 2'(w)));
        read_issue[p][w]  = 1'b0;
        read_filled[p][w] = 1'b0;
        for (int g = 0; g < NUM_BG; g++) begin
          read_issue[p][w] = read_issue[p][w] | (issue_valid[g] & (issue_entry[g] == entry_of(head_set[p], 2'(w))));
        end
        for (int a = 0; a < NUM_PORTS; a++) begin
          read_filled[p][w] = read_filled[p][w] | (alloc[a] & head_set_equal[p][a] & (alloc_way[a] == 2'(w)));
        end
        read_open[p]   = read_open[p] | read_match[p][w];
        read_way[p]    = read_way[p] | ({2{read_match[p][w]}} & 2'(w));
        read_issued[p] = read_issued[p] | (read_match[p][w] & table_issued[head_set[p]*WAYS+w]);
        read_mask[p]   = read_mask[p] | ({MASK_W{read_match[p][w]}} & table_mask[head_set[p]*WAYS+w]);
        read_count[p]  = read_count[p] | ({CNT_W{read_match[p][w]}} & table_count[head_set[p]*WAYS+w][p]);
        read_total[p]  = read_total[p] | ({TOTAL_W{read_match[p][w]}} & read_sum[p][w]);
      end
    end
  end

  // updates of the cycle, for the lookup's own address (stay) or the head's (take)
  logic [NUM_PORTS-1:0]                 stay_new;
  logic [NUM_PORTS-1:0][1:0]            stay_new_way;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     stay_new_mask;
  logic [NUM_PORTS-1:0][2:0]            stay_new_total;
  logic [NUM_PORTS-1:0][2:0]            stay_hits;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     stay_hit_mask;
  logic [NUM_PORTS-1:0][WAYS-1:0]       stay_filled;
  logic [NUM_PORTS-1:0][WAYS-1:0]       stay_freed;
  logic [NUM_PORTS-1:0]                 stay_issue;
  logic [NUM_PORTS-1:0]                 take_new;
  logic [NUM_PORTS-1:0][1:0]            take_new_way;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     take_new_mask;
  logic [NUM_PORTS-1:0][2:0]            take_new_total;
  logic [NUM_PORTS-1:0][2:0]            take_hits;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     take_hit_mask;
  logic [NUM_PORTS-1:0]                 own_new;
  logic [NUM_PORTS-1:0]                 own_hit;
  logic [NUM_PORTS-1:0]                 group_open;
  logic [NUM_PORTS-1:0][1:0]            group_way;
  logic [NUM_PORTS-1:0]                 group_issued;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     group_mask;
  logic [NUM_PORTS-1:0][TOTAL_W-1:0]    group_total;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      stay_issue[p] = 1'b0;
      for (int g = 0; g < NUM_BG; g++) begin
        stay_issue[p] = stay_issue[p] | (issue_valid[g] & (issue_entry[g] == entry_of(match_set[p], view_way[p])));
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      stay_new[p]       = 1'b0;
      stay_new_way[p]   = '0;
      stay_new_mask[p]  = '0;
      stay_new_total[p] = '0;
      stay_hits[p]      = '0;
      stay_hit_mask[p]  = '0;
      take_new[p]       = 1'b0;
      take_new_way[p]   = '0;
      take_new_mask[p]  = '0;
      take_new_total[p] = '0;
      take_hits[p]      = '0;
      take_hit_mask[p]  = '0;
      own_new[p]        = head_same[p][p] & (alloc[p] | hit_new[p]);
      own_hit[p]        = head_same[p][p] & hit_open[p];
      group_open[p]     = 1'b0;
      group_way[p]      = '0;
      group_issued[p]   = 1'b0;
      group_mask[p]     = '0;
      group_total[p]    = '0;
      for (int a = 0; a < NUM_PORTS; a++) begin
        stay_new[p]       = stay_new[p] | (earlier_same[p][a] & alloc[a]);
        stay_new_way[p]   = stay_new_way[p] | ({2{earlier_same[p][a] & alloc[a]}} & alloc_way[a]);
        stay_new_mask[p]  = stay_new_mask[p] | ({MASK_W{earlier_same[p][a] & alloc[a]}} & new_mask[a]);
        stay_new_total[p] = stay_new_total[p] | ({3{earlier_same[p][a] & alloc[a]}} & new_total[a]);
        stay_hits[p]      = stay_hits[p] + 3'(earlier_same[p][a] & hit_open[a]);
        stay_hit_mask[p]  = stay_hit_mask[p] | ({MASK_W{earlier_same[p][a] & hit_open[a]}} & match_mask[a]);
        take_new[p]       = take_new[p] | (head_same[p][a] & alloc[a]);
        take_new_way[p]   = take_new_way[p] | ({2{head_same[p][a] & alloc[a]}} & alloc_way[a]);
        take_new_mask[p]  = take_new_mask[p] | ({MASK_W{head_same[p][a] & alloc[a]}} & new_mask[a]);
        take_new_total[p] = take_new_total[p] | ({3{head_same[p][a] & alloc[a]}} & new_total[a]);
        take_hits[p]      = take_hits[p] + 3'(head_same[p][a] & hit_open[a]);
        take_hit_mask[p]  = take_hit_mask[p] | ({MASK_W{head_same[p][a] & hit_open[a]}} & match_mask[a]);
        group_open[p]     = group_open[p] | (head_same[p][a] & view_open[a] & ~close_now[a]);
        group_way[p]      = group_way[p] | ({2{head_same[p][a]}} & view_way[a]);
        group_issued[p]   = group_issued[p] | (head_same[p][a] & (view_issued[a] | stay_issue[a]));
        group_mask[p]     = group_mask[p] | ({MASK_W{head_same[p][a]}} & view_mask[a]);
        group_total[p]    = group_total[p] | ({TOTAL_W{head_same[p][a]}} & view_total[a]);
      end
      for (int w = 0; w < WAYS; w++) begin
        stay_freed[p][w]  = free_valid & (free_entry == entry_of(match_set[p], 2'(w)));
        stay_filled[p][w] = 1'b0;
        for (int a = 0; a < NUM_PORTS; a++) begin
          stay_filled[p][w] = stay_filled[p][w] | (alloc[a] & same_set[p][a] & (alloc_way[a] == 2'(w)));
        end
      end
    end
  end

  // next view
  logic [NUM_PORTS-1:0][WAYS-1:0]       next_valid;
  logic [NUM_PORTS-1:0]                 next_open;
  logic [NUM_PORTS-1:0][1:0]            next_way;
  logic [NUM_PORTS-1:0]                 next_issued;
  logic [NUM_PORTS-1:0][MASK_W-1:0]     next_mask;
  logic [NUM_PORTS-1:0][CNT_W-1:0]      next_count;
  logic [NUM_PORTS-1:0][TOTAL_W-1:0]    next_total;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (held[p]) begin
        next_valid[p] = (view_valid[p] & ~stay_freed[p]) | stay_filled[p];
        if (stay_new[p]) begin
          next_open[p]   = merge_en;
          next_way[p]    = stay_new_way[p];
          next_issued[p] = 1'b0;
          next_mask[p]   = stay_new_mask[p];
          next_count[p]  = '0;
          next_total[p]  = TOTAL_W'(stay_new_total[p]);
        end else begin
          next_open[p]   = view_open[p] & ~close_now[p];
          next_way[p]    = view_way[p];
          next_issued[p] = view_issued[p] | stay_issue[p];
          next_mask[p]   = view_mask[p] | stay_hit_mask[p];
          next_count[p]  = view_count[p];
          next_total[p]  = view_total[p] + TOTAL_W'(stay_hits[p]);
        end
      end else begin
        next_valid[p] = (read_valid[p] & ~read_freed[p]) | read_filled[p];
        if (take_new[p]) begin
          next_open[p]   = merge_en;
          next_way[p]    = take_new_way[p];
          next_issued[p] = 1'b0;
          next_mask[p]   = take_new_mask[p];
          next_count[p]  = CNT_W'(own_new[p]);
          next_total[p]  = TOTAL_W'(take_new_total[p]);
        end else if (|head_same[p]) begin
          next_open[p]   = group_open[p];
          next_way[p]    = group_way[p];
          next_issued[p] = group_issued[p];
          next_mask[p]   = group_mask[p] | take_hit_mask[p];
          next_count[p]  = head_same[p][p] ? view_count[p] + CNT_W'(own_hit[p]) : read_count[p];
          next_total[p]  = group_total[p] + TOTAL_W'(take_hits[p]);
        end else begin
          next_open[p]   = read_open[p] & ~(|(read_match[p] & read_closed[p]));
          next_way[p]    = read_way[p];
          next_issued[p] = read_issued[p] | (|(read_match[p] & read_issue[p]));
          next_mask[p]   = read_mask[p];
          next_count[p]  = read_count[p];
          next_total[p]  = read_total[p];
        end
      end
    end
  end

  // ============================================================
  // Match stage registers
  // ============================================================
  logic [PAIRS-1:0] next_pair_addr;
  logic [PAIRS-1:0] next_pair_set;
  logic [PAIRS-1:0] next_pair_bg;
  logic [1:0]       next_first;

  // pair relations of the next cycle, for each held or taken pair
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = p + 1; q < NUM_PORTS; q++) begin
        case ({held[p], held[q]})
          2'b11: begin
            next_pair_addr[pair(p, q)] = pair_addr[pair(p, q)];
            next_pair_set[pair(p, q)]  = pair_set[pair(p, q)];
            next_pair_bg[pair(p, q)]   = pair_bg[pair(p, q)];
          end
          2'b10: begin
            next_pair_addr[pair(p, q)] = head_equal[q][p];
            next_pair_set[pair(p, q)]  = head_set_equal[q][p];
            next_pair_bg[pair(p, q)]   = head_bg_equal[q][p];
          end
          2'b01: begin
            next_pair_addr[pair(p, q)] = head_equal[p][q];
            next_pair_set[pair(p, q)]  = head_set_equal[p][q];
            next_pair_bg[pair(p, q)]   = head_bg_equal[p][q];
          end
          default: begin
            next_pair_addr[pair(p, q)] = head_pair_addr[pair(p, q)];
            next_pair_set[pair(p, q)]  = head_pair_set[pair(p, q)];
            next_pair_bg[pair(p, q)]   = head_pair_bg[pair(p, q)];
          end
        endcase
      end
    end
  end

  // a held priority port stays first, else the first held port after it
  always_comb begin
    next_first = first_port;
    if (!held[first_port]) begin
      for (int k = NUM_PORTS - 1; k > 0; k--) begin
        if (held[port_at[k]]) begin
          next_first = port_at[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= '0;
      first_port  <= '0;
    end else begin
      match_valid <= held | head_valid;
      first_port  <= next_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!held[p]) begin
        match_addr[p] <= head_addr[p];
        match_mask[p] <= head_mask[p];
        match_tag[p]  <= head_tag[p];
        match_set[p]  <= head_set[p];
        match_bg[p]   <= head_bg[p];
        match_bank[p] <= head_bank[p];
      end
    end
    pair_addr   <= next_pair_addr;
    pair_set    <= next_pair_set;
    pair_bg     <= next_pair_bg;
    view_valid  <= next_valid;
    view_open   <= next_open;
    view_way    <= next_way;
    view_issued <= next_issued;
    view_mask   <= next_mask;
    view_count  <= next_count;
    view_total  <= next_total;
  end

  // ============================================================
  // Loop results
  // ============================================================
  logic [NUM_PORTS-1:0][TOTAL_W-1:0] open_total;
  logic [NUM_PORTS-1:0]              open_wins;
  logic [TOTAL_W-1:0]                open_peak;
  logic [NUM_PORTS:1]                reach;
  logic [TOTAL_W-1:0]                largest;

  // Largest total reached. An open entry can pass four, a new one cannot, and
  // only the new entries wait for the allocations, so they are merged last as
  // a short thermometer.
  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      open_total[q] = view_total[q] + TOTAL_W'(rank[q]) + TOTAL_W'(1);
    end
    open_peak = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      open_wins[q] = hit_open[q];
      for (int r = 0; r < NUM_PORTS; r++) begin
        open_wins[q] = open_wins[q] & (~hit_open[r] | (open_total[q] >= open_total[r]));
      end
      open_peak = open_peak | ({TOTAL_W{open_wins[q]}} & open_total[q]);
    end
    for (int n = 1; n <= NUM_PORTS; n++) begin
      reach[n] = open_peak >= TOTAL_W'(n);
      for (int a = 0; a < NUM_PORTS; a++) begin
        reach[n] = reach[n] | (alloc[a] & (new_total[a] >= 3'(n)));
      end
    end
    if (open_peak > TOTAL_W'(NUM_PORTS)) begin
      largest = open_peak;
    end else if (reach[4]) begin
      largest = TOTAL_W'(4);
    end else if (reach[3]) begin
      largest = TOTAL_W'(3);
    end else if (reach[2]) begin
      largest = TOTAL_W'(2);
    end else begin
      largest = TOTAL_W'(reach[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= '0;
      rec_valid   <= '0;
      peak_valid  <= 1'b0;
    end else begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        alloc_valid[k] <= alloc[port_at[k]];
      end
      rec_valid  <= joined;
      peak_valid <= |joined;
    end
  end

  // slot k holds the k-th lookup of the order, so queues append slot 0 first
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      alloc_bg[k]   <= match_bg[port_at[k]];
      alloc_word[k] <= {match_bank[port_at[k]], entry_of(match_set[port_at[k]], alloc_way[port_at[k]]), match_mask[port_at[k]], match_addr[port_at[k]]};
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      rec_entry[p] <= entry_of(match_set[p], target_way[p]);
      rec_slot[p]  <= hit_open[p] ? view_count[p][1:0] : 2'd0;
      rec_data[p]  <= {4'b0, match_mask[p], match_tag[p]};
    end
    peak_total <= largest;
  end

endmodule
