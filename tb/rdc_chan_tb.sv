// ============================================================
// rdc_chan_tb.sv : self-checking testbench of the partition
// ============================================================
`timescale 1ns/1ps

module rdc_chan_tb;
  import rdc_pkg::*;

  // ------------------------------------------------------------
  // Sizes and types
  // ------------------------------------------------------------
  localparam int ENTRIES    = TABLE_ENTRIES;
  localparam int PORTS      = NUM_PORTS;
  localparam int GROUPS     = NUM_BG;
  localparam int SRAM_WORDS = QUEUE_DEPTH;
  localparam int BUFFER     = 4;
  localparam int MAX_ERRORS = 20;

  localparam logic [5:0] WORD_CTRL  = 6'h00;
  localparam logic [5:0] WORD_BGMAP = 6'h01;
  localparam logic [5:0] WORD_PEAK  = 6'h02;
  localparam logic [5:0] WORD_VALID = 6'h03;

  localparam logic [31:0] CTRL_RESET  = 32'h0000_0003;
  localparam logic [31:0] BGMAP_RESET = 32'h0504_0302;

  typedef struct packed {
    bit        valid;
    bit [35:0] addr;
    bit [1:0]  mask;
    bit [9:0]  tag;
    bit [5:0]  set;
    bit [1:0]  group;
    bit [1:0]  bank;
  } lookup_t;

  typedef struct packed {
    bit                  valid;
    bit                  open;
    bit                  issued;
    bit [35:0]           addr;
    bit [1:0]            mask;
    bit [3:0][2:0]       count;
    bit [4:0]            total;
    bit [3:0][3:0][15:0] records;
  } entry_t;

  typedef struct packed {
    bit [1:0]  bank;
    bit [5:0]  entry;
    bit [1:0]  mask;
    bit [35:0] addr;
  } burst_t;

  typedef struct packed {
    bit [5:0]            entry;
    bit [1:0]            mask;
    bit [3:0][2:0]       count;
    bit [3:0][3:0][15:0] records;
  } list_t;

  typedef struct packed {
    bit [35:0] addr;
    bit [1:0]  mask;
  } request_t;

  typedef struct packed {
    int        cycle;
    bit [1:0]  group;
    burst_t    burst;
  } pop_t;

  // ------------------------------------------------------------
  // Clock, reset and pins
  // ------------------------------------------------------------
  bit clk = 1'b0;
  bit rst_n = 1'b0;
  real half_period;

  initial begin
    real period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;
  logic [PORTS-1:0]     lk_valid = '0;
  logic [PORTS-1:0]     lk_ready;
  logic [143:0]         lk_addr = '0;
  logic [7:0]           lk_mask = '0;
  logic [39:0]          lk_tag = '0;
  logic                 cfg_valid = 1'b0;
  logic                 cfg_write = 1'b0;
  logic [5:0]           cfg_addr = '0;
  logic [31:0]          cfg_wdata = '0;
  logic [31:0]          cfg_rdata;
  logic [GROUPS-1:0]    bq_valid;
  logic [GROUPS-1:0]    bq_ready = '1;
  logic [183:0]         bq_data;
  logic                 ret_close_valid = 1'b0;
  logic [5:0]           ret_close_entry = '0;
  logic                 ret_read_valid = 1'b0;
  logic [5:0]           ret_read_entry = '0;
  logic                 ret_free_valid = 1'b0;
  logic [5:0]           ret_free_entry = '0;
  logic                 wl_valid;
  logic [5:0]           wl_entry;
  logic [1:0]           wl_mask;
  logic [11:0]          wl_count;
  logic [255:0]         wl_record;

  rdc_chan dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_addr         (lk_addr),
    .lk_mask         (lk_mask),
    .lk_tag          (lk_tag),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .bq_valid        (bq_valid),
    .bq_ready        (bq_ready),
    .bq_data         (bq_data),
    .ret_close_valid (ret_close_valid),
    .ret_close_entry (ret_close_entry),
    .ret_read_valid  (ret_read_valid),
    .ret_read_entry  (ret_read_entry),
    .ret_free_valid  (ret_free_valid),
    .ret_free_entry  (ret_free_entry),
    .wl_valid        (wl_valid),
    .wl_entry        (wl_entry),
    .wl_mask         (wl_mask),
    .wl_count        (wl_count),
    .wl_record       (wl_record)
  );

  // ------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------
  int    cycle = 0;
  int    errors = 0;
  int    max_cycles = 20000;
  bit    checking = 1'b0;
  bit    verbose = 1'b0;
  bit    trace = 1'b0;
  string test = "random";
  event  cycle_done;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // xorshift generator so that runs repeat on any simulator
  bit [31:0] rng_state = 32'h1234_5678;

  function automatic int unsigned random_below(int unsigned range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return (range == 0) ? 0 : rng_state % range;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ------------------------------------------------------------
  // Address functions
  // ------------------------------------------------------------
  function automatic bit [5:0] set_of(bit [35:0] addr);
    bit [5:0] folded;
    folded = '0;
    for (int index = 2; index < 36; index++) begin
      folded[(index - 2) % SET_W] ^= addr[index];
    end
    return folded;
  endfunction

  function automatic bit addr_bit(bit [35:0] addr, bit [5:0] position);
    return (position < 36) ? addr[position] : 1'b0;
  endfunction

  function automatic bit [1:0] group_of(bit [35:0] addr, bit [31:0] map);
    return {addr_bit(addr, map[13:8]), addr_bit(addr, map[5:0])};
  endfunction

  function automatic bit [1:0] bank_of(bit [35:0] addr, bit [31:0] map);
    return {addr_bit(addr, map[29:24]), addr_bit(addr, map[21:16])};
  endfunction

  // next address at or above start with the given set and bank group under the reset map
  function automatic bit [35:0] find_addr(int set, int group, bit [35:0] start);
    bit [35:0] addr;
    addr = start;
    while (set_of(addr) != 6'(set % (ENTRIES / 4)) || group_of(addr, BGMAP_RESET) != 2'(group)) begin
      addr++;
    end
    return addr;
  endfunction

  // ------------------------------------------------------------
  // Reference model state
  // ------------------------------------------------------------
  bit                m_rst_q;
  lookup_t           m_buffer [PORTS][$];
  lookup_t           m_slot [PORTS];
  bit [PORTS-1:0]    m_lk_ready;
  int                m_priority;
  entry_t            m_table [ENTRIES];
  burst_t            q_alloc [GROUPS][$];
  burst_t            q_buffer [GROUPS][$];
  burst_t            q_sram [GROUPS][$];
  burst_t            q_out [GROUPS][$];
  bit                q_reading [GROUPS];
  burst_t            q_read_word [GROUPS];
  bit [31:0]         m_ctrl;
  bit [31:0]         m_bgmap;
  bit [4:0]          m_peak;
  bit [4:0]          m_peak_pending;
  bit [31:0]         m_cfg_rdata;
  bit                m_cfg_read_done;
  bit                m_close_valid;
  bit [5:0]          m_close_entry;
  bit                m_free_valid;
  bit [5:0]          m_free_entry;
  bit                m_read_valid;
  bit [5:0]          m_read_entry;
  bit                m_stage_valid;
  list_t             m_stage;
  bit                m_wl_valid;
  list_t             m_wl;
  int                m_hold_age [PORTS];
  int                m_max_hold = 0;
  bit [PORTS-1:0]    m_held;
  bit [PORTS-1:0]    m_applied;
  bit [PORTS-1:0]    m_hit;

  // statistics of the run
  int                stat_lookups = 0;
  int                stat_hits = 0;
  int                stat_allocs = 0;
  int                stat_holds = 0;
  int                stat_accepted [PORTS] = '{default: 0};
  pop_t              pop_log [$];

  function automatic int queue_room(int group);
    int waiting;
    int by_buffer;
    int by_total;
    waiting   = q_alloc[group].size() + q_buffer[group].size();
    by_buffer = BUFFER - waiting;
    by_total  = SRAM_WORDS + BUFFER - q_sram[group].size() - waiting;
    if (by_total < by_buffer) begin
      by_buffer = by_total;
    end
    return (by_buffer < 0) ? 0 : by_buffer;
  endfunction

  function automatic list_t snapshot(bit [5:0] index);
    list_t result;
    result.entry   = index;
    result.mask    = m_table[index].mask;
    result.count   = m_table[index].count;
    result.records = m_table[index].records;
    return result;
  endfunction

  function automatic lookup_t decode(bit [35:0] addr, bit [1:0] mask, bit [9:0] tag);
    lookup_t lookup;
    lookup.valid = 1'b1;
    lookup.addr  = addr;
    lookup.mask  = mask;
    lookup.tag   = tag;
    lookup.set   = set_of(addr);
    lookup.group = group_of(addr, m_bgmap);
    lookup.bank  = bank_of(addr, m_bgmap);
    return lookup;
  endfunction

  function automatic void model_clear();
    for (int port = 0; port < PORTS; port++) begin
      m_buffer[port].delete();
      m_slot[port] = '0;
      m_hold_age[port] = 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      q_alloc[group].delete();
      q_buffer[group].delete();
      q_sram[group].delete();
      q_out[group].delete();
      q_reading[group] = 1'b0;
      q_read_word[group] = '0;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      m_table[index] = '0;
    end
    m_lk_ready      = '0;
    m_priority           = 0;
    m_ctrl          = CTRL_RESET;
    m_bgmap         = BGMAP_RESET;
    m_peak          = '0;
    m_peak_pending  = '0;
    m_cfg_read_done = 1'b0;
    m_close_valid       = 1'b0;
    m_free_valid        = 1'b0;
    m_read_valid        = 1'b0;
    m_stage_valid       = 1'b0;
    m_wl_valid          = 1'b0;
    m_held          = '0;
    m_applied       = '0;
  endfunction

  function automatic int valid_count();
    int count;
    count = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      count += int'(m_table[index].valid);
    end
    return count;
  endfunction

  function automatic bit [31:0] register_value(bit [5:0] word);
    case (word)
      WORD_CTRL:  return m_ctrl;
      WORD_BGMAP: return m_bgmap;
      WORD_PEAK:  return 32'(m_peak);
      WORD_VALID: return 32'(valid_count());
      default:    return '0;
    endcase
  endfunction

  // ------------------------------------------------------------
  // Loop cycle: lookups one at a time from the priority port
  // ------------------------------------------------------------
  burst_t loop_allocs [GROUPS][$];

  function automatic void model_loop(output bit [4:0] peak);
    int        room [GROUPS];
    bit [35:0] allocated [$];
    bit [35:0] held_addrs [$];
    bit        merge_en;
    bit        combine_en;

    merge_en   = m_ctrl[0];
    combine_en = m_ctrl[1];
    peak       = '0;
    m_held     = '0;
    m_applied  = '0;
    m_hit      = '0;
    for (int group = 0; group < GROUPS; group++) begin
      room[group] = queue_room(group);
      loop_allocs[group].delete();
    end

    for (int rank = 0; rank < PORTS; rank++) begin
      int      port;
      int      found;
      int      free_way;
      bit      hit;
      lookup_t lookup;
      port   = (m_priority + rank) % PORTS;
      lookup = m_slot[port];
      if (!lookup.valid) begin
        continue;
      end
      stat_lookups++;
      if (lookup.addr inside {held_addrs}) begin
        m_held[port] = 1'b1;
        continue;
      end

      found = -1;
      for (int way = 0; way < 4; way++) begin
        int index;
        index = int'(lookup.set) * 4 + way;
        if (m_table[index].valid && m_table[index].open && m_table[index].addr == lookup.addr) begin
          found = index;
        end
      end

      hit = 1'b0;
      if (found >= 0 && merge_en) begin
        entry_t entry;
        entry = m_table[found];
        hit = (entry.count[port] < 4) &&
              (((entry.mask | lookup.mask) == entry.mask) || (combine_en && !entry.issued));
        if (hit) begin
          entry.records[port][entry.count[port]] = {4'b0, lookup.mask, lookup.tag};
          entry.count[port] = entry.count[port] + 1;
          entry.total = entry.total + 1;
          if (!entry.issued) begin
            entry.mask = entry.mask | lookup.mask;
          end
          if (entry.total > peak) begin
            peak = entry.total;
          end
          m_table[found] = entry;
          m_applied[port] = 1'b1;
          m_hit[port] = 1'b1;
          stat_hits++;
        end
      end
      if (hit) begin
        continue;
      end

      free_way = -1;
      for (int way = 3; way >= 0; way--) begin
        if (!m_table[int'(lookup.set) * 4 + way].valid) begin
          free_way = way;
        end
      end
      if (free_way >= 0 && room[lookup.group] > 0 && !(lookup.addr inside {allocated})) begin
        entry_t fresh;
        burst_t burst;
        int     target;
        target = int'(lookup.set) * 4 + free_way;
        fresh = '0;
        fresh.valid = 1'b1;
        fresh.open  = merge_en;
        fresh.addr  = lookup.addr;
        fresh.mask  = lookup.mask;
        fresh.total = 5'd1;
        fresh.count[port] = 3'd1;
        fresh.records[port][0] = {4'b0, lookup.mask, lookup.tag};
        m_table[target] = fresh;
        if (found >= 0) begin
          m_table[found].open = 1'b0;
        end
        room[lookup.group]--;
        allocated.push_back(lookup.addr);
        burst.addr  = lookup.addr;
        burst.mask  = lookup.mask;
        burst.entry = 6'(target);
        burst.bank  = lookup.bank;
        loop_allocs[lookup.group].push_back(burst);
        if (peak == 0) begin
          peak = 5'd1;
        end
        m_applied[port] = 1'b1;
        stat_allocs++;
      end else begin
        m_held[port] = 1'b1;
        held_addrs.push_back(lookup.addr);
        stat_holds++;
      end
    end

    if (verbose && (m_held != '0 || m_applied != '0)) begin
      string line;
      line = $sformatf("loop cycle %0d pri %0d:", cycle, m_priority);
      for (int port = 0; port < PORTS; port++) begin
        if (m_slot[port].valid) begin
          line = {line, $sformatf(" p%0d %h/%b %s", port, m_slot[port].addr, m_slot[port].mask,
                                  m_held[port] ? "held" : m_hit[port] ? "merged" : "allocated")};
        end
      end
      $display("%s", line);
    end

    // priority pointer
    if (!m_held[m_priority]) begin
      for (int rank = 1; rank < PORTS; rank++) begin
        if (m_held[(m_priority + rank) % PORTS]) begin
          m_priority = (m_priority + rank) % PORTS;
          break;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Bank-group queue at one edge
  // ------------------------------------------------------------
  function automatic void queue_step(int group, bit ready);
    bit     issue;
    int     sram_before;
    burst_t word;

    issue = (q_sram[group].size() > 0) && (q_out[group].size() + int'(q_reading[group]) <= 1);
    sram_before = q_sram[group].size();

    if (q_out[group].size() > 0 && ready) begin
      pop_t record;
      record.cycle = cycle;
      record.group = 2'(group);
      record.burst = q_out[group].pop_front();
      pop_log.push_back(record);
      on_pop(record.burst);
    end
    if (q_reading[group]) begin
      q_out[group].push_back(q_read_word[group]);
    end
    q_reading[group] = 1'b0;

    // issue takes the mask as the loop left it at this edge
    if (issue) begin
      word = q_sram[group].pop_front();
      word.mask = m_table[word.entry].mask;
      m_table[word.entry].issued = 1'b1;
      q_reading[group] = 1'b1;
      q_read_word[group] = word;
    end

    // one SRAM write per edge, oldest first
    foreach (q_alloc[group][index]) begin
      q_buffer[group].push_back(q_alloc[group][index]);
    end
    if (q_buffer[group].size() > 0 && sram_before < SRAM_WORDS) begin
      q_sram[group].push_back(q_buffer[group].pop_front());
    end
    q_alloc[group] = loop_allocs[group];
  endfunction

  // ------------------------------------------------------------
  // Model edge
  // ------------------------------------------------------------
  function automatic void model_step();
    bit       in_reset;
    bit [4:0] peak;
    bit [4:0] peak_register;
    bit       stage_valid;
    list_t    stage;

    in_reset = !m_rst_q;
    m_rst_q = rst_n;
    if (in_reset) begin
      model_clear();
      on_reset();
      return;
    end

    // list read at the SRAM read edge
    stage_valid = m_read_valid;
    stage = m_read_valid ? snapshot(m_read_entry) : '0;

    if (m_close_valid) begin
      m_table[m_close_entry].open = 1'b0;
    end
    model_loop(peak);
    if (m_free_valid) begin
      m_table[m_free_entry] = '0;
    end

    for (int group = 0; group < GROUPS; group++) begin
      queue_step(group, bq_ready[group]);
    end

    // configuration
    peak_register = (m_peak_pending > m_peak) ? m_peak_pending : m_peak;
    if (cfg_valid && cfg_write) begin
      case (cfg_addr)
        WORD_CTRL:  m_ctrl = cfg_wdata & 32'h0000_0003;
        WORD_BGMAP: m_bgmap = cfg_wdata & 32'h3f3f_3f3f;
        WORD_PEAK:  peak_register = '0;
        default:    ;
      endcase
    end else if (cfg_valid) begin
      m_cfg_rdata = register_value(cfg_addr);
      m_cfg_read_done = 1'b1;
    end
    m_peak = peak_register;
    m_peak_pending = peak;

    // match stage and input buffers
    for (int port = 0; port < PORTS; port++) begin
      if (m_held[port]) begin
        m_hold_age[port]++;
        if (m_hold_age[port] > m_max_hold) begin
          m_max_hold = m_hold_age[port];
        end
      end else begin
        m_hold_age[port] = 0;
        m_slot[port] = '0;
        if (m_buffer[port].size() > 0) begin
          lookup_t head;
          head = m_buffer[port].pop_front();
          m_slot[port] = decode(head.addr, head.mask, head.tag);
        end
      end
      if (lk_valid[port] && m_lk_ready[port]) begin
        m_buffer[port].push_back(decode_request(port));
        stat_accepted[port]++;
      end
      m_lk_ready[port] = (m_buffer[port].size() <= 1);
    end

    m_close_valid = ret_close_valid;
    m_close_entry = ret_close_entry;
    m_free_valid  = ret_free_valid;
    m_free_entry  = ret_free_entry;
    m_read_valid  = ret_read_valid;
    m_read_entry  = ret_read_entry;
    m_wl_valid    = m_stage_valid;
    m_wl      = m_stage;
    m_stage_valid = stage_valid;
    m_stage   = stage;
  endfunction

  // the set, group and bank are decoded when the head moves into the match stage
  function automatic lookup_t decode_request(int port);
    lookup_t lookup;
    lookup = '0;
    lookup.valid = 1'b1;
    lookup.addr  = lk_addr[port*36 +: 36];
    lookup.mask  = lk_mask[port*2 +: 2];
    lookup.tag   = lk_tag[port*10 +: 10];
    return lookup;
  endfunction

  // ------------------------------------------------------------
  // Output checks against the model
  // ------------------------------------------------------------
  function automatic void check_outputs();
    if (lk_ready !== m_lk_ready) begin
      fail($sformatf("lk_ready %b, expected %b", lk_ready, m_lk_ready));
    end
    for (int group = 0; group < GROUPS; group++) begin
      bit expect_valid;
      expect_valid = q_out[group].size() > 0;
      if (bq_valid[group] !== expect_valid) begin
        fail($sformatf("bq_valid[%0d] %b, expected %b", group, bq_valid[group], expect_valid));
      end else if (expect_valid && bq_data[group*46 +: 46] !== 46'(q_out[group][0])) begin
        burst_t seen;
        burst_t want;
        seen = burst_t'(bq_data[group*46 +: 46]);
        want = q_out[group][0];
        fail($sformatf("bq group %0d: addr %h mask %b entry %0d bank %0d, expected addr %h mask %b entry %0d bank %0d",
                       group, seen.addr, seen.mask, seen.entry, seen.bank,
                       want.addr, want.mask, want.entry, want.bank));
      end
    end
    if (wl_valid !== m_wl_valid) begin
      fail($sformatf("wl_valid %b, expected %b", wl_valid, m_wl_valid));
    end else if (m_wl_valid) begin
      if (wl_entry !== m_wl.entry || wl_mask !== m_wl.mask || wl_count !== m_wl.count) begin
        fail($sformatf("list of entry %0d: entry %0d mask %b count %h, expected mask %b count %h",
                       m_wl.entry, wl_entry, wl_mask, wl_count, m_wl.mask, m_wl.count));
      end
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < int'(m_wl.count[port]) && slot < 4; slot++) begin
          if (wl_record[port*64 + slot*16 +: 16] !== m_wl.records[port][slot]) begin
            fail($sformatf("list of entry %0d port %0d slot %0d: %h, expected %h", m_wl.entry, port, slot,
                           wl_record[port*64 + slot*16 +: 16], m_wl.records[port][slot]));
          end
        end
      end
    end
    if (m_cfg_read_done && cfg_rdata !== m_cfg_rdata) begin
      fail($sformatf("cfg_rdata %h, expected %h", cfg_rdata, m_cfg_rdata));
    end
  endfunction

  // ------------------------------------------------------------
  // Return side: close, list reads and free of popped bursts
  // ------------------------------------------------------------
  localparam int IDLE = 0;
  localparam int WAIT_CLOSE = 1;
  localparam int READING = 2;
  localparam int WAIT_FREE = 3;

  int  ret_stage [ENTRIES] = '{default: 0};
  int  ret_due [ENTRIES] = '{default: 0};
  int  ret_reads_left [ENTRIES] = '{default: 0};
  bit  auto_return = 1'b1;
  int  close_delay_max = 6;
  int  close_q [$];
  int  read_q [$];
  int  free_q [$];

  function automatic void on_pop(burst_t burst);
    if (ret_stage[burst.entry] != IDLE) begin
      fail($sformatf("entry %0d popped again before it was freed", burst.entry));
    end
    ret_stage[burst.entry] = WAIT_CLOSE;
    ret_due[burst.entry] = auto_return ? cycle + 1 + int'(random_below(close_delay_max)) : 32'h7fff_ffff;
  endfunction

  function automatic void on_reset();
    for (int index = 0; index < ENTRIES; index++) begin
      ret_stage[index] = IDLE;
    end
    close_q.delete();
    read_q.delete();
    free_q.delete();
  endfunction

  function automatic void release_returns();
    auto_return = 1'b1;
    for (int index = 0; index < ENTRIES; index++) begin
      if (ret_stage[index] == WAIT_CLOSE && ret_due[index] == 32'h7fff_ffff) begin
        ret_due[index] = cycle + 1;
      end
    end
  endfunction

  function automatic int pick_due(int stage, int edge_index);
    int start;
    start = int'(random_below(ENTRIES));
    for (int offset = 0; offset < ENTRIES; offset++) begin
      int index;
      index = (start + offset) % ENTRIES;
      if (ret_stage[index] == stage && ret_due[index] <= edge_index) begin
        return index;
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------
  // Drivers, on the falling edge for the next rising edge
  // ------------------------------------------------------------
  request_t  lk_source [PORTS][$];
  bit        lk_pending [PORTS] = '{default: 1'b0};
  int        lk_rate = 100;
  bit [9:0]  next_tag = '0;
  int        bq_mode = 0;
  int        bq_rate = 70;
  bit [3:0]  bq_force = '1;
  bit        cfg_pending = 1'b0;
  bit        cfg_pending_write = 1'b0;
  bit [5:0]  cfg_pending_addr = '0;
  bit [31:0] cfg_pending_wdata = '0;

  always @(negedge clk) begin
    int edge_index;
    int index;
    edge_index = cycle + 1;

    // lookups
    for (int port = 0; port < PORTS; port++) begin
      if (!lk_pending[port] && lk_source[port].size() > 0 && chance(lk_rate)) begin
        request_t request;
        request = lk_source[port].pop_front();
        lk_addr[port*36 +: 36] = request.addr;
        lk_mask[port*2 +: 2] = request.mask;
        lk_tag[port*10 +: 10] = next_tag;
        next_tag++;
        lk_pending[port] = 1'b1;
      end
      lk_valid[port] = lk_pending[port];
    end

    // configuration, one access per request
    cfg_valid = cfg_pending;
    cfg_write = cfg_pending_write;
    cfg_addr  = cfg_pending_addr;
    cfg_wdata = cfg_pending_wdata;
    cfg_pending = 1'b0;

    // scheduler readiness
    case (bq_mode)
      0: bq_ready = '1;
      1: for (int group = 0; group < GROUPS; group++) bq_ready[group] = chance(bq_rate);
      default: bq_ready = bq_force;
    endcase

    // close
    ret_close_valid = 1'b0;
    index = -1;
    if (close_q.size() > 0) begin
      index = close_q.pop_front();
    end else if (auto_return) begin
      index = pick_due(WAIT_CLOSE, edge_index);
    end
    if (index >= 0) begin
      ret_close_valid = 1'b1;
      ret_close_entry = 6'(index);
      ret_stage[index] = READING;
      ret_reads_left[index] = 1 + int'(random_below(3));
      ret_due[index] = auto_return ? edge_index + int'(random_below(3)) : 32'h7fff_ffff;
    end

    // list read
    ret_read_valid = 1'b0;
    index = -1;
    if (read_q.size() > 0) begin
      index = read_q.pop_front();
    end else if (auto_return) begin
      index = pick_due(READING, edge_index);
    end
    if (index >= 0) begin
      ret_read_valid = 1'b1;
      ret_read_entry = 6'(index);
      if (ret_stage[index] == READING) begin
        ret_reads_left[index]--;
        ret_due[index] = edge_index + 1 + int'(random_below(3));
        if (ret_reads_left[index] == 0) begin
          ret_stage[index] = WAIT_FREE;
        end
      end
    end

    // free
    ret_free_valid = 1'b0;
    index = -1;
    if (free_q.size() > 0) begin
      index = free_q.pop_front();
    end else if (auto_return) begin
      index = pick_due(WAIT_FREE, edge_index);
    end
    if (index >= 0) begin
      ret_free_valid = 1'b1;
      ret_free_entry = 6'(index);
      ret_stage[index] = IDLE;
    end
  end

  // ------------------------------------------------------------
  // Monitor, on the rising edge
  // ------------------------------------------------------------
  // one line of pins per edge, for replay through the Python model
  function automatic void trace_edge();
    $display("edge %0d in %b %b %h %h %h %b %b %h %h %b %b %h %b %h %b %h", cycle, rst_n, lk_valid, lk_addr,
             lk_mask, lk_tag, cfg_valid, cfg_write, cfg_addr, cfg_wdata, bq_ready, ret_close_valid,
             ret_close_entry, ret_read_valid, ret_read_entry, ret_free_valid, ret_free_entry);
    $display("edge %0d out %b %b %h %b %h %h %h %h %h", cycle, lk_ready, bq_valid, bq_data, wl_valid, wl_entry,
             wl_mask, wl_count, wl_record, cfg_rdata);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (trace) begin
      trace_edge();
    end
    if (checking) begin
      check_outputs();
    end
    for (int port = 0; port < PORTS; port++) begin
      if (lk_valid[port] && lk_ready[port]) begin
        lk_pending[port] = 1'b0;
      end
    end
    model_step();
    if (cycle > max_cycles) begin
      fail("watchdog: run longer than its cycle budget");
      $display("BENCH FAIL");
      $finish;
    end
    ->cycle_done;
  end

  // ------------------------------------------------------------
  // Test helpers
  // ------------------------------------------------------------
  task automatic next_cycle(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(int edge_index);
    while (cycle < edge_index) begin
      @(cycle_done);
    end
  endtask

  function automatic void send(int port, bit [35:0] addr, bit [1:0] mask);
    request_t request;
    request.addr = addr;
    request.mask = mask;
    lk_source[port].push_back(request);
  endfunction

  task automatic cfg_access(bit write, bit [5:0] word, bit [31:0] wdata);
    while (cfg_pending) begin
      @(cycle_done);
    end
    cfg_pending_write = write;
    cfg_pending_addr  = word;
    cfg_pending_wdata = wdata;
    cfg_pending       = 1'b1;
    next_cycle(2);
  endtask

  task automatic cfg_write_word(bit [5:0] word, bit [31:0] wdata);
    cfg_access(1'b1, word, wdata);
  endtask

  // the model checks every read; the expectation here is written from the register table
  task automatic cfg_expect(bit [5:0] word, bit [31:0] expected);
    cfg_access(1'b0, word, '0);
    if (cfg_rdata !== expected) begin
      fail($sformatf("register %0d reads %h, expected %h", word, cfg_rdata, expected));
    end
  endtask

  function automatic bit lookups_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (lk_source[port].size() > 0 || lk_pending[port] || m_buffer[port].size() > 0 || m_slot[port].valid) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit queues_idle();
    for (int group = 0; group < GROUPS; group++) begin
      if (q_alloc[group].size() + q_buffer[group].size() + q_sram[group].size() + q_out[group].size() > 0 ||
          q_reading[group]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_lookups_done(int limit = 4000);
    int start;
    start = cycle;
    while (!lookups_idle()) begin
      if (cycle - start > limit) begin
        fail("lookups did not complete");
        return;
      end
      @(cycle_done);
    end
    next_cycle(1);
  endtask

  // everything returned and freed, the table empty
  task automatic drain(int limit = 6000);
    int start;
    start = cycle;
    bq_mode = 0;
    release_returns();
    wait_lookups_done(limit);
    while (valid_count() > 0 || !queues_idle() || close_q.size() + read_q.size() + free_q.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("drain did not complete, %0d entries valid", valid_count()));
        return;
      end
      @(cycle_done);
    end
    next_cycle(3);
    cfg_expect(WORD_VALID, 32'd0);
  endtask

  function automatic int entry_of(bit [35:0] addr);
    for (int index = 0; index < ENTRIES; index++) begin
      if (m_table[index].valid && m_table[index].open && m_table[index].addr == addr) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int pops_of(bit [35:0] addr, bit [1:0] mask);
    int count;
    count = 0;
    foreach (pop_log[index]) begin
      if (pop_log[index].burst.addr == addr && pop_log[index].burst.mask == mask) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic expect_pops(bit [35:0] addr, bit [1:0] mask, int expected, string what);
    if (pops_of(addr, mask) != expected) begin
      fail($sformatf("%s: %0d bursts of %h with mask %b, expected %0d", what, pops_of(addr, mask), addr, mask,
                     expected));
    end
  endtask

  // manual return of one entry: close and read in one cycle, free later
  task automatic return_entry(int index);
    close_q.push_back(index);
    read_q.push_back(index);
    next_cycle(2);
    free_q.push_back(index);
    next_cycle(2);
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------
  bit [35:0] pool [$];

  function automatic void make_pool(int size, bit [35:0] base);
    pool.delete();
    for (int index = 0; index < size; index++) begin
      pool.push_back(base + 36'(index * 37) + 36'(random_below(4) << 20));
    end
  endfunction

  function automatic bit [1:0] random_mask();
    int pick;
    pick = int'(random_below(3));
    return (pick == 0) ? 2'b01 : (pick == 1) ? 2'b10 : 2'b11;
  endfunction

  task automatic random_traffic(int cycles, int reuse_percent);
    bit [35:0] fresh;
    fresh = 36'h8_0000_0000 + 36'(random_below(1 << 16) << 8);
    for (int step = 0; step < cycles; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (lk_source[port].size() < 2 && chance(60)) begin
          if (chance(reuse_percent)) begin
            send(port, pool[random_below(pool.size())], random_mask());
          end else begin
            send(port, fresh, random_mask());
            fresh += 36'd1 + 36'(random_below(300));
          end
        end
      end
      next_cycle(1);
    end
  endtask

  // ------------------------------------------------------------
  // Directed cases
  // ------------------------------------------------------------

  // issued entry whose port-1 list is full, then ports 0 and 1 in one cycle
  task automatic test_issued_full_list();
    bit [35:0] addr;
    int        first;
    int        second;
    for (int variant = 0; variant < 4; variant++) begin
      bit [1:0] port1_mask;
      addr = 36'h1_2340_0000 + 36'(variant * 64);
      port1_mask = (variant[0]) ? 2'b01 : 2'b10;
      auto_return = 1'b0;
      for (int count = 0; count < 4; count++) begin
        send(1, addr, 2'b01);
      end
      wait_lookups_done();
      first = entry_of(addr);
      if (first < 0) begin
        fail("no open entry after four lookups from port 1");
        return;
      end
      while (!m_table[first].issued) begin
        next_cycle(1);
      end
      next_cycle(int'(variant[1]) * 3);
      send(0, addr, 2'b01);
      send(1, addr, port1_mask);
      wait_lookups_done();
      second = entry_of(addr);
      if (first < 0 || second < 0 || first == second) begin
        fail($sformatf("variant %0d: port 1 did not allocate a second entry", variant));
      end
      if (m_table[first].count[0] != 1 || m_table[first].count[1] != 4 || m_table[first].open) begin
        fail($sformatf("variant %0d: first entry counts %h open %b", variant, m_table[first].count,
                       m_table[first].open));
      end
      next_cycle(8);
      return_entry(first);
      return_entry(second);
      next_cycle(6);
      expect_pops(addr, 2'b01, (port1_mask == 2'b01) ? 2 : 1, "issued full list");
      expect_pops(addr, 2'b10, (port1_mask == 2'b10) ? 1 : 0, "issued full list");
      drain();
    end
  endtask

  // four lookups to one address in one cycle
  task automatic test_same_address();
    bit [1:0] masks [4];
    masks = '{2'b01, 2'b10, 2'b01, 2'b11};
    for (int variant = 0; variant < 8; variant++) begin
      bit [35:0] addr;
      bit        merge_en;
      bit        combine_en;
      bit        existing;
      addr       = 36'h2_0000_1000 + 36'(variant * 4);
      merge_en   = !variant[0];
      combine_en = !variant[1];
      existing   = variant[2];
      cfg_write_word(WORD_CTRL, {30'b0, combine_en, merge_en});
      cfg_write_word(WORD_PEAK, '0);

      // with merging off every lookup takes a way, so entries must be freed
      auto_return = !merge_en;

      // an open, issued entry with two waiters ahead of the four
      if (existing) begin
        send(2, addr, 2'b01);
        next_cycle(1);
        send(3, addr, 2'b01);
        wait_lookups_done();
        next_cycle(6);
      end
      for (int port = 0; port < PORTS; port++) begin
        send(port, addr, masks[port]);
      end
      wait_lookups_done();
      next_cycle(6);

      // the other variants depend on the priority port and are left to the model
      if (merge_en && combine_en && !existing) begin
        cfg_expect(WORD_PEAK, 32'd4);
      end else if (!merge_en) begin
        cfg_expect(WORD_PEAK, 32'd1);
      end else begin
        cfg_access(1'b0, WORD_PEAK, '0);
      end
      release_returns();
      drain();
      if (!merge_en) begin
        expect_pops(addr, 2'b01, existing ? 4 : 2, "same address, merging off");
      end
    end
    cfg_write_word(WORD_CTRL, CTRL_RESET);
  endtask

  // a lookup on each edge around issue and around the return register
  task automatic test_event_edges();
    for (int offset = 0; offset < 6; offset++) begin
      bit [35:0] addr;
      int        start;
      addr = 36'h3_0000_2000 + 36'(offset * 4);
      auto_return = 1'b0;
      wait_until(cycle + 1);
      start = cycle;
      send(0, addr, 2'b01);
      wait_until(start + offset);
      send(1, addr, 2'b10);
      send(2, addr, 2'b01);
      wait_lookups_done();
      next_cycle(8);
      expect_pops(addr, 2'b01, (offset <= 2) ? 0 : 1, "lookup around issue");
      expect_pops(addr, 2'b11, 1, "lookup around issue");
      release_returns();
      drain();
    end

    // lookups that cover the mask, around the close of the entry
    for (int offset = -4; offset <= 2; offset++) begin
      bit [35:0] addr;
      int        target;
      int        close_edge;
      addr = 36'h3_1000_0000 + 36'((offset + 8) * 4);
      auto_return = 1'b0;
      send(0, addr, 2'b11);
      wait_lookups_done();
      target = entry_of(addr);
      while (pops_of(addr, 2'b11) == 0) begin
        next_cycle(1);
      end
      next_cycle(2);
      close_edge = cycle + 6;
      for (int edge_index = cycle; edge_index < close_edge + 2; edge_index++) begin
        wait_until(edge_index);
        if (edge_index == close_edge + offset - 1) begin
          send(1, addr, 2'b01);
          send(3, addr, 2'b10);
        end
        if (edge_index == close_edge - 1) begin
          close_q.push_back(target);
          read_q.push_back(target);
        end
      end
      read_q.push_back(target);
      next_cycle(3);
      read_q.push_back(target);
      next_cycle(3);
      free_q.push_back(target);
      wait_lookups_done();
      release_returns();
      drain();
    end
  endtask

  // full set, full queue, full per-port list
  task automatic test_full();
    bit [35:0] addrs [$];
    bit [35:0] start;

    // five addresses of one set and group: the fifth waits for a free way
    auto_return = 1'b0;
    start = 36'h4_0000_0000;
    for (int index = 0; index < 5; index++) begin
      start = find_addr(5, index % 4, start);
      addrs.push_back(start);
      start++;
    end
    for (int index = 0; index < 5; index++) begin
      send(index % 4, addrs[index], 2'b01);
    end
    next_cycle(30);
    if (valid_count() != 4 || !m_slot[0].valid) begin
      fail("full set: fifth lookup not held");
    end
    return_entry(5 * 4 + 2);
    next_cycle(10);
    if (entry_of(addrs[4]) != 5 * 4 + 2) begin
      fail("full set: fifth lookup did not take the freed way");
    end
    drain();

    // one bank group with its scheduler stalled until the queue is full
    bq_mode = 2;
    bq_force = 4'b1101;
    addrs.delete();
    start = 36'h4_1000_0000;
    for (int index = 0; index < ENTRIES - 4; index++) begin
      start = find_addr(index % (ENTRIES / 4), 1, start);
      addrs.push_back(start);
      start++;
    end
    foreach (addrs[index]) begin
      send(index % PORTS, addrs[index], 2'b10);
    end
    next_cycle(80);
    if (ENTRIES == 64 && valid_count() != SRAM_WORDS + BUFFER + 2) begin
      fail($sformatf("full queue: %0d entries valid, expected %0d", valid_count(), SRAM_WORDS + BUFFER + 2));
    end
    bq_force = 4'b1111;
    drain();
    bq_mode = 0;

    // a fifth lookup from one port starts a new entry
    auto_return = 1'b0;
    for (int count = 0; count < 6; count++) begin
      send(2, 36'h4_2000_0040, 2'b01);
    end
    send(1, 36'h4_2000_0040, 2'b01);
    wait_lookups_done();
    next_cycle(8);
    release_returns();
    drain();
    expect_pops(36'h4_2000_0040, 2'b01, 2, "full list");
  endtask

  // merge enables changed while traffic runs
  task automatic test_merge();
    make_pool(24, 36'h5_0000_0000);
    bq_mode = 1;
    for (int phase = 0; phase < 16; phase++) begin
      fork
        random_traffic(60, 70);
        begin
          next_cycle(int'(random_below(50)));
          cfg_write_word(WORD_CTRL, 32'(random_below(4)));
        end
      join
    end
    drain();
  endtask

  // rotating priority and a held lookup taken in the next cycle
  task automatic test_priority();
    int accepted_before [PORTS];
    cfg_write_word(WORD_CTRL, 32'h0);

    // ports 0 and 1 to one address, merging off: port 1 waits exactly one cycle
    for (int variant = 0; variant < 4; variant++) begin
      bit [35:0] addr;
      int        expected;
      addr = 36'h6_0000_0000 + 36'(variant * 4);
      expected = (variant == 3) ? 2 : 1;
      m_max_hold = 0;
      case (variant)
        0: begin
          send(0, addr, 2'b01);
          send(1, addr, 2'b01);
        end
        1: begin
          send(2, addr, 2'b10);
          send(3, addr, 2'b01);
        end
        2: begin
          send(0, addr, 2'b01);
          send(1, addr, 2'b01);
          send(0, addr, 2'b01);
          send(1, addr, 2'b01);
        end
        default: begin
          send(0, addr, 2'b01);
          send(1, addr, 2'b01);
          send(2, addr, 2'b01);
        end
      endcase
      wait_lookups_done();
      if (m_max_hold != expected) begin
        fail($sformatf("held lookup waited %0d cycles, expected %0d", m_max_hold, expected));
      end
      drain();
    end

    // every port streams to one address: none may starve
    m_max_hold = 0;
    close_delay_max = 2;
    for (int round = 0; round < 7; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        accepted_before[port] = stat_accepted[port];
      end
      for (int count = 0; count < 60; count++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (lk_source[port].size() < 2) begin
            send(port, 36'h6_1000_0000, 2'b01);
          end
        end
        next_cycle(1);
      end
      for (int port = 0; port < PORTS; port++) begin
        if (stat_accepted[port] == accepted_before[port]) begin
          fail($sformatf("port %0d made no progress in 60 cycles", port));
        end
      end
    end
    if (m_max_hold > 64) begin
      fail($sformatf("a lookup was held %0d cycles", m_max_hold));
    end
    $display("longest hold %0d cycles", m_max_hold);
    drain();
    close_delay_max = 6;
    cfg_write_word(WORD_CTRL, CTRL_RESET);
  endtask

  // partition reset in mid-traffic, with accesses in the first cycle after it
  task automatic test_reset();
    make_pool(16, 36'h7_0000_0000);
    bq_mode = 1;
    for (int round = 0; round < 6; round++) begin
      cfg_write_word(WORD_CTRL, 32'(round % 4));
      cfg_write_word(WORD_BGMAP, 32'h0706_0504);
      random_traffic(100 + int'(random_below(100)), 60);
      for (int port = 0; port < PORTS; port++) begin
        send(port, pool[random_below(pool.size())], 2'b11);
      end
      apply_reset(2 + int'(random_below(5)));

      // the partition leaves reset one edge after the pin
      @(posedge clk);
      cfg_pending_write = 1'b1;
      cfg_pending_addr  = WORD_CTRL;
      cfg_pending_wdata = 32'h1;
      cfg_pending       = 1'b1;
      next_cycle(1);
      cfg_expect(WORD_CTRL, 32'h1);
      cfg_expect(WORD_BGMAP, BGMAP_RESET);
      random_traffic(50, 60);
      drain();
    end
    cfg_write_word(WORD_CTRL, CTRL_RESET);
  endtask

  // registers
  task automatic test_cfg();
    cfg_expect(WORD_CTRL, CTRL_RESET);
    cfg_expect(WORD_BGMAP, BGMAP_RESET);
    cfg_expect(WORD_PEAK, 32'h0);
    cfg_expect(WORD_VALID, 32'h0);
    cfg_expect(6'h04, 32'h0);
    cfg_expect(6'h3f, 32'h0);
    cfg_write_word(WORD_CTRL, 32'hffff_ffff);
    cfg_expect(WORD_CTRL, 32'h3);
    cfg_write_word(WORD_CTRL, 32'h0000_0f02);
    cfg_expect(WORD_CTRL, 32'h2);
    cfg_write_word(WORD_BGMAP, 32'hffff_ffff);
    cfg_expect(WORD_BGMAP, 32'h3f3f_3f3f);
    cfg_write_word(WORD_VALID, 32'h5);
    cfg_write_word(6'h10, 32'h5);
    cfg_expect(WORD_VALID, 32'h0);
    cfg_expect(6'h10, 32'h0);
    cfg_write_word(WORD_CTRL, CTRL_RESET);

    // bank group and bank from other address bits, and a position above 35
    cfg_write_word(WORD_BGMAP, 32'h2a08_0a09);
    auto_return = 1'b0;
    for (int index = 0; index < 12; index++) begin
      bit [35:0] addr;
      addr = 36'h9_0000_0000 + 36'(index << 8);
      while (set_of(addr) != 6'(index % (ENTRIES / 4))) begin
        addr += 36'd4;
      end
      send(index % PORTS, addr, 2'b01);
    end
    wait_lookups_done();
    cfg_expect(WORD_VALID, 32'd12);
    cfg_expect(WORD_PEAK, 32'd1);
    release_returns();
    drain();
    cfg_write_word(WORD_BGMAP, BGMAP_RESET);

    // PEAK_WAITERS follows the largest total and clears on any write
    auto_return = 1'b0;
    for (int count = 0; count < 3; count++) begin
      for (int port = 0; port < PORTS; port++) begin
        send(port, 36'h9_1000_0000, 2'b01);
      end
    end
    wait_lookups_done();
    next_cycle(2);
    cfg_expect(WORD_PEAK, 32'd12);
    cfg_write_word(WORD_PEAK, 32'h0);
    cfg_expect(WORD_PEAK, 32'd0);
    release_returns();
    drain();
  endtask

  // four records per port, the last one on the loop edge before, at and after the list read
  task automatic test_lists();
    for (int port = 0; port < PORTS; port++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        bit [35:0] addr;
        int        target;
        int        start;
        int        read_edge;
        addr = 36'h1_5000_0000 + 36'((port * 3 + offset + 1) * 4);
        auto_return = 1'b0;
        send(port, addr, 2'b11);
        send(port, addr, random_mask());
        send(port, addr, random_mask());
        wait_lookups_done();
        target = entry_of(addr);
        while (pops_of(addr, 2'b11) == 0) begin
          next_cycle(1);
        end

        // taken at start+1, so its loop edge is start+3
        wait_until(cycle + 1);
        start = cycle;
        send(port, addr, random_mask());
        read_edge = start + 3 + offset;
        wait_until(read_edge - 1);
        close_q.push_back(target);
        read_q.push_back(target);
        next_cycle(3);
        if (offset >= 0 && m_table[target].count[port] != 3'd4) begin
          fail($sformatf("port %0d: fourth record missed the list read", port));
        end
        read_q.push_back(target);
        next_cycle(3);
        free_q.push_back(target);
        wait_lookups_done();
        release_returns();
        drain();
      end
    end
  endtask

  // a second lookup one cycle behind the first, from every pair of ports
  task automatic test_follow();
    cfg_write_word(WORD_CTRL, 32'h1);
    for (int pass = 0; pass < 2; pass++) begin
      bit [1:0] low;
      bit [1:0] high;
      low  = pass ? 2'b10 : 2'b01;
      high = pass ? 2'b01 : 2'b10;
      for (int first = 0; first < PORTS; first++) begin
        for (int second = 0; second < PORTS; second++) begin
          bit [35:0] addr;
          addr = 36'h1_6000_0000 + 36'((pass * 16 + first * 4 + second) * 8);
          auto_return = 1'b0;

          // the new entry's mask covers the follower without combining
          wait_until(cycle + 1);
          send(first, addr, 2'b11);
          next_cycle(1);
          send(second, addr, low);
          wait_lookups_done();

          // two more on the open entry, with the peak cleared before them
          cfg_write_word(WORD_PEAK, '0);
          wait_until(cycle + 1);
          send(first, addr, low);
          next_cycle(1);
          send(second, addr, high);
          wait_lookups_done();
          next_cycle(2);
          cfg_expect(WORD_PEAK, 32'd4);

          // one cycle, masks apart: the later lookup is held, then allocates
          if (first != second) begin
            send(first, addr + 36'd4, low);
            send(second, addr + 36'd4, high);
            wait_lookups_done();
          end
          release_returns();
          drain();
          expect_pops(addr, 2'b11, 1, "follower");
          expect_pops(addr + 36'd4, 2'b01, (first != second) ? 1 : 0, "held follower");
          expect_pops(addr + 36'd4, 2'b10, (first != second) ? 1 : 0, "held follower");
        end
      end
    end
    cfg_write_word(WORD_CTRL, CTRL_RESET);
  endtask

  // move the priority port through one held lookup with merging off
  task automatic set_priority(int port, bit [35:0] addr);
    if (m_priority != port) begin
      cfg_write_word(WORD_CTRL, 32'h0);
      send(m_priority, addr, 2'b01);
      send(port, addr, 2'b01);
      wait_lookups_done();
      cfg_write_word(WORD_CTRL, CTRL_RESET);
      release_returns();
      drain();
    end
    if (m_priority != port) begin
      fail($sformatf("priority port %0d, expected %0d", m_priority, port));
    end
  endtask

  // allocations of one cycle: every port subset, one set with some ways, one queue with some room
  task automatic test_alloc();
    bit [35:0] start;

    // every subset of ports from every priority port, to one empty set or to a set each
    start = 36'h1_8000_0000;
    for (int first = 0; first < PORTS; first++) begin
      set_priority(first, 36'h1_8800_0000 + 36'(first * 4));
      for (int subset = 1; subset < (1 << PORTS); subset++) begin
        for (int shared = 0; shared < 2; shared++) begin
          auto_return = 1'b0;
          for (int port = 0; port < PORTS; port++) begin
            if (subset[port]) begin
              start = find_addr((shared ? 9 : subset + port * 5) % (ENTRIES / 4), port, start + 36'd1);
              send(port, start, random_mask());
            end
          end
          wait_lookups_done();
          release_returns();
          drain();
        end
      end
    end

    // four new addresses to one set that has free ways from four down to none
    for (int free_ways = 4; free_ways >= 0; free_ways--) begin
      int set;
      set = (7 + free_ways) % (ENTRIES / 4);
      auto_return = 1'b0;
      start = 36'h1_9000_0000 + 36'(free_ways << 16);
      for (int index = 0; index < 4 - free_ways; index++) begin
        start = find_addr(set, index, start + 36'd1);
        send(index, start, 2'b01);
      end
      wait_lookups_done();
      for (int port = 0; port < PORTS; port++) begin
        start = find_addr(set, port, start + 36'd1);
        send(port, start, 2'b10);
      end
      next_cycle(12);
      if (valid_count() != 4) begin
        fail($sformatf("%0d free ways: %0d entries valid, expected 4", free_ways, valid_count()));
      end
      release_returns();
      drain();
    end

    // two cycles of four allocations to one queue: the write buffer leaves room for some
    for (int group = 0; group < GROUPS; group++) begin
      auto_return = 1'b0;
      start = 36'h1_a000_0000 + 36'(group << 20);
      for (int round = 0; round < 2; round++) begin
        for (int port = 0; port < PORTS; port++) begin
          start = find_addr((round * 4 + port + group) % (ENTRIES / 4), group, start + 36'd1);
          send(port, start, 2'b01);
        end
      end
      wait_lookups_done();
      release_returns();
      drain();
    end

    // four allocations to one stalled queue that has room for none to four
    for (int room = 0; room <= BUFFER; room++) begin
      int group;
      if (ENTRIES < SRAM_WORDS + BUFFER + 2 + PORTS) begin
        break;
      end
      group = room % GROUPS;
      bq_mode = 2;
      bq_force = ~(4'b1 << group);
      auto_return = 1'b0;
      start = 36'h1_a800_0000 + 36'(room << 20);
      for (int index = 0; index < SRAM_WORDS + BUFFER + 2 - room; index++) begin
        start = find_addr(index % (ENTRIES / 4), group, start + 36'd1);
        send(index % PORTS, start, 2'b01);
      end
      wait_lookups_done();
      next_cycle(BUFFER + 4);
      if (queue_room(group) != room) begin
        fail($sformatf("queue %0d: room %0d, expected %0d", group, queue_room(group), room));
      end
      for (int port = 0; port < PORTS; port++) begin
        start = find_addr((port * 4 + 3) % (ENTRIES / 4), group, start + 36'd1);
        send(port, start, 2'b11);
      end
      next_cycle(8);
      bq_force = '1;
      drain();
      bq_mode = 0;
    end
  endtask

  // With combining off, a lookup held behind a new entry that does not cover
  // it waits on a full set. A later lookup of the address from a port ahead of
  // it in the order is covered by the entry and must join it rather than wait
  // for a way. A lookup held on another full set keeps its port first.
  task automatic test_held_merge();
    for (int variant = 0; variant < 8; variant++) begin
      bit [35:0] fills [$];
      bit [35:0] start;
      bit [35:0] addr;
      bit [35:0] blocker;
      int        first;
      int        maker;
      int        joiner;
      int        waiter;
      int        full_set;
      int        open_set;
      int        target;
      first    = variant % PORTS;
      maker    = (first + 1) % PORTS;
      joiner   = (variant < PORTS) ? (first + 2) % PORTS : maker;
      waiter   = (first + 3) % PORTS;
      full_set = (2 + variant) % (ENTRIES / 4);
      open_set = (5 + variant) % (ENTRIES / 4);
      auto_return = 1'b0;
      cfg_write_word(WORD_CTRL, 32'h1);
      start = 36'h1_c000_0000 + 36'(variant << 16);
      fills.delete();

      // four ways of one set, three of another
      for (int index = 0; index < 7; index++) begin
        start = find_addr((index < 4) ? full_set : open_set, index % GROUPS, start + 36'd1);
        fills.push_back(start);
        send(index % PORTS, start, 2'b11);
      end
      wait_lookups_done();
      cfg_write_word(WORD_PEAK, '0);

      // a lookup held on the full set keeps its port first
      blocker = find_addr(full_set, 0, start + 36'd1);
      addr = find_addr(open_set, 1, blocker + 36'd1);
      send(first, blocker, 2'b01);
      next_cycle(4);
      if (m_priority != first || !m_slot[first].valid) begin
        fail($sformatf("variant %0d: priority port %0d, expected %0d held", variant, m_priority, first));
      end

      // the maker takes the last way, the waiter is not covered and is held
      send(maker, addr, 2'b01);
      send(waiter, addr, 2'b10);
      next_cycle(2 + variant % 3);
      send(joiner, addr, 2'b01);
      next_cycle(8);
      target = entry_of(addr);
      if (target < 0 || m_table[target].total != 5'd2 || !m_slot[waiter].valid) begin
        fail($sformatf("variant %0d: covered lookup did not join the entry", variant));
      end
      cfg_expect(WORD_PEAK, 32'd2);

      // a free way in the open set lets the waiter allocate
      return_entry(int'(set_of(fills[4])) * 4);
      next_cycle(8);
      return_entry(target);
      return_entry(int'(set_of(fills[0])) * 4);
      release_returns();
      drain();
      expect_pops(addr, 2'b01, 1, "held merge");
      expect_pops(addr, 2'b10, 1, "held merge");
    end
    cfg_write_word(WORD_CTRL, CTRL_RESET);
  endtask

  // a held lookup that hits its open entry once merging is on again
  task automatic test_hold();
    for (int port = 0; port < PORTS; port++) begin
      bit [35:0] addr;
      bit [35:0] start;
      int        set;
      int        target;
      set = 3 + port;
      auto_return = 1'b0;
      addr = find_addr(set, port, 36'h1_b000_0000 + 36'(port << 16));
      send(port, addr, 2'b11);
      send(port, addr, 2'b11);
      start = addr;
      for (int index = 1; index < 4; index++) begin
        start = find_addr(set, (port + index) % GROUPS, start + 36'd1);
        send((port + index) % PORTS, start, 2'b01);
      end
      wait_lookups_done();
      target = entry_of(addr);

      // the set is full, so with merging off the lookup waits
      cfg_write_word(WORD_CTRL, 32'h2);
      send(port, addr, 2'b01);
      send(port, find_addr((set + 4) % (ENTRIES / 4), port, addr), 2'b10);
      next_cycle(6);
      if (!m_slot[port].valid || m_slot[port].addr != addr) begin
        fail($sformatf("port %0d: lookup not held with merging off", port));
      end
      cfg_write_word(WORD_CTRL, CTRL_RESET);
      wait_lookups_done();
      if (m_table[target].count[port] != 3'd3) begin
        fail($sformatf("port %0d: held lookup did not join its entry", port));
      end
      next_cycle(4);
      return_entry(target);
      release_returns();
      drain();
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    rng_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    for (int index = 0; index < ENTRIES; index++) begin
      ret_stage[index] = IDLE;
    end
    m_rst_q = 1'b0;
    model_clear();

    // reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    next_cycle(1);
    checking = 1'b1;
    next_cycle(2);

    case (test)
      "issued_full_list": test_issued_full_list();
      "same_address": begin
        test_same_address();
        test_follow();
      end
      "event_edges": begin
        test_event_edges();
        test_lists();
      end
      "full": begin
        test_full();
        test_alloc();
      end
      "merge":            test_merge();
      "held_merge":       test_held_merge();
      "priority": begin
        test_priority();
        test_hold();
      end
      "reset":            test_reset();
      "cfg":              test_cfg();
      "random": begin
        max_cycles = 30000;
        make_pool(40, 36'h8_0000_0000 + 36'(seed << 12));
        bq_mode = 1;
        for (int phase = 0; phase < 8; phase++) begin
          bq_rate = 30 + int'(random_below(70));
          random_traffic(1000, 20 + int'(random_below(60)));
        end
        drain();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("cycles %0d lookups %0d hits %0d allocations %0d holds %0d", cycle, stat_lookups, stat_hits,
             stat_allocs, stat_holds);
    $display("FIGURE cycles %0d", cycle);
    $display("%s", (errors == 0) ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
