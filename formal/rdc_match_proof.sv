// ============================================================
// rdc_match_proof.sv : match unit against one lookup at a time
// ============================================================
// The check follows the two steps of "Formal Verification of Pipelined
// Cryptographic Circuits: A Functional Approach", section 2 (The proposed
// approach). STEP 0 proves the parallel allocation equal to the plain
// function allocations in every state whose set registers agree with the
// table. STEP 1 uses that result in place of the allocation logic and checks
// from reset that the set registers agree with the table and that each loop
// edge equals the plain function one_at_a_time, which applies the four
// lookups one at a time to the table.
module rdc_match_proof
  import rdc_pkg::*;
#(
  parameter int STEP = 0
) (
  input logic                             clk,
  input logic                             rst_n,
  input logic                             scan_en,
  input logic [NUM_PORTS-1:0]             head_valid,
  input logic [NUM_PORTS-1:0][ADDR_W-1:0] head_addr,
  input logic [NUM_PORTS-1:0][MASK_W-1:0] head_mask,
  input logic [NUM_PORTS-1:0][TAG_W-1:0]  head_tag,
  input logic [NUM_PORTS-1:0][BG_W-1:0]   head_bg,
  input logic [NUM_PORTS-1:0][BANK_W-1:0] head_bank,
  input logic                             merge_en,
  input logic                             combine_en,
  input logic [NUM_BG-1:0][2:0]           bg_room,
  input logic [NUM_BG-1:0]                issue_valid,
  input logic [NUM_BG-1:0][ENTRY_W-1:0]   issue_entry,
  input logic                             close_valid,
  input logic [ENTRY_W-1:0]               close_entry,
  input logic                             free_valid,
  input logic [ENTRY_W-1:0]               free_entry
);

  localparam int ENTRIES  = 8;
  localparam int SET_BITS = $clog2(ENTRIES / WAYS);
  localparam int INDEX_W  = $clog2(ENTRIES);

  // ============================================================
  // Reference types and function
  // ============================================================
  typedef struct packed {
    logic [ENTRIES-1:0]                           valid;
    logic [ENTRIES-1:0]                           open;
    logic [ENTRIES-1:0]                           issued;
    logic [ENTRIES-1:0][ADDR_W-1:0]               addr;
    logic [ENTRIES-1:0][MASK_W-1:0]               mask;
    logic [ENTRIES-1:0][NUM_PORTS-1:0][CNT_W-1:0] count;
  } table_t;

  typedef struct packed {
    logic [NUM_PORTS-1:0]                 valid;
    logic [NUM_PORTS-1:0][ADDR_W-1:0]     addr;
    logic [NUM_PORTS-1:0][MASK_W-1:0]     mask;
    logic [NUM_PORTS-1:0][TAG_W-1:0]      tag;
    logic [NUM_PORTS-1:0][SET_BITS-1:0]   set;
    logic [NUM_PORTS-1:0][BG_W-1:0]       bg;
    logic [NUM_PORTS-1:0][BANK_W-1:0]     bank;
  } lookups_t;

  typedef struct packed {
    table_t                               next_table;
    logic [NUM_PORTS-1:0]                 held;
    logic [NUM_PORTS-1:0]                 joined_open;
    logic [NUM_PORTS-1:0]                 made;
    logic [NUM_PORTS-1:0]                 joined_new;
    logic [1:0]                           next_first;
    logic [NUM_PORTS-1:0]                 alloc_valid;
    logic [NUM_PORTS-1:0][BG_W-1:0]       alloc_bg;
    logic [NUM_PORTS-1:0][QWORD_W-1:0]    alloc_word;
    logic [NUM_PORTS-1:0]                 rec_valid;
    logic [NUM_PORTS-1:0][ENTRY_W-1:0]    rec_entry;
    logic [NUM_PORTS-1:0][1:0]            rec_slot;
    logic [NUM_PORTS-1:0][REC_W-1:0]      rec_data;
    logic                                 peak_valid;
    logic [TOTAL_W-1:0]                   peak_total;
  } outcome_t;

  function automatic logic [SET_BITS-1:0] set_of(logic [ADDR_W-1:0] addr);
    logic [SET_BITS-1:0] set;
    set = '0;
    for (int i = 2; i < ADDR_W; i++) begin
      set[(i - 2) % SET_BITS] = set[(i - 2) % SET_BITS] ^ addr[i];
    end
    return set;
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_of(logic [SET_BITS-1:0] set, logic [1:0] way);
    return ENTRY_W'({set, way});
  endfunction

  function automatic logic [TOTAL_W-1:0] total_of(table_t t, logic [INDEX_W-1:0] e);
    logic [TOTAL_W-1:0] sum;
    sum = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sum = sum + TOTAL_W'(t.count[e][p]);
    end
    return sum;
  endfunction

  function automatic logic [WAYS-1:0] open_ways(table_t t, logic [SET_BITS-1:0] set, logic [ADDR_W-1:0] addr);
    logic [WAYS-1:0] ways;
    for (int w = 0; w < WAYS; w++) begin
      ways[w] = t.valid[{set, 2'(w)}] & t.open[{set, 2'(w)}] & (t.addr[{set, 2'(w)}] == addr);
    end
    return ways;
  endfunction

  // Allocations alone, written as in one_at_a_time: each wanting lookup in
  // order takes the lowest way of its set still free in the table and a place
  // in its bank-group queue, if both remain.
  function automatic logic [3 * NUM_PORTS-1:0] allocations(
    logic [NUM_PORTS-1:0]               want,
    logic [1:0]                         first,
    logic [NUM_PORTS-1:0][SET_BITS-1:0] set,
    logic [NUM_PORTS-1:0][BG_W-1:0]     bg,
    logic [ENTRIES-1:0]                 valid,
    logic [NUM_BG-1:0][2:0]             room
  );
    logic [NUM_PORTS-1:0]      made;
    logic [NUM_PORTS-1:0][1:0] way;
    logic [ENTRIES-1:0]        taken;
    logic [NUM_BG-1:0][2:0]    used;
    logic                      spare;
    logic [1:0]                f;
    logic [1:0]                p;

    made  = '0;
    way   = '0;
    taken = valid;
    used  = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      p = first + k[1:0];
      if (want[p]) begin
        spare = 1'b0;
        f     = '0;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (!taken[{set[p], 2'(w)}]) begin
            spare = 1'b1;
            f     = 2'(w);
          end
        end
        if (spare && used[bg[p]] < room[bg[p]]) begin
          made[p]               = 1'b1;
          way[p]                = f;
          taken[{set[p], f}]    = 1'b1;
          used[bg[p]]           = used[bg[p]] + 1'b1;
        end
      end
    end
    return {made, way};
  endfunction

  // The four lookups in the order first, first+1, ... each on the table as
  // the earlier ones left it, then the issue, close and free events.
  function automatic outcome_t one_at_a_time(
    table_t                             start,
    lookups_t                           look,
    logic [1:0]                         first,
    logic                               merge,
    logic                               combine,
    logic [NUM_BG-1:0][2:0]             room,
    logic [NUM_BG-1:0]                  issue,
    logic [NUM_BG-1:0][ENTRY_W-1:0]     issue_at,
    logic                               close,
    logic [ENTRY_W-1:0]                 close_at,
    logic                               free,
    logic [ENTRY_W-1:0]                 free_at
  );
    outcome_t                 out;
    table_t                   t;
    logic [ENTRIES-1:0]       fresh;
    logic [NUM_BG-1:0][2:0]   used;
    logic                     blocked;
    logic                     again;
    logic                     found;
    logic                     hit;
    logic                     spare;
    logic [1:0]               p;
    logic [1:0]               r;
    logic [INDEX_W-1:0]       e;
    logic [INDEX_W-1:0]       f;

    out   = '0;
    t     = start;
    fresh = '0;
    used  = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      p = first + k[1:0];
      if (look.valid[p]) begin
        // earlier lookups of the same address
        blocked = 1'b0;
        again   = 1'b0;
        for (int j = 0; j < k; j++) begin
          r = first + j[1:0];
          if (look.valid[r] && look.addr[r] == look.addr[p]) begin
            blocked = blocked | out.held[r];
            again   = again | out.made[r];
          end
        end

        // open entry of the address, not being closed this cycle
        found = 1'b0;
        e     = '0;
        for (int w = 0; w < WAYS; w++) begin
          if (t.valid[{look.set[p], 2'(w)}] && t.open[{look.set[p], 2'(w)}] && !(close && close_at == entry_of(look.set[p], 2'(w))) && t.addr[{look.set[p], 2'(w)}] == look.addr[p]) begin
            found = 1'b1;
            e     = {look.set[p], 2'(w)};
          end
        end

        // lowest free way
        spare = 1'b0;
        f     = '0;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (!t.valid[{look.set[p], 2'(w)}]) begin
            spare = 1'b1;
            f     = {look.set[p], 2'(w)};
          end
        end

        hit = !blocked && found && merge && t.count[e][p] < 3'd4 && ((!t.issued[e] && combine) || (look.mask[p] & ~t.mask[e]) == '0);

        if (hit) begin
          out.joined_open[p] = !fresh[e];
          out.joined_new[p]  = fresh[e];
          out.rec_valid[p]   = 1'b1;
          out.rec_entry[p]   = ENTRY_W'(e);
          out.rec_slot[p]    = t.count[e][p][1:0];
          out.rec_data[p]    = {4'b0, look.mask[p], look.tag[p]};
          out.peak_valid     = 1'b1;
          if (total_of(t, e) + 1'b1 > out.peak_total) begin
            out.peak_total = total_of(t, e) + 1'b1;
          end
          t.count[e][p] = t.count[e][p] + 1'b1;
          if (!t.issued[e]) begin
            t.mask[e] = t.mask[e] | look.mask[p];
          end
        end else if (!blocked && spare && used[look.bg[p]] < room[look.bg[p]] && !again) begin
          t.valid[f]    = 1'b1;
          t.open[f]     = merge;
          t.issued[f]   = 1'b0;
          t.addr[f]     = look.addr[p];
          t.mask[f]     = look.mask[p];
          t.count[f]    = '0;
          t.count[f][p] = 3'd1;
          if (found) begin
            t.open[e] = 1'b0;
          end
          fresh[f]           = 1'b1;
          out.made[p]        = 1'b1;
          used[look.bg[p]]   = used[look.bg[p]] + 1'b1;
          out.alloc_valid[k] = 1'b1;
          out.alloc_bg[k]    = look.bg[p];
          out.alloc_word[k]  = {look.bank[p], ENTRY_W'(f), look.mask[p], look.addr[p]};
          out.rec_valid[p]   = 1'b1;
          out.rec_entry[p]   = ENTRY_W'(f);
          out.rec_slot[p]    = 2'd0;
          out.rec_data[p]    = {4'b0, look.mask[p], look.tag[p]};
          out.peak_valid     = 1'b1;
          if (out.peak_total == '0) begin
            out.peak_total = TOTAL_W'(1);
          end
        end else begin
          out.held[p] = 1'b1;
        end
      end
    end

    // events, seen by the loop as described and applied at its edge
    for (int x = 0; x < ENTRIES; x++) begin
      for (int g = 0; g < NUM_BG; g++) begin
        if (issue[g] && issue_at[g] == ENTRY_W'(x)) begin
          t.issued[x] = 1'b1;
        end
      end
      if (close && close_at == ENTRY_W'(x)) begin
        t.open[x] = 1'b0;
      end
      if (free && free_at == ENTRY_W'(x)) begin
        t.valid[x] = 1'b0;
      end
    end
    out.next_table = t;

    // priority port
    out.next_first = first;
    if (!out.held[first]) begin
      for (int k = NUM_PORTS - 1; k > 0; k--) begin
        if (out.held[first + k[1:0]]) begin
          out.next_first = first + k[1:0];
        end
      end
    end
    return out;
  endfunction

  // ============================================================
  // Unit under proof
  // ============================================================
  logic [NUM_PORTS-1:0][SET_BITS-1:0] head_set;
  logic [NUM_PORTS-1:0]               head_take;
  logic [NUM_PORTS-1:0]               alloc_valid;
  logic [NUM_PORTS-1:0][BG_W-1:0]     alloc_bg;
  logic [NUM_PORTS-1:0][QWORD_W-1:0]  alloc_word;
  logic [NUM_PORTS-1:0]               rec_valid;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0]  rec_entry;
  logic [NUM_PORTS-1:0][1:0]          rec_slot;
  logic [NUM_PORTS-1:0][REC_W-1:0]    rec_data;
  logic [63:0]                        entry_valid;
  logic [127:0]                       entry_mask;
  logic [767:0]                       entry_count;
  logic                               peak_valid;
  logic [TOTAL_W-1:0]                 peak_total;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_set[p] = set_of(head_addr[p]);
    end
  end

  rdc_match #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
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

  // ============================================================
  // Architectural state of the unit
  // ============================================================
  table_t   state;
  lookups_t look;
  outcome_t now;

  always_comb begin
    state.valid  = dut.table_valid;
    state.open   = dut.table_open;
    state.issued = dut.table_issued;
    state.addr   = dut.table_addr;
    state.mask   = dut.table_mask;
    state.count  = dut.table_count;
    look.valid   = dut.match_valid;
    look.addr    = dut.match_addr;
    look.mask    = dut.match_mask;
    look.tag     = dut.match_tag;
    look.set     = dut.match_set;
    look.bg      = dut.match_bg;
    look.bank    = dut.match_bank;
    now = one_at_a_time(state, look, dut.first_port, merge_en, combine_en, bg_room, issue_valid, issue_entry, close_valid, close_entry, free_valid, free_entry);
  end

  // ============================================================
  // Environment
  // ============================================================
  // Events name valid entries, and a freed entry is closed, as the queues and
  // the return path guarantee.
  logic started = 1'b0;
  logic checked = 1'b0;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    for (int g = 0; g < NUM_BG; g++) begin
      assume (bg_room[g] <= 3'd4);
      if (issue_valid[g]) begin
        assume (int'(issue_entry[g]) < ENTRIES);
        assume (state.valid[issue_entry[g]]);
      end
    end
    if (close_valid) begin
      assume (int'(close_entry) < ENTRIES);
      assume (state.valid[close_entry]);
    end
    if (free_valid) begin
      assume (int'(free_entry) < ENTRIES);
      assume (state.valid[free_entry]);
      assume (!state.open[free_entry]);
    end
  end

  // ============================================================
  // Step one: set registers and pair bits agree with the table
  // ============================================================
  logic views_agree;
  logic pairs_agree;
  logic table_sound;
  logic [NUM_PORTS-1:0][WAYS-1:0] open_at;
  logic [INDEX_W-1:0] entry;

  always_comb begin
    views_agree = 1'b1;
    pairs_agree = 1'b1;
    table_sound = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      open_at[p] = open_ways(state, look.set[p], look.addr[p]);
      entry      = {look.set[p], dut.view_way[p]};
      if (look.valid[p]) begin
        views_agree = views_agree & (look.set[p] == set_of(look.addr[p]));
        for (int w = 0; w < WAYS; w++) begin
          views_agree = views_agree & (dut.view_valid[p][w] == state.valid[{look.set[p], 2'(w)}]);
        end
        views_agree = views_agree & (dut.view_open[p] == (|open_at[p]));
        if (dut.view_open[p]) begin
          views_agree = views_agree & open_at[p][dut.view_way[p]];
          views_agree = views_agree & (dut.view_issued[p] == state.issued[entry]);
          views_agree = views_agree & (dut.view_mask[p] == state.mask[entry]);
          views_agree = views_agree & (dut.view_count[p] == state.count[entry][p]);
          views_agree = views_agree & (dut.view_total[p] == total_of(state, entry));
        end
      end
      for (int q = p + 1; q < NUM_PORTS; q++) begin
        if (look.valid[p] && look.valid[q]) begin
          pairs_agree = pairs_agree & (dut.same_addr[p][q] == (look.addr[p] == look.addr[q]));
          pairs_agree = pairs_agree & (dut.same_set[p][q] == (look.set[p] == look.set[q]));
          pairs_agree = pairs_agree & (dut.same_bg[p][q] == (look.bg[p] == look.bg[q]));
        end
      end
    end
    // counts stay within a list, and an address has one open entry per set
    for (int x = 0; x < ENTRIES; x++) begin
      if (state.valid[x]) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          table_sound = table_sound & (state.count[x][p] <= 3'd4);
        end
        for (int y = x + 1; y < ENTRIES; y++) begin
          if (y / WAYS == x / WAYS && state.valid[y] && state.open[x] && state.open[y]) begin
            table_sound = table_sound & (state.addr[x] != state.addr[y]);
          end
        end
      end
    end
  end

  always_comb begin
    if (checked) begin
      if (STEP == 1) begin
        assert (views_agree);
        assert (pairs_agree);
        assert (table_sound);
      end
    end
  end

  // ============================================================
  // Step two: every loop edge equals one lookup at a time
  // ============================================================
  logic     after_reset;
  outcome_t expected;
  lookups_t expected_look;

  always_ff @(posedge clk) begin
    started     <= 1'b1;
    checked     <= 1'b1;
    after_reset <= !rst_n;
    expected    <= now;
    for (int p = 0; p < NUM_PORTS; p++) begin
      expected_look.valid[p] <= now.held[p] | head_valid[p];
      if (now.held[p]) begin
        expected_look.addr[p] <= look.addr[p];
        expected_look.mask[p] <= look.mask[p];
        expected_look.tag[p]  <= look.tag[p];
        expected_look.set[p]  <= look.set[p];
        expected_look.bg[p]   <= look.bg[p];
        expected_look.bank[p] <= look.bank[p];
      end else begin
        expected_look.addr[p] <= head_addr[p];
        expected_look.mask[p] <= head_mask[p];
        expected_look.tag[p]  <= head_tag[p];
        expected_look.set[p]  <= head_set[p];
        expected_look.bg[p]   <= head_bg[p];
        expected_look.bank[p] <= head_bank[p];
      end
    end
  end

  // allocations against their plain function
  logic [NUM_PORTS-1:0]      chain_made;
  logic [NUM_PORTS-1:0][1:0] chain_way;
  logic                      alloc_premise;
  logic                      alloc_agrees;

  always_comb begin
    {chain_made, chain_way} = allocations(dut.want_new, dut.first_port, look.set, look.bg, state.valid, bg_room);
    alloc_premise = pairs_agree;
    alloc_agrees  = dut.alloc == chain_made;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (look.valid[p] && look.valid[q] && dut.same_set[p][q]) begin
          alloc_premise = alloc_premise & (dut.view_valid[p] == dut.view_valid[q]);
        end
      end
      if (look.valid[p]) begin
        alloc_premise = alloc_premise & (look.set[p] == set_of(look.addr[p]));
        for (int w = 0; w < WAYS; w++) begin
          alloc_premise = alloc_premise & (dut.view_valid[p][w] == state.valid[{look.set[p], 2'(w)}]);
        end
      end
      if (chain_made[p]) begin
        alloc_agrees = alloc_agrees & (dut.alloc_way[p] == chain_way[p]);
      end
    end
  end

  always_comb begin
    if (checked) begin
      if (STEP == 0) begin
        assume (alloc_premise);
        assert (alloc_agrees);
      end else begin
        assume (alloc_agrees);
      end
    end
  end

  // decisions of the cycle: which lookups join the open entry, allocate, join
  // an entry allocated ahead of them, or are held, and the ways they use
  logic decisions_agree;

  always_comb begin
    decisions_agree = 1'b1;
    decisions_agree = decisions_agree & (dut.hit_open == now.joined_open);
    decisions_agree = decisions_agree & (dut.alloc == now.made);
    decisions_agree = decisions_agree & (dut.hit_new == now.joined_new);
    decisions_agree = decisions_agree & (dut.held == now.held);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (now.rec_valid[p]) begin
        decisions_agree = decisions_agree & (entry_of(look.set[p], dut.target_way[p]) == now.rec_entry[p]);
      end
    end
  end

  always_comb begin
    if (checked && rst_n) begin
      if (STEP == 1) begin
        assert (decisions_agree);
      end
    end
  end

  if (STEP == 1) begin : g_loop
    // lookups taken or held in the cycle itself
    always_comb begin
      if (rst_n) begin
        assert (head_take == (head_valid & ~now.held));
      end
    end

    // a set whose clock gate stays closed must keep its state
    for (genvar s = 0; s < ENTRIES / WAYS; s++) begin : g_gate
      always_comb begin
        if (checked && !dut.g_set[s].u_set.enable) begin
          for (int x = s * WAYS; x < (s + 1) * WAYS; x++) begin
            assert (now.next_table.valid[x] == state.valid[x]);
            if (state.valid[x]) begin
              assert (now.next_table.open[x] == state.open[x]);
              assert (now.next_table.issued[x] == state.issued[x]);
              assert (now.next_table.addr[x] == state.addr[x]);
              assert (now.next_table.mask[x] == state.mask[x]);
              assert (now.next_table.count[x] == state.count[x]);
            end
          end
        end
      end
    end

    always_comb begin
      if (checked && after_reset) begin
        assert (state.valid == '0);
        assert (look.valid == '0);
        assert (dut.first_port == 2'd0);
        assert (alloc_valid == '0);
        assert (rec_valid == '0);
        assert (!peak_valid);
      end
      if (checked && !after_reset) begin
        // table
        assert (state.valid == expected.next_table.valid);
        for (int x = 0; x < ENTRIES; x++) begin
          if (state.valid[x]) begin
            assert (state.open[x] == expected.next_table.open[x]);
            assert (state.issued[x] == expected.next_table.issued[x]);
            assert (state.addr[x] == expected.next_table.addr[x]);
            assert (state.mask[x] == expected.next_table.mask[x]);
            assert (state.count[x] == expected.next_table.count[x]);
          end
        end
        assert (entry_valid == 64'(state.valid));

        // match stage and priority
        assert (look.valid == expected_look.valid);
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (look.valid[p]) begin
            assert (look.addr[p] == expected_look.addr[p]);
            assert (look.mask[p] == expected_look.mask[p]);
            assert (look.tag[p] == expected_look.tag[p]);
            assert (look.set[p] == expected_look.set[p]);
            assert (look.bg[p] == expected_look.bg[p]);
            assert (look.bank[p] == expected_look.bank[p]);
          end
        end
        assert (dut.first_port == expected.next_first);

        // results
        assert (alloc_valid == expected.alloc_valid);
        assert (rec_valid == expected.rec_valid);
        assert (peak_valid == expected.peak_valid);
        for (int k = 0; k < NUM_PORTS; k++) begin
          if (alloc_valid[k]) begin
            assert (alloc_bg[k] == expected.alloc_bg[k]);
            assert (alloc_word[k] == expected.alloc_word[k]);
          end
          if (rec_valid[k]) begin
            assert (rec_entry[k] == expected.rec_entry[k]);
            assert (rec_slot[k] == expected.rec_slot[k]);
            assert (rec_data[k] == expected.rec_data[k]);
          end
        end
        if (peak_valid) begin
          assert (peak_total == expected.peak_total);
        end
      end
    end
  end

endmodule
