// ============================================================
// rdc_top_tb.sv : self-checking testbench of the read combiner
// ============================================================
`timescale 1ns/1ps

module rdc_top_tb;
  import rdc_pkg::*;

  // ------------------------------------------------------------
  // Sizes and types
  // ------------------------------------------------------------
  localparam int PORTS      = NUM_PORTS;
  localparam int CHANS      = NUM_CHANS;
  localparam int QUEUES     = NUM_CHANS * NUM_BG;
  localparam int TAGS       = 1024;
  localparam int MAX_ERRORS = 20;

  localparam real APB_HALF_NS  = 5.0;
  localparam real APB_PHASE_NS = 3.1;
  localparam real RESET_MIN_NS = 80.0;

  localparam logic [31:0] CTRL_RESET  = 32'h0000_0003;
  localparam logic [31:0] BGMAP_RESET = 32'h0504_0302;

  // APB addresses
  localparam logic [11:0] HASH0_LO  = 12'h000;
  localparam logic [11:0] HASH0_HI  = 12'h004;
  localparam logic [11:0] HASH1_LO  = 12'h008;
  localparam logic [11:0] HASH1_HI  = 12'h00c;
  localparam logic [11:0] STATUS    = 12'h010;
  localparam logic [11:0] BROADCAST = 12'h500;
  localparam logic [11:0] W_CTRL    = 12'h000;
  localparam logic [11:0] W_BGMAP   = 12'h004;
  localparam logic [11:0] W_PEAK    = 12'h008;
  localparam logic [11:0] W_VALID   = 12'h00c;

  // scheduler modes
  localparam int READY_ALL    = 0;
  localparam int READY_RANDOM = 1;
  localparam int BEATS_FIFO   = 0;
  localparam int BEATS_RANDOM = 1;
  localparam int BEATS_INSTEP = 2;
  localparam int BEATS_HOLD   = 3;

  typedef struct packed {
    bit [35:0] addr;
    bit [1:0]  mask;
  } request_t;

  typedef struct packed {
    bit [35:0] addr;
    bit [1:0]  mask;
    bit [5:0]  entry;
    int        ready_cycle;
    int        epoch;
    int        port;
  } burst_t;

  // ------------------------------------------------------------
  // Clocks, resets and pins
  // ------------------------------------------------------------
  bit  clk = 1'b0;
  bit  apb_pclk = 1'b0;
  bit  rst_n = 1'b0;
  bit  apb_presetn = 1'b0;
  real period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the APB clock keeps a phase that no clk edge shares
  initial begin
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = ~apb_pclk;
      #(APB_HALF_NS);
    end
  end

  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [8:0]             scan_in = '0;
  logic [8:0]             scan_out;
  logic [PORTS-1:0]       cl_req_valid;
  logic [PORTS-1:0]       cl_req_ready;
  logic [PORTS*36-1:0]    cl_req_addr;
  logic [PORTS*2-1:0]     cl_req_mask;
  logic [PORTS*10-1:0]    cl_req_tag;
  logic [PORTS-1:0]       cl_rsp_valid;
  logic [PORTS-1:0]       cl_rsp_sector;
  logic [PORTS*10-1:0]    cl_rsp_tag;
  logic [PORTS*256-1:0]   cl_rsp_data;
  logic [QUEUES-1:0]      sch_valid;
  logic [QUEUES-1:0]      sch_ready;
  logic [QUEUES*46-1:0]   sch_data;
  logic [CHANS-1:0]       rr_valid;
  logic [CHANS-1:0]       rr_sector;
  logic [CHANS*6-1:0]     rr_entry;
  logic [CHANS*256-1:0]   rr_data;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  rdc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cl_req_valid  (cl_req_valid),
    .cl_req_ready  (cl_req_ready),
    .cl_req_addr   (cl_req_addr),
    .cl_req_mask   (cl_req_mask),
    .cl_req_tag    (cl_req_tag),
    .cl_rsp_valid  (cl_rsp_valid),
    .cl_rsp_sector (cl_rsp_sector),
    .cl_rsp_tag    (cl_rsp_tag),
    .cl_rsp_data   (cl_rsp_data),
    .sch_valid     (sch_valid),
    .sch_ready     (sch_ready),
    .sch_data      (sch_data),
    .rr_valid      (rr_valid),
    .rr_sector     (rr_sector),
    .rr_entry      (rr_entry),
    .rr_data       (rr_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // ------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------
  int    cycle = 0;
  int    errors = 0;
  int    max_cycles = 40000;
  string test = "workload";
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
  // Address and data functions
  // ------------------------------------------------------------
  bit [33:0] hash0 = '0;
  bit [33:0] hash1 = '0;
  bit [31:0] bgmap [CHANS];

  function automatic bit [1:0] channel_of(bit [35:0] addr);
    return addr[1:0] ^ {^(addr[35:2] & hash1), ^(addr[35:2] & hash0)};
  endfunction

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

  function automatic bit [255:0] beat_data(bit [35:0] addr, bit sector);
    bit [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*32 +: 32] = addr[31:0] * (2 * word + 3) ^ {addr[35:32], sector, 3'(word), 24'h5a_c3e1};
    end
    return data;
  endfunction

  // ------------------------------------------------------------
  // Reset bookkeeping
  // ------------------------------------------------------------
  int epoch = 0;
  bit judging = 1'b0;
  bit ready_seen = 1'b0;
  int release_cycle = 0;
  bit ready_late = 1'b0;

  // ------------------------------------------------------------
  // Clients
  // ------------------------------------------------------------
  request_t  request_source [PORTS][$];
  bit        request_pending [PORTS];
  int        request_rate = 100;
  bit [9:0]  next_tag [PORTS];
  bit        tag_busy [PORTS][TAGS];
  bit [35:0] out_addr [PORTS][TAGS];
  bit [1:0]  out_mask [PORTS][TAGS];
  int        out_epoch [PORTS][TAGS];
  int        outstanding = 0;
  int        port_of_addr [bit [35:0]];

  // statistics
  int        stat_requests = 0;
  int        stat_responses = 0;
  int        stat_pops = 0;
  int        stat_beats = 0;
  int        pops_by_addr [bit [35:0]];
  bit [1:0]  asked_mask [bit [35:0]];
  int        taken_at [bit [35:0]];
  int        answered_at [bit [35:0]];

  initial begin
    cl_req_valid = '0;
    cl_req_addr  = '0;
    cl_req_mask  = '0;
    cl_req_tag   = '0;
    for (int port = 0; port < PORTS; port++) begin
      next_tag[port] = '0;
      request_pending[port] = 1'b0;
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_busy[port][tag] = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!request_pending[port] && request_source[port].size() > 0 && chance(request_rate) &&
          !tag_busy[port][next_tag[port]]) begin
        request_t request;
        request = request_source[port].pop_front();
        cl_req_addr[port*36 +: 36] = request.addr;
        cl_req_mask[port*2 +: 2]   = request.mask;
        cl_req_tag[port*10 +: 10]  = next_tag[port];
        request_pending[port] = 1'b1;
      end
      cl_req_valid[port] = request_pending[port];
    end
  end

  function automatic void accept_request(int port);
    bit [9:0] tag;
    tag = cl_req_tag[port*10 +: 10];
    tag_busy[port][tag]  = 1'b1;
    out_addr[port][tag]  = cl_req_addr[port*36 +: 36];
    out_mask[port][tag]  = cl_req_mask[port*2 +: 2];
    out_epoch[port][tag] = rst_n ? epoch : -1;
    port_of_addr[cl_req_addr[port*36 +: 36]] = port;
    taken_at[cl_req_addr[port*36 +: 36]] = cycle;
    if (asked_mask.exists(cl_req_addr[port*36 +: 36])) begin
      asked_mask[cl_req_addr[port*36 +: 36]] |= cl_req_mask[port*2 +: 2];
    end else begin
      asked_mask[cl_req_addr[port*36 +: 36]] = cl_req_mask[port*2 +: 2];
    end
    outstanding++;
    stat_requests++;
    request_pending[port] = 1'b0;
    do begin
      next_tag[port]++;
    end while (tag_busy[port][next_tag[port]] && next_tag[port] != tag);
  endfunction

  function automatic void check_response(int port);
    bit [9:0]   tag;
    bit         sector;
    bit [255:0] expected;
    tag    = cl_rsp_tag[port*10 +: 10];
    sector = cl_rsp_sector[port];
    if (!tag_busy[port][tag]) begin
      fail($sformatf("port %0d: response with tag %0d that has no request", port, tag));
      return;
    end
    if (!out_mask[port][tag][sector]) begin
      fail($sformatf("port %0d tag %0d: sector %0d not requested or already delivered", port, tag, sector));
      return;
    end
    expected = beat_data(out_addr[port][tag], sector);
    if (cl_rsp_data[port*256 +: 256] !== expected) begin
      fail($sformatf("port %0d tag %0d addr %h sector %0d: data %h, expected %h", port, tag,
                     out_addr[port][tag], sector, cl_rsp_data[port*256 +: 256], expected));
    end
    out_mask[port][tag][sector] = 1'b0;
    answered_at[out_addr[port][tag]] = cycle;
    stat_responses++;
    if (out_mask[port][tag] == 2'b00) begin
      tag_busy[port][tag] = 1'b0;
      outstanding--;
    end
  endfunction

  // requests of an earlier reset epoch are dropped once the reset ends
  function automatic void drop_old_requests();
    for (int port = 0; port < PORTS; port++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (tag_busy[port][tag] && out_epoch[port][tag] != epoch) begin
          tag_busy[port][tag] = 1'b0;
          outstanding--;
        end
      end
    end
  endfunction

  function automatic void send(int port, bit [35:0] addr, bit [1:0] mask);
    request_t request;
    request.addr = addr;
    request.mask = mask;
    request_source[port].push_back(request);
  endfunction

  // ------------------------------------------------------------
  // Scheduler and read return
  // ------------------------------------------------------------
  int       ready_mode = READY_ALL;
  bit [15:0] ready_hold = '0;
  int       ready_rate = 60;
  int       beat_mode = BEATS_FIFO;
  int       beat_delay = 1;
  int       beat_delay_max = 0;
  int       gap_max = 0;
  int       gap_pattern [$];
  int       gap_index [CHANS];
  int       gap_left [CHANS];
  burst_t   popped [CHANS][$];
  bit       entry_busy [CHANS][64];
  bit       beat_active [CHANS];
  burst_t   beat_burst [CHANS];
  bit       beat_upper [CHANS];
  bit [3:0] sched_beat;
  bit [3:0] inject_valid = '0;
  bit [5:0] inject_entry [CHANS];

  function automatic void scheduler_clear();
    for (int chan = 0; chan < CHANS; chan++) begin
      popped[chan].delete();
      beat_active[chan] = 1'b0;
      gap_left[chan] = 0;
      for (int entry = 0; entry < 64; entry++) begin
        entry_busy[chan][entry] = 1'b0;
      end
    end
    sched_beat = '0;
  endfunction

  initial begin
    sch_ready = '0;
    rr_valid  = '0;
    rr_sector = '0;
    rr_entry  = '0;
    rr_data   = '0;
    for (int chan = 0; chan < CHANS; chan++) begin
      bgmap[chan] = BGMAP_RESET;
      gap_index[chan] = 0;
    end
    scheduler_clear();
  end

  // rr_valid stays low from the assertion of rst_n until the partitions are out of reset
  always @(negedge rst_n) begin
    epoch++;
    ready_seen = 1'b0;
    sch_ready = '0;
    rr_valid = inject_valid;
    scheduler_clear();
    for (int chan = 0; chan < CHANS; chan++) begin
      bgmap[chan] = BGMAP_RESET;
    end
  end

  always @(posedge rst_n) begin
    drop_old_requests();
    release_cycle = cycle;
    ready_late = 1'b0;
  end

  function automatic int next_gap(int chan);
    int gap;
    if (gap_pattern.size() > 0) begin
      gap = gap_pattern[gap_index[chan] % gap_pattern.size()];
      gap_index[chan]++;
      return gap;
    end
    return (gap_max > 0) ? int'(random_below(gap_max + 1)) : 0;
  endfunction

  function automatic int pick_burst(int chan, int edge_index);
    case (beat_mode)
      BEATS_FIFO: begin
        if (popped[chan].size() > 0 && popped[chan][0].ready_cycle <= edge_index) begin
          return 0;
        end
      end
      BEATS_RANDOM: begin
        int start;
        if (popped[chan].size() == 0) begin
          return -1;
        end
        start = int'(random_below(popped[chan].size()));
        for (int offset = 0; offset < popped[chan].size(); offset++) begin
          int index;
          index = (start + offset) % popped[chan].size();
          if (popped[chan][index].ready_cycle <= edge_index) begin
            return index;
          end
        end
      end
      BEATS_INSTEP: begin
        foreach (popped[chan][index]) begin
          if (popped[chan][index].port == edge_index % PORTS && popped[chan][index].ready_cycle <= edge_index) begin
            return index;
          end
        end
      end
      default: ;
    endcase
    return -1;
  endfunction

  always @(negedge clk) begin
    int edge_index;
    edge_index = cycle + 1;

    // pops
    for (int queue = 0; queue < QUEUES; queue++) begin
      sch_ready[queue] = ((ready_mode == READY_ALL) || chance(ready_rate)) && !ready_hold[queue];
    end
    if (!rst_n) begin
      sch_ready = '0;
    end

    // beats, one per sector, lower sector first, on consecutive cycles
    sched_beat = '0;
    for (int chan = 0; chan < CHANS; chan++) begin
      if (!rst_n || !ready_seen) begin
        beat_active[chan] = 1'b0;
      end else if (beat_active[chan]) begin
        sched_beat[chan] = 1'b1;
        rr_sector[chan] = 1'b1;
        beat_upper[chan] = 1'b0;
      end else if (gap_left[chan] > 0) begin
        gap_left[chan]--;
      end else begin
        int index;
        index = pick_burst(chan, edge_index);
        if (index >= 0) begin
          beat_burst[chan] = popped[chan][index];
          popped[chan].delete(index);
          sched_beat[chan] = 1'b1;
          rr_sector[chan] = !beat_burst[chan].mask[0];
          beat_upper[chan] = (beat_burst[chan].mask == 2'b11);
        end
      end
      if (sched_beat[chan]) begin
        rr_entry[chan*6 +: 6] = beat_burst[chan].entry;
        rr_data[chan*256 +: 256] = beat_data(beat_burst[chan].addr, rr_sector[chan]);
        beat_active[chan] = beat_upper[chan];
        if (!beat_upper[chan]) begin
          entry_busy[chan][beat_burst[chan].entry] = 1'b0;
          gap_left[chan] = next_gap(chan);
        end
      end
      if (inject_valid[chan]) begin
        rr_entry[chan*6 +: 6] = inject_entry[chan];
        rr_sector[chan] = edge_index[0];
        rr_data[chan*256 +: 256] = ~beat_data(36'(inject_entry[chan]), edge_index[0]);
      end
    end
    rr_valid = sched_beat | inject_valid;
  end

  function automatic void accept_pop(int queue);
    burst_t   burst;
    bit [45:0] word;
    int       chan;
    int       group;
    word  = sch_data[queue*46 +: 46];
    chan  = queue / 4;
    group = queue % 4;
    burst.addr  = word[35:0];
    burst.mask  = word[37:36];
    burst.entry = word[43:38];
    burst.epoch = epoch;
    burst.port  = port_of_addr.exists(burst.addr) ? port_of_addr[burst.addr] : 0;
    burst.ready_cycle = cycle + beat_delay + ((beat_delay_max > beat_delay) ? int'(random_below(beat_delay_max - beat_delay + 1)) : 0);
    if (channel_of(burst.addr) != 2'(chan)) begin
      fail($sformatf("queue %0d: burst %h belongs to channel %0d", queue, burst.addr, channel_of(burst.addr)));
    end
    if (group_of(burst.addr, bgmap[chan]) != 2'(group)) begin
      fail($sformatf("queue %0d: burst %h belongs to bank group %0d", queue, burst.addr,
                     group_of(burst.addr, bgmap[chan])));
    end
    if (word[45:44] != bank_of(burst.addr, bgmap[chan])) begin
      fail($sformatf("queue %0d: burst %h with bank %0d, expected %0d", queue, burst.addr, word[45:44],
                     bank_of(burst.addr, bgmap[chan])));
    end
    if (!asked_mask.exists(burst.addr) || (burst.mask & ~asked_mask[burst.addr]) != 2'b00) begin
      fail($sformatf("queue %0d: burst %h fetches mask %b, requested %b", queue, burst.addr, burst.mask,
                     asked_mask.exists(burst.addr) ? asked_mask[burst.addr] : 2'b00));
    end
    if (burst.mask == 2'b00 || int'(burst.entry) >= TABLE_ENTRIES) begin
      fail($sformatf("queue %0d: burst %h with mask %b entry %0d", queue, burst.addr, burst.mask, burst.entry));
    end
    if (entry_busy[chan][burst.entry]) begin
      fail($sformatf("channel %0d: entry %0d popped while its burst is still returning", chan, burst.entry));
    end
    entry_busy[chan][burst.entry] = 1'b1;
    popped[chan].push_back(burst);
    stat_pops++;
    if (pops_by_addr.exists(burst.addr)) begin
      pops_by_addr[burst.addr]++;
    end else begin
      pops_by_addr[burst.addr] = 1;
    end
  endfunction

  // ------------------------------------------------------------
  // Monitor, on the rising edge
  // ------------------------------------------------------------
  bit verbose = 1'b0;
  int first_sch_cycle = -1;
  bit [15:0] sch_sampled = '0;
  int first_beat_cycle = -1;
  int first_rsp_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && cl_req_ready != '0) begin
      ready_seen = 1'b1;
    end
    if (judging && rst_n && !ready_seen && !ready_late && cycle - release_cycle > 13) begin
      ready_late = 1'b1;
      fail("cl_req_ready did not rise within 12 cycles of the end of rst_n");
    end

    // the bench's scheduler keeps to the reset rule
    if (sched_beat != '0 && (!rst_n || !ready_seen)) begin
      fail("scheduler sent a beat inside the reset window");
    end
    for (int chan = 0; chan < CHANS; chan++) begin
      if (sched_beat[chan] && beat_burst[chan].epoch != epoch) begin
        fail($sformatf("channel %0d: beat for a burst popped before the reset", chan));
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      if (cl_req_valid[port] && cl_req_ready[port]) begin
        accept_request(port);
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (sch_valid[queue] && sch_ready[queue]) begin
        accept_pop(queue);
      end
    end
    sch_sampled = sch_valid;
    if (sch_valid != '0 && first_sch_cycle < 0) begin
      first_sch_cycle = cycle;
    end
    if (rr_valid != '0) begin
      stat_beats += $countones(rr_valid);
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (judging && cl_rsp_valid[port] === 1'b1) begin
        check_response(port);
        if (first_rsp_cycle < 0) begin
          first_rsp_cycle = cycle;
        end
      end
    end

    if (verbose && cycle % 100 == 0) begin
      $display("cycle %0d: cl_req_ready %b sch_valid %h outstanding %0d popped %0d %0d %0d %0d requests %0d responses %0d",
               cycle, cl_req_ready, sch_valid, outstanding, popped[0].size(), popped[1].size(), popped[2].size(),
               popped[3].size(), stat_requests, stat_responses);
    end
    if (cycle > max_cycles) begin
      fail("watchdog: run longer than its cycle budget");
      $display("BENCH FAIL");
      $finish;
    end
    ->cycle_done;
  end

  // ------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------
  int apb_timeout = 400;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // aligned: the caller stands on a falling edge of apb_pclk and the setup phase starts at once
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, input bit aligned = 1'b0);
    int waited;
    if (!aligned) begin
      @(negedge apb_pclk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    rdata  = '0;
    slverr = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready) begin
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waited++;
      if (waited > apb_timeout) begin
        fail($sformatf("APB transfer to %h did not end", addr));
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] wdata);
    bit [31:0] rdata;
    bit        slverr;
    apb_transfer(1'b1, addr, wdata, rdata, slverr);
    if (slverr) begin
      fail($sformatf("APB write to %h ended with pslverr", addr));
    end
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected);
    bit [31:0] rdata;
    bit        slverr;
    apb_transfer(1'b0, addr, '0, rdata, slverr);
    if (slverr) begin
      fail($sformatf("APB read of %h ended with pslverr", addr));
    end else if (rdata !== expected) begin
      fail($sformatf("APB read of %h: %h, expected %h", addr, rdata, expected));
    end
  endtask

  function automatic bit [11:0] window(int chan, bit [11:0] word_addr);
    return 12'(12'h100 * (chan + 1)) + word_addr;
  endfunction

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

  function automatic bit clients_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (request_source[port].size() > 0 || request_pending[port]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every accepted request answered
  task automatic drain(int limit = 8000);
    int start;
    start = cycle;
    ready_mode = READY_ALL;
    ready_hold = '0;
    if (beat_mode == BEATS_HOLD) begin
      beat_mode = BEATS_FIFO;
    end
    while (!clients_idle() || outstanding > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d requests unanswered", outstanding));
        return;
      end
      @(cycle_done);
    end
    next_cycle(20);
  endtask

  task automatic wait_sent(int limit = 4000);
    int start;
    start = cycle;
    while (!clients_idle()) begin
      if (cycle - start > limit) begin
        fail("requests were not taken");
        return;
      end
      @(cycle_done);
    end
  endtask

  task automatic expect_pops(bit [35:0] addr, int expected, string what);
    int seen;
    seen = pops_by_addr.exists(addr) ? pops_by_addr[addr] : 0;
    if (seen != expected) begin
      fail($sformatf("%s: %0d bursts of %h, expected %0d", what, seen, addr, expected));
    end
  endtask

  task automatic wait_ready(string what);
    int start;
    start = cycle;
    while (cl_req_ready == '0) begin
      if (cycle - start > 200) begin
        fail($sformatf("%s: cl_req_ready did not rise", what));
        return;
      end
      @(cycle_done);
    end
  endtask

  // wait so that the next change of a reset falls between clock edges
  task automatic wait_off_edge(int unsigned max_ps);
    longint unsigned now_ps;
    longint unsigned delay_ps;
    now_ps = longint'($realtime * 1000.0);
    delay_ps = 64'(random_below(max_ps)) + 1;
    while (((now_ps + delay_ps) % 625) == 0 || ((now_ps + delay_ps + 1900) % 5000) == 0) begin
      delay_ps += 7;
    end
    #(real'(delay_ps) / 1000.0);
  endtask

  task automatic pulse_resets(bit core, bit apb, real length_ns);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      apb_presetn = 1'b0;
    end
    #(length_ns);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  // ------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------
  bit [35:0] pool [$];
  bit [35:0] fresh_addr = 36'h4_0000_0000;

  function automatic bit [1:0] random_mask();
    int pick;
    pick = int'(random_below(3));
    return (pick == 0) ? 2'b01 : (pick == 1) ? 2'b10 : 2'b11;
  endfunction

  task automatic random_traffic(int cycles, int reuse_percent, int rate);
    for (int step = 0; step < cycles; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (request_source[port].size() < 2 && chance(rate)) begin
          if (pool.size() > 0 && chance(reuse_percent)) begin
            send(port, pool[random_below(pool.size())], random_mask());
          end else begin
            send(port, fresh_addr, random_mask());
            fresh_addr += 36'd1 + 36'(random_below(100));
          end
        end
      end
      next_cycle(1);
    end
  endtask

  // per-channel addresses whose sets and bank groups rotate
  bit [33:0] chan_count [CHANS];

  function automatic bit [35:0] spread_addr(int chan);
    bit [35:0] addr;
    addr = {chan_count[chan] + 34'h0_4000_0000, 2'(chan)};
    chan_count[chan]++;
    return addr;
  endfunction

  // next address after start in a channel, set and bank group, with the hash and map at reset
  function automatic bit [35:0] find_addr(int chan, int set, int group, bit [35:0] start);
    bit [35:0] addr;
    addr = {start[35:2], 2'(chan)};
    if (addr < start) begin
      addr += 36'd4;
    end
    while (set_of(addr) != 6'(set) || group_of(addr, BGMAP_RESET) != 2'(group)) begin
      addr += 36'd4;
    end
    return addr;
  endfunction

  // ------------------------------------------------------------
  // Workload and latency
  // ------------------------------------------------------------
  task automatic test_workload();
    int start;
    int requests_before;
    int pops_before;
    int responses_before;
    int window_cycles;
    real lookups;
    real bursts;
    real gbps;

    window_cycles = 1200;
    fork
      begin
        for (int step = 0; step < 300 + window_cycles + 50; step++) begin
          for (int port = 0; port < PORTS; port++) begin
            send(port, spread_addr((port + step) % CHANS), 2'b01 << (step % 2));
          end
          next_cycle(1);
        end
      end
      begin
        next_cycle(300);
        start = cycle;
        requests_before  = stat_requests;
        pops_before      = stat_pops;
        responses_before = stat_responses;
        next_cycle(window_cycles);
        lookups = real'(stat_requests - requests_before) / real'(window_cycles);
        bursts  = real'(stat_pops - pops_before) / real'(window_cycles);
        gbps    = real'(stat_responses - responses_before) * 32.0 / (real'(window_cycles) * period_ns);
        $display("FIGURE lookups_per_cycle %0.3f", lookups);
        $display("FIGURE bursts_per_cycle %0.3f", bursts);
        $display("FIGURE return_gbps %0.2f", gbps);
        if (lookups < 3.98 || bursts < 3.98 || gbps < 102.0) begin
          fail($sformatf("workload below its limits from cycle %0d", start));
        end
      end
    join
    drain();
  endtask

  task automatic test_latency();
    int request_max;
    int return_max;
    request_max = 0;
    return_max = 0;
    for (int sample = 0; sample < 24; sample++) begin
      int request_cycle;
      int port;
      port = sample % PORTS;
      first_sch_cycle  = -1;
      first_beat_cycle = -1;
      first_rsp_cycle  = -1;
      send(port, spread_addr((sample / PORTS) % CHANS), (sample % 3 == 0) ? 2'b11 : 2'b01 << (sample % 2));
      while (request_pending[port] || request_source[port].size() > 0) begin
        next_cycle(1);
      end
      request_cycle = cycle;
      drain(400);
      if (first_sch_cycle - request_cycle > request_max) begin
        request_max = first_sch_cycle - request_cycle;
      end
      if (first_rsp_cycle - first_beat_cycle > return_max) begin
        return_max = first_rsp_cycle - first_beat_cycle;
      end
    end
    $display("FIGURE request_latency_cycles %0d", request_max);
    $display("FIGURE return_latency_cycles %0d", return_max);
    if (request_max > 10 || return_max > 8) begin
      fail("latency above its limit");
    end
  endtask

  // Three allocations to one bank group leave room for one in the next cycle,
  // which a request to that group must take beside one to another group. The
  // request behind it on its port then keeps the latency of a lone request.
  task automatic test_room_latency();
    bit [35:0] start;
    start = 36'h5_8000_0000;
    for (int chan = 0; chan < CHANS; chan++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int        near;
        int        far;
        int        queue;
        int        taken;
        int        seen;
        bit [35:0] addr;
        near = variant ? 1 : 2;
        far  = variant ? 2 : 1;
        queue = chan * 4 + 2;
        for (int index = 0; index < 3; index++) begin
          start = find_addr(chan, index, 0, start + 36'd4);
          send((index == 2) ? 3 : index, start, 2'b01);
        end
        next_cycle(1);
        start = find_addr(chan, 4, 1, start + 36'd4);
        send(far, start, 2'b01);
        start = find_addr(chan, 5, 0, start + 36'd4);
        send(near, start, 2'b01);
        next_cycle(1);
        addr = find_addr(chan, 6, 2, start + 36'd4);
        start = addr;
        send(near, addr, 2'b01);
        while (request_pending[near] || request_source[near].size() > 0) begin
          next_cycle(1);
        end
        taken = cycle;
        seen = -1;
        while (seen < 0 && cycle - taken < 40) begin
          next_cycle(1);
          if (sch_sampled[queue]) begin
            seen = cycle;
          end
        end
        if (seen - taken != 9) begin
          fail($sformatf("channel %0d: request behind a full-room allocation took %0d cycles to the scheduler, expected 9",
                         chan, seen - taken));
        end
        drain();
      end
    end
  endtask

  // The same room of one, with the near and the far port each in another
  // bank group than in the cycle before. Three ports allocate in group 0 and
  // the near port in group 1. Then the near port's request to group 0 must
  // take the room beside the far port's request to group 1, whatever the
  // priority port.
  task automatic test_room_swap();
    bit [35:0] start;
    start = 36'h5_a000_0000;
    for (int chan = 0; chan < CHANS; chan++) begin
      for (int near = 0; near < PORTS; near++) begin
        for (int far = 0; far < PORTS; far++) begin
          int        queue;
          int        taken;
          int        seen;
          bit [35:0] addr;
          if (far == near) begin
            continue;
          end
          queue = chan * 4 + 2;

          // group 1 from the near port, group 0 from the others, each in its own set
          for (int port = 0; port < PORTS; port++) begin
            start = find_addr(chan, port, (port == near) ? 1 : 0, start + 36'd4);
            send(port, start, 2'b01);
          end
          next_cycle(1);
          start = find_addr(chan, 4, 1, start + 36'd4);
          send(far, start, 2'b01);
          start = find_addr(chan, 5, 0, start + 36'd4);
          send(near, start, 2'b01);
          next_cycle(1);
          addr = find_addr(chan, 6, 2, start + 36'd4);
          start = addr;
          send(near, addr, 2'b01);
          while (request_pending[near] || request_source[near].size() > 0) begin
            next_cycle(1);
          end
          taken = cycle;
          seen = -1;
          while (seen < 0 && cycle - taken < 40) begin
            next_cycle(1);
            if (sch_sampled[queue]) begin
              seen = cycle;
            end
          end
          if (seen - taken != 9) begin
            fail($sformatf("channel %0d: port %0d behind a full-room allocation beside port %0d took %0d cycles to the scheduler, expected 9",
                           chan, near, far, seen - taken));
          end
          drain();
        end
      end
    end
  endtask

  // Four allocations to one bank group, four to another, then four to the
  // first again, when its write buffer has room for one of them only.
  task automatic test_room_pairs();
    bit [35:0] start;
    bit [35:0] addrs [$];
    start = 36'h5_c000_0000;
    for (int chan = 0; chan < CHANS; chan++) begin
      for (int group = 0; group < 2; group++) begin
        addrs.delete();
        for (int step = 0; step < 3; step++) begin
          for (int port = 0; port < PORTS; port++) begin
            start = find_addr(chan, (port + 4 * (step % 2)) % (TABLE_ENTRIES / 4), group ^ (step % 2),
                              start + 36'd4);
            addrs.push_back(start);
            send(port, start, 2'b01);
          end
        end
        drain();
        foreach (addrs[index]) begin
          expect_pops(addrs[index], 1, "allocations over the room");
        end
      end
    end
  endtask

  // ------------------------------------------------------------
  // Return path cases
  // ------------------------------------------------------------

  // back-to-back bursts on one channel with several waiters on one port
  task automatic test_waiters();
    for (int round = 0; round < 8; round++) begin
      bit [35:0] first;
      bit [35:0] second;
      int        chan;
      chan   = round % CHANS;
      first  = spread_addr(chan);
      second = spread_addr(chan);
      beat_mode = BEATS_HOLD;
      send(0, first, 2'b01);
      send(0, first, 2'b11);
      send(0, first, 2'b10);
      send(1, first, 2'b01);
      send(2, second, 2'b11);
      send(0, second, 2'b10);
      send(0, second, 2'b01);
      send(3, first, 2'b11);
      next_cycle(30);
      beat_mode = BEATS_FIFO;
      drain();
    end

    // staged streams with odd and even gaps
    for (int pattern = 0; pattern < 5; pattern++) begin
      gap_pattern.delete();
      case (pattern)
        0: gap_pattern = '{0};
        1: gap_pattern = '{1};
        2: gap_pattern = '{2};
        3: gap_pattern = '{3, 0, 1, 0, 2};
        default: gap_pattern = '{0, 1, 1, 0, 3, 2};
      endcase
      beat_mode = BEATS_HOLD;
      for (int count = 0; count < 24; count++) begin
        int chan;
        chan = (count < 16) ? 0 : 1 + count % 3;
        send(count % PORTS, spread_addr(chan), (count % 3 == 0) ? 2'b11 : 2'b01 << (count % 2));
        if (count % 5 == 0) begin
          send((count + 1) % PORTS, spread_addr(chan), 2'b11);
        end
      end
      next_cycle(60);
      beat_mode = BEATS_FIFO;
      drain();
    end
    gap_pattern.delete();
  endtask

  // random traffic, with a stalling scheduler or one that returns beats soon after the pop
  task automatic test_random(int seed, bit stall);
    int  start;
    int  responses_before;
    int  reuse;
    real gbps;
    reuse = -1;
    void'($value$plusargs("reuse=%d", reuse));
    for (int index = 0; index < 48; index++) begin
      pool.push_back(36'h2_0000_0000 + 36'(seed << 16) + 36'(random_below(1 << 12)));
    end
    ready_mode = stall ? READY_RANDOM : READY_ALL;
    beat_mode = BEATS_RANDOM;
    beat_delay_max = stall ? 12 : 4;
    gap_max = stall ? 2 : 0;
    start = cycle;
    responses_before = stat_responses;
    for (int phase = 0; phase < 6; phase++) begin
      ready_rate = 40 + int'(random_below(60));
      random_traffic(800, (reuse >= 0) ? reuse : 20 + int'(random_below(50)), stall ? 50 + int'(random_below(50)) : 100);
    end
    gbps = real'(stat_responses - responses_before) * 32.0 / (real'(cycle - start) * period_ns);
    $display("FIGURE random_return_gbps %0.2f", gbps);
    drain();
    beat_delay_max = 0;
    gap_max = 0;
  endtask

  // four channels return beats for ports 0, 1, 2, 3, 0, ... in step
  task automatic test_instep();
    int  start;
    int  responses_before;
    real gbps;
    beat_mode = BEATS_INSTEP;
    beat_delay = 2;
    fork
      begin
        for (int step = 0; step < 900; step++) begin
          for (int port = 0; port < PORTS; port++) begin
            send(port, spread_addr((port + step) % CHANS), 2'b01);
          end
          next_cycle(1);
        end
      end
      begin
        next_cycle(200);
        start = cycle;
        responses_before = stat_responses;
        next_cycle(600);
        gbps = real'(stat_responses - responses_before) * 32.0 / (real'(cycle - start) * period_ns);
        $display("FIGURE instep_return_gbps %0.2f", gbps);
      end
    join
    beat_mode = BEATS_FIFO;
    beat_delay = 1;
    drain();
  endtask

  // every entry of every channel allocated, then joined from every port while its beats are held
  task automatic test_sweep();
    bit [35:0] addrs [$];
    bit [35:0] start;
    apb_write(BROADCAST + W_PEAK, 32'h0);
    beat_mode = BEATS_HOLD;
    start = 36'h6_0000_0000;
    for (int set = 0; set < TABLE_ENTRIES / 4; set++) begin
      for (int chan = 0; chan < CHANS; chan++) begin
        for (int way = 0; way < 4; way++) begin
          start = find_addr(chan, set, way, start + 36'd4);
          addrs.push_back(start);
        end
      end
    end
    // one valid entry per channel first, so VALID_ENTRIES counts an odd number
    for (int chan = 0; chan < CHANS; chan++) begin
      send(0, addrs[chan * 4], 2'b01);
    end
    wait_sent();
    next_cycle(20);
    for (int chan = 0; chan < CHANS; chan++) begin
      apb_expect(window(chan, W_VALID), 32'd1);
    end
    foreach (addrs[index]) begin
      if (index >= CHANS * 4 || index % 4 != 0) begin
        send(index % PORTS, addrs[index], 2'b01);
      end
    end
    wait_sent();
    next_cycle(30);
    for (int port = 0; port < PORTS; port++) begin
      foreach (addrs[index]) begin
        send(port, addrs[(index + port * 4) % addrs.size()], 2'b01);
      end
    end
    wait_sent();
    next_cycle(30);
    for (int chan = 0; chan < CHANS; chan++) begin
      apb_expect(window(chan, W_VALID), 32'(TABLE_ENTRIES));
      apb_expect(window(chan, W_PEAK), 32'd5);
    end
    drain();
    foreach (addrs[index]) begin
      expect_pops(addrs[index], 1, "table sweep");
    end
    for (int chan = 0; chan < CHANS; chan++) begin
      apb_expect(window(chan, W_VALID), 32'd0);
    end
  endtask

  // a request that joins on the close edge, its record forwarded into the list read
  task automatic test_forward();
    for (int round = 0; round < 16; round++) begin
      bit [35:0] addrs [CHANS];
      int        shift;
      int        records;
      int        early;
      int        first_beat;
      int        start;
      shift  = round % PORTS;
      records = 2 + (round / 4) % 2;
      early  = round / 8;
      beat_mode = BEATS_HOLD;
      for (int chan = 0; chan < CHANS; chan++) begin
        addrs[chan] = spread_addr(chan);
        send((chan + shift) % PORTS, addrs[chan], 2'b11);
        for (int count = 1; count < records; count++) begin
          send((chan + shift) % PORTS, addrs[chan], random_mask());
        end
      end
      start = cycle;
      for (int chan = 0; chan < CHANS; chan++) begin
        while (popped[chan].size() == 0 && cycle - start < 200) begin
          next_cycle(1);
        end
      end
      next_cycle(2);

      // first beats sampled at first_beat, the late request taken three edges earlier
      first_beat = cycle + 8;
      for (int chan = 0; chan < CHANS; chan++) begin
        if (popped[chan].size() != 1) begin
          fail($sformatf("channel %0d: %0d bursts waiting, expected 1", chan, popped[chan].size()));
          return;
        end
        popped[chan][0].ready_cycle = first_beat;
      end
      beat_mode = BEATS_FIFO;
      wait_until(first_beat - 4 - early);
      for (int chan = 0; chan < CHANS; chan++) begin
        send((chan + shift) % PORTS, addrs[chan], random_mask());
      end
      drain();
      for (int chan = 0; chan < CHANS; chan++) begin
        expect_pops(addrs[chan], 1, "request on the close edge");
      end
    end
  endtask

  // a second request one cycle behind the first, or in the same cycle, from every pair of ports
  task automatic test_follow();
    for (int first = 0; first < PORTS; first++) begin
      for (int second = 0; second < PORTS; second++) begin
        bit [35:0] behind [CHANS];
        bit [35:0] beside [CHANS];
        for (int chan = 0; chan < CHANS; chan++) begin
          behind[chan] = spread_addr(chan);
          beside[chan] = spread_addr(chan);
          send(first, behind[chan], 2'b01);
          next_cycle(1);
          send(second, behind[chan], 2'b10);
          wait_sent();
          if (first != second) begin
            send(first, beside[chan], 2'b10);
            send(second, beside[chan], 2'b01);
            wait_sent();
          end
        end
        drain();
        for (int chan = 0; chan < CHANS; chan++) begin
          expect_pops(behind[chan], 1, "request one cycle behind");
          expect_pops(beside[chan], (first != second) ? 1 : 0, "requests in one cycle");
        end
      end
    end

    // With combining off neither mask covers the other, so the later request takes its own entry.
    apb_write(BROADCAST + W_CTRL, 32'h1);
    for (int first = 0; first < PORTS; first++) begin
      for (int second = first + 1; second < PORTS; second++) begin
        bit [35:0] apart [2][CHANS];
        for (int swap = 0; swap < 2; swap++) begin
          for (int chan = 0; chan < CHANS; chan++) begin
            apart[swap][chan] = spread_addr(chan);
            send(first, apart[swap][chan], swap ? 2'b01 : 2'b10);
            send(second, apart[swap][chan], swap ? 2'b10 : 2'b01);
          end
          wait_sent();
        end
        drain();
        for (int swap = 0; swap < 2; swap++) begin
          for (int chan = 0; chan < CHANS; chan++) begin
            expect_pops(apart[swap][chan], 2, "requests in one cycle, combining off");
          end
        end
      end
    end
    apb_write(BROADCAST + W_CTRL, CTRL_RESET);
  endtask

  // A beat that loses its port to a channel which wants the port in every
  // cycle stays owed and must be delivered while that stream still runs, well
  // before its last hundred responses, whatever the phase of the rotation.
  task automatic test_starve();
    for (int chan = 1; chan < CHANS; chan++) begin
      for (int phase = 0; phase < 4; phase++) begin
        bit [35:0] victim;
        bit [35:0] stream [$];
        int        release_at;
        int        stream_end;
        beat_mode = BEATS_HOLD;
        victim = spread_addr(chan);
        send(0, victim, 2'b01);
        for (int step = 0; step < TABLE_ENTRIES - 4; step++) begin
          stream.push_back(spread_addr(0));
          send(0, stream[$], 2'b01);
        end
        wait_sent();
        next_cycle(20 + phase);

        // the held beats of channel 0 and the stream behind them want port 0 in every cycle
        for (int step = 0; step < 300; step++) begin
          stream.push_back(spread_addr(0));
          send(0, stream[$], 2'b01);
        end
        release_at = cycle;
        beat_mode = BEATS_FIFO;
        drain();
        stream_end = 0;
        foreach (stream[index]) begin
          if (answered_at[stream[index]] > stream_end) begin
            stream_end = answered_at[stream[index]];
          end
        end
        $display("channel %0d: beat released at cycle %0d delivered after %0d cycles, stream delivered by cycle %0d",
                 chan, release_at, answered_at[victim] - release_at, stream_end);
        if (answered_at[victim] + 100 > stream_end) begin
          fail($sformatf("channel %0d: beat released at cycle %0d waited for the competing stream to end", chan,
                         release_at));
        end
      end
    end
  endtask

  // ------------------------------------------------------------
  // APB cases
  // ------------------------------------------------------------
  task automatic test_apb();
    bit [35:0] addr;

    // reset values and unmapped addresses
    apb_expect(HASH0_LO, 32'h0);
    apb_expect(HASH0_HI, 32'h0);
    apb_expect(HASH1_LO, 32'h0);
    apb_expect(HASH1_HI, 32'h0);
    apb_expect(STATUS, 32'h0);
    for (int chan = 0; chan < CHANS; chan++) begin
      apb_expect(window(chan, W_CTRL), CTRL_RESET);
      apb_expect(window(chan, W_BGMAP), BGMAP_RESET);
      apb_expect(window(chan, W_PEAK), 32'h0);
      apb_expect(window(chan, W_VALID), 32'h0);
      apb_expect(window(chan, 12'h010), 32'h0);
    end
    apb_expect(BROADCAST + W_BGMAP, BGMAP_RESET);
    apb_write(12'h014, 32'hffff_ffff);
    apb_write(12'h600, 32'hffff_ffff);
    apb_write(12'hffc, 32'hffff_ffff);
    apb_expect(12'h014, 32'h0);
    apb_expect(12'h0fc, 32'h0);
    apb_expect(12'h600, 32'h0);
    apb_expect(12'hffc, 32'h0);
    apb_expect(HASH0_LO, 32'h0);

    // hash masks
    apb_write(HASH0_LO, 32'h1234_5678);
    apb_write(HASH0_HI, 32'hffff_ffff);
    apb_write(HASH1_LO, 32'h8421_0c30);
    apb_write(HASH1_HI, 32'h0000_0001);
    apb_expect(HASH0_LO, 32'h1234_5678);
    apb_expect(HASH0_HI, 32'h0000_0003);
    apb_expect(HASH1_LO, 32'h8421_0c30);
    apb_expect(HASH1_HI, 32'h0000_0001);
    hash0 = {2'b11, 32'h1234_5678};
    hash1 = {2'b01, 32'h8421_0c30};

    // per-channel maps through the windows, then a broadcast read
    for (int chan = 0; chan < CHANS; chan++) begin
      bgmap[chan] = {2'b0, 6'(7 + chan), 2'b0, 6'(20 + chan), 2'b0, 6'(4 + chan), 2'b0, 6'(2 + chan)};
      apb_write(window(chan, W_BGMAP), bgmap[chan]);
    end
    for (int chan = 0; chan < CHANS; chan++) begin
      apb_expect(window(chan, W_BGMAP), bgmap[chan]);
    end
    apb_expect(BROADCAST + W_BGMAP, bgmap[0]);
    random_traffic(400, 30, 60);
    drain();

    // broadcast write
    apb_write(BROADCAST + W_BGMAP, 32'h0b0a_0908);
    for (int chan = 0; chan < CHANS; chan++) begin
      bgmap[chan] = 32'h0b0a_0908;
      apb_expect(window(chan, W_BGMAP), 32'h0b0a_0908);
    end
    random_traffic(300, 30, 60);
    drain();

    // merging off in channel 2 only
    apb_write(HASH0_LO, 32'h0);
    apb_write(HASH0_HI, 32'h0);
    apb_write(HASH1_LO, 32'h0);
    apb_write(HASH1_HI, 32'h0);
    hash0 = '0;
    hash1 = '0;
    apb_write(window(2, W_CTRL), 32'h0);
    apb_expect(window(2, W_CTRL), 32'h0);
    apb_expect(window(1, W_CTRL), CTRL_RESET);
    for (int chan = 1; chan <= 2; chan++) begin
      addr = spread_addr(chan);
      send(0, addr, 2'b01);
      send(1, addr, 2'b01);
      drain();
      if (pops_by_addr[addr] != ((chan == 2) ? 2 : 1)) begin
        fail($sformatf("channel %0d: %0d bursts for two lookups of one address", chan, pops_by_addr[addr]));
      end
    end
    apb_write(BROADCAST + W_CTRL, CTRL_RESET);

    // PEAK_WAITERS per channel, cleared by a broadcast write
    apb_write(BROADCAST + W_PEAK, 32'h0);
    addr = spread_addr(3);
    for (int port = 0; port < PORTS; port++) begin
      send(port, addr, 2'b11);
    end
    drain();
    for (int chan = 0; chan < CHANS; chan++) begin
      apb_expect(window(chan, W_PEAK), (chan == 3) ? 32'd4 : 32'd0);
      apb_expect(window(chan, W_VALID), 32'd0);
    end
    apb_expect(BROADCAST + W_PEAK, 32'd0);
    apb_write(window(3, W_PEAK), 32'h1);
    apb_expect(window(3, W_PEAK), 32'd0);
    apb_write(BROADCAST + W_BGMAP, BGMAP_RESET);
    for (int chan = 0; chan < CHANS; chan++) begin
      bgmap[chan] = BGMAP_RESET;
    end
    apb_expect(STATUS, 32'h0);
  endtask

  // allocations of one cycle: every port subset, to one set or a set each, from every priority port
  task automatic test_subsets();
    bit [35:0] start;
    start = 36'h7_0000_0000;
    for (int round = 0; round < PORTS; round++) begin
      // four requests to one address with merging off move the priority port on by three
      apb_write(BROADCAST + W_CTRL, 32'h2);
      for (int chan = 0; chan < CHANS; chan++) begin
        bit [35:0] addr;
        addr = spread_addr(chan);
        for (int port = 0; port < PORTS; port++) begin
          send(port, addr, 2'b01);
        end
      end
      drain();
      apb_write(BROADCAST + W_CTRL, CTRL_RESET);

      // A shared set may already hold some ways. Subsets that would not fit
      // are left out, because a held request moves the priority port.
      for (int subset = 1; subset < (1 << PORTS); subset++) begin
        for (int variant = 0; variant < 4; variant++) begin
          int shared;
          int filled;
          shared = (variant > 0);
          filled = (variant > 0) ? variant - 1 : 0;
          if (filled + $countones(subset) > 4) begin
            continue;
          end
          beat_mode = BEATS_HOLD;
          for (int chan = 0; chan < CHANS; chan++) begin
            for (int index = 0; index < filled; index++) begin
              start = find_addr(chan, 9 % (TABLE_ENTRIES / 4), index, start + 36'd4);
              send(index, start, 2'b11);
            end
          end
          wait_sent();
          next_cycle(2);
          for (int chan = 0; chan < CHANS; chan++) begin
            for (int port = 0; port < PORTS; port++) begin
              if (subset[port]) begin
                start = find_addr(chan, (shared ? 9 : subset + port * 5) % (TABLE_ENTRIES / 4), port,
                                  start + 36'd4);
                send(port, start, random_mask());
              end
            end
          end
          wait_sent();
          next_cycle(4);
          drain();
        end
      end
    end
  endtask

  // a held request that joins its open entry once merging is on again
  task automatic test_hold();
    for (int port = 0; port < PORTS; port++) begin
      bit [35:0] target [CHANS];
      bit [35:0] after [CHANS];
      bit [35:0] fills [$];
      bit [35:0] start;
      int        set;
      set = (3 + port) % (TABLE_ENTRIES / 4);
      beat_mode = BEATS_HOLD;
      start = 36'h7_8000_0000 + 36'(port << 20);
      fills.delete();

      // three ways of the set first, so the entry that waits is not in way 0
      for (int chan = 0; chan < CHANS; chan++) begin
        for (int index = 1; index < 4; index++) begin
          start = find_addr(chan, set, (port + index) % 4, start + 36'd4);
          fills.push_back(start);
          send((port + index) % PORTS, start, 2'b01);
        end
      end
      wait_sent();
      next_cycle(4);
      for (int chan = 0; chan < CHANS; chan++) begin
        target[chan] = find_addr(chan, set, port, start + 36'd4);
        after[chan] = find_addr(chan, (set + 4) % (TABLE_ENTRIES / 4), port, target[chan] + 36'd4);
        start = after[chan];
        send(port, target[chan], 2'b11);
        send(port, target[chan], 2'b11);
      end
      wait_sent();
      next_cycle(10);

      // the set is full, so with merging off the request waits
      apb_write(BROADCAST + W_CTRL, 32'h2);
      for (int chan = 0; chan < CHANS; chan++) begin
        send(port, target[chan], 2'b01);
        send(port, after[chan], 2'b10);
      end
      next_cycle(20);
      apb_write(BROADCAST + W_CTRL, CTRL_RESET);
      next_cycle(10);
      drain();
      for (int chan = 0; chan < CHANS; chan++) begin
        expect_pops(target[chan], 1, "held request");
        expect_pops(after[chan], 1, "request behind a held one");
      end
      foreach (fills[index]) begin
        expect_pops(fills[index], 1, "set fill");
      end
    end
  endtask

  // held behind a new entry that does not cover it, then joining it once combining is on
  task automatic test_held_peak();
    for (int round = 0; round < 2; round++) begin
      bit [35:0] addr;
      bit [35:0] start;
      int        set;
      set = (5 + round) % (TABLE_ENTRIES / 4);
      beat_mode = BEATS_HOLD;
      start = 36'h7_c000_0000 + 36'(round << 20);

      // queue 0 stalled with six bursts, so the new entry stays unissued
      // One request per cycle from one port, so no request is held and the
      // priority port stays where the last held request left it.
      ready_hold = 16'h0001;
      for (int index = 0; index < 6; index++) begin
        start = find_addr(0, (set + 1 + index) % (TABLE_ENTRIES / 4), 0, start + 36'd4);
        send(2, start, 2'b01);
      end

      // three ways of the set in other groups
      for (int index = 1; index < 4; index++) begin
        start = find_addr(0, set, index, start + 36'd4);
        send(1, start, 2'b01);
      end
      wait_sent();
      next_cycle(20);

      apb_write(window(0, W_CTRL), 32'h1);
      apb_write(window(0, W_PEAK), 32'h0);
      addr = find_addr(0, set, 0, start + 36'd4);
      send(0, addr, 2'b01);
      send(3, addr, 2'b10);
      next_cycle(20);
      apb_write(window(0, W_CTRL), CTRL_RESET);
      next_cycle(10);
      apb_expect(window(0, W_PEAK), 32'd2);
      drain();
      expect_pops(addr, 1, "held request joining an unissued entry");
    end
  endtask

  // With combining off, a request held behind a new entry that does not cover
  // it sits on a full set. A later request of the address from a port ahead
  // of it in the order is covered by the entry and must join it, so the
  // address takes two bursts and the entry two waiters. A held request on
  // another full set keeps its port first throughout.
  task automatic test_held_merge();
    for (int round = 0; round < CHANS; round++) begin
      bit [35:0] fills [$];
      bit [35:0] start;
      bit [35:0] addr;
      bit [35:0] blocker;
      int        chan;
      int        first;
      int        maker;
      int        joiner;
      int        waiter;
      int        full_set;
      int        open_set;
      chan     = round;
      first    = (round + 2) % PORTS;
      maker    = (first + 1) % PORTS;
      joiner   = round[0] ? maker : (first + 2) % PORTS;
      waiter   = (first + 3) % PORTS;
      full_set = (2 + round) % (TABLE_ENTRIES / 4);
      open_set = (5 + round) % (TABLE_ENTRIES / 4);
      beat_mode = BEATS_HOLD;
      start = 36'h7_e000_0000 + 36'(round << 20);
      fills.delete();

      // four ways of one set, three of another
      for (int index = 0; index < 7; index++) begin
        start = find_addr(chan, (index < 4) ? full_set : open_set, index % 4, start + 36'd4);
        fills.push_back(start);
        send(index % PORTS, start, 2'b11);
      end
      wait_sent();
      next_cycle(10);
      apb_write(window(chan, W_CTRL), 32'h1);
      apb_write(window(chan, W_PEAK), 32'h0);

      blocker = find_addr(chan, full_set, 0, start + 36'd4);
      addr = find_addr(chan, open_set, 1, blocker + 36'd4);
      send(first, blocker, 2'b01);
      next_cycle(6);
      send(maker, addr, 2'b01);
      send(waiter, addr, 2'b10);
      next_cycle(2 + round % 3);
      send(joiner, addr, 2'b01);
      next_cycle(20);
      apb_expect(window(chan, W_PEAK), 32'd2);
      drain();
      apb_write(window(chan, W_CTRL), CTRL_RESET);
      expect_pops(addr, 2, "request covered by a held request's entry");
      expect_pops(blocker, 1, "request held on a full set");
      foreach (fills[index]) begin
        expect_pops(fills[index], 1, "set fill");
      end
    end
  endtask

  // core reset alone in each cycle of an APB write and of an APB read
  task automatic test_apb_core_reset();
    int        length;
    bit [31:0] rdata;
    bit        slverr;
    realtime   start_time;

    // length of an undisturbed transfer in apb_pclk cycles
    start_time = $realtime;
    apb_transfer(1'b0, window(1, W_BGMAP), '0, rdata, slverr);
    length = int'(($realtime - start_time) / (2.0 * APB_HALF_NS));
    $display("APB read takes %0d apb_pclk cycles", length);

    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= length; offset++) begin
        bit [31:0] previous;
        bit [31:0] value;
        previous = 32'h0100_0000 * offset + 32'h0002_0304 + 32'(write);
        value  = 32'h0a0b_0c0d ^ 32'(offset << 8);
        value  = value & 32'h3f3f_3f3f;
        apb_write(window(1, W_BGMAP), previous);
        fork
          apb_transfer(write[0], window(1, W_BGMAP), value, rdata, slverr);
          begin
            @(negedge apb_pclk);
            #(2.0 * APB_HALF_NS * offset + 1.3 + 0.7 * (offset % 11));
            pulse_resets(1'b1, 1'b0, RESET_MIN_NS + 3.7 * offset);
          end
        join
        wait (rst_n);
        wait_ready("core reset during APB");
        if (write == 0 && !slverr && rdata !== previous) begin
          fail($sformatf("read ended without pslverr but returned %h, expected %h", rdata, previous));
        end
        next_cycle(40);
        apb_expect(window(1, W_BGMAP), BGMAP_RESET);
        apb_write(window(1, W_BGMAP), value ^ 32'h0101_0101);
        apb_expect(window(1, W_BGMAP), value ^ 32'h0101_0101);
        apb_write(window(1, W_BGMAP), BGMAP_RESET);
        $display("core reset at APB cycle %0d of a %s: pslverr %0d", offset, (write == 1) ? "write" : "read", slverr);
      end
    end
  endtask

  // A core reset swept in 250 ps steps across the end of reads, from before
  // the acknowledge to just after the edge where the APB side samples the
  // answer. Every read ends with pslverr and zero data, or with the value.
  task automatic test_core_reset_sweep();
    bit [11:0] addrs [2];

    addrs[0] = window(0, W_BGMAP);
    addrs[1] = HASH1_LO;
    max_cycles = cycle + 80000;

    foreach (addrs[index]) begin
      bit [31:0] rdata;
      bit        slverr;
      realtime   start_time;
      realtime   sample_ns;
      int        failed;
      int        answered;

      // sampling edge of an undisturbed read, from the falling edge that starts it
      apb_write(addrs[index], 32'h0102_0304);
      fork
        apb_transfer(1'b0, addrs[index], '0, rdata, slverr);
        begin
          @(negedge apb_pclk);
          start_time = $realtime;
          @(posedge apb_pready);
          sample_ns = $realtime - start_time;
        end
      join
      $display("read of %h sampled %0.2f ns after it starts", addrs[index], sample_ns);

      failed = 0;
      answered = 0;
      for (int step = 0; step <= 123; step++) begin
        bit [31:0] value;
        value = (32'h0a0b_0c0d ^ 32'(step << 9)) & 32'h3f3f_3f3f;
        apb_write(addrs[index], value);
        fork
          apb_transfer(1'b0, addrs[index], '0, rdata, slverr);
          begin
            @(negedge apb_pclk);
            #(sample_ns - 30.0 + 0.25 * step + 0.13);
            pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
          end
        join
        wait_ready("core reset sweep");
        repeat (2) @(posedge apb_pclk);

        if (slverr && rdata !== '0) begin
          fail($sformatf("read of %h ended with pslverr and data %h, core reset %0.2f ns before its sampling edge",
                         addrs[index], rdata, 30.0 - 0.25 * step - 0.13));
        end else if (!slverr && rdata !== value) begin
          fail($sformatf("read of %h returned %h, expected %h, core reset %0.2f ns before its sampling edge",
                         addrs[index], rdata, value, 30.0 - 0.25 * step - 0.13));
        end
        if (slverr) begin
          failed++;
        end else begin
          answered++;
        end
      end

      // the sweep must cross the last edge at which the reset still ends the read
      $display("core reset across a read of %h: %0d with pslverr, %0d with the value", addrs[index], failed, answered);
      if (failed == 0 || answered == 0) begin
        fail($sformatf("core reset sweep over %h did not cross the end of the read", addrs[index]));
      end
    end
  endtask

  // An APB reset swept across the setup and access phases of a write of
  // BGMAP, just after a write of CTRL, in 250 ps steps around the setup
  // edge and the first access edge. The write is performed once or not at
  // all, and CTRL keeps its value.
  task automatic test_apb_reset_sweep();
    bit [31:0] ctrl_value;
    bit [31:0] previous;
    bit [31:0] bgmap_now;
    int        performed;
    int        dropped;
    real       offset;

    max_cycles = cycle + 80000;
    performed = 0;
    dropped = 0;
    offset = 0.13;

    while (offset < 52.0) begin
      bit [31:0] rdata;
      bit        slverr;
      bit        read_error;

      // CTRL never holds 3, the value that the new data would leave there
      ctrl_value = 32'((performed + dropped) % 3);
      previous = (32'h0001_0203 + 32'((performed + dropped) << 8)) & 32'h3f3f_3f3f;
      apb_write(window(0, W_BGMAP), previous);
      apb_write(window(0, W_CTRL), ctrl_value);
      fork
        apb_transfer(1'b1, window(0, W_BGMAP), 32'h3f3f_3f3f, rdata, slverr);
        begin
          @(negedge apb_pclk);
          #(offset);
          pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
        end
      join

      apb_expect(window(0, W_CTRL), ctrl_value);
      apb_transfer(1'b0, window(0, W_BGMAP), '0, bgmap_now, read_error);
      if (read_error || (bgmap_now !== previous && bgmap_now !== 32'h3f3f_3f3f)) begin
        fail($sformatf("BGMAP after an APB reset %0.2f ns into the write: %h pslverr %0d, expected %h or 3f3f3f3f",
                       offset, bgmap_now, read_error, previous));
      end else if (!slverr && bgmap_now !== 32'h3f3f_3f3f) begin
        fail($sformatf("write ended without pslverr before the APB reset at %0.2f ns but BGMAP holds %h", offset,
                       bgmap_now));
      end
      if (bgmap_now === 32'h3f3f_3f3f) begin
        performed++;
      end else begin
        dropped++;
      end

      // fine steps around the setup edge and from the rise of penable to just after the first access edge
      offset += ((offset > 3.0 && offset < 6.5) || (offset > 10.0 && offset < 16.5)) ? 0.25 : 1.0;
    end

    $display("APB reset across a write of BGMAP: performed %0d, not performed %0d", performed, dropped);
    if (performed == 0 || dropped == 0) begin
      fail("APB reset sweep did not cross the edge that decides whether the write is performed");
    end
    for (int chan = 0; chan < CHANS; chan++) begin
      apb_expect(window(chan, W_CTRL), (chan == 0) ? ctrl_value : CTRL_RESET);
      apb_expect(window(chan, W_BGMAP), (chan == 0) ? bgmap_now : BGMAP_RESET);
    end
    apb_write(window(0, W_CTRL), CTRL_RESET);
    apb_write(window(0, W_BGMAP), BGMAP_RESET);
  endtask

  // beats inside the reset window are ignored
  task automatic test_beat_in_reset();
    bit [35:0] addrs [$];
    random_traffic(200, 30, 70);
    drain();
    for (int round = 0; round < 3; round++) begin
      // requests ahead of the reset, some of them never answered
      random_traffic(60, 20, 80);
      wait_off_edge(1250);
      rst_n = 1'b0;
      for (int chan = 0; chan < CHANS; chan++) begin
        inject_entry[chan] = 6'(set_of({chan_count[chan] + 34'h0_4000_0000, 2'(chan)}) * 4);
      end
      inject_valid = 4'b1111;
      #(RESET_MIN_NS + 10.0 * round);
      rst_n = 1'b1;

      // the first cycles after the release are still inside the window
      repeat (2) @(negedge clk);
      inject_valid = '0;
      wait_ready("beat inside reset");

      // first bursts after the reset take the entries that saw the stray beats
      addrs.delete();
      for (int chan = 0; chan < CHANS; chan++) begin
        for (int count = 0; count < 6; count++) begin
          addrs.push_back(spread_addr(chan));
        end
      end
      foreach (addrs[index]) begin
        send(index % PORTS, addrs[index], 2'b11);
      end
      drain();
    end
  endtask

  // assertion of rst_n reaches the core's registers through two timed flops
  task automatic check_reset_assertion();
    for (int sample = 0; sample < 8; sample++) begin
      int edges;
      wait_off_edge(1250);
      if (cl_req_ready != 4'hf) begin
        fail("cl_req_ready low before the reset");
      end
      rst_n = 1'b0;
      edges = 0;
      while (cl_req_ready == 4'hf && edges < 10) begin
        @(posedge clk);
        #(0.1);
        edges++;
      end
      if (edges < 3 || edges > 6) begin
        fail($sformatf("cl_req_ready fell %0d edges after rst_n fell, expected 3 to 6", edges));
      end
      $display("cl_req_ready fell at edge %0d after rst_n fell", edges);
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      wait_ready("reset assertion");
      next_cycle(int'(random_below(8)));
    end
  endtask

  // core reset alone in mid-traffic, then requests and an APB write at once
  task automatic test_core_reset();
    check_reset_assertion();
    for (int round = 0; round < 4; round++) begin
      bit [31:0] rdata;
      bit        slverr;
      bit [31:0] value;
      value = 32'h0203_0405 + 32'(round);
      ready_mode = READY_RANDOM;
      beat_mode = BEATS_RANDOM;
      beat_delay_max = 6;
      random_traffic(300 + int'(random_below(200)), 30, 80);
      for (int port = 0; port < PORTS; port++) begin
        send(port, fresh_addr + 36'(port * 8), 2'b11);
      end
      fresh_addr += 36'h100;
      wait_off_edge(10000);
      rst_n = 1'b0;
      #(RESET_MIN_NS + real'(random_below(120)));
      @(negedge apb_pclk);
      rst_n = 1'b1;
      apb_transfer(1'b1, window(0, W_BGMAP), value, rdata, slverr, 1'b1);
      wait_ready("core reset");
      random_traffic(200, 30, 80);
      drain();
      apb_expect(window(0, W_BGMAP), slverr ? BGMAP_RESET : value);
      apb_write(window(0, W_BGMAP), BGMAP_RESET);
    end
    beat_delay_max = 0;
  endtask

  // APB reset alone: the core keeps running and keeps its registers
  task automatic test_apb_reset();
    bit [31:0] rdata;
    bit        slverr;

    // after an odd and an even number of transfers
    for (int count = 1; count <= 4; count++) begin
      for (int index = 0; index < count; index++) begin
        apb_write(window(0, W_BGMAP), 32'h0003_0200 + 32'(index + count * 8));
      end
      @(negedge apb_pclk);
      pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
      apb_expect(window(0, W_BGMAP), 32'h0003_0200 + 32'(count - 1 + count * 8));
      apb_write(window(1, W_CTRL), 32'h2);
      apb_expect(window(1, W_CTRL), 32'h2);
      apb_write(window(1, W_CTRL), CTRL_RESET);
      apb_expect(window(0, W_CTRL), CTRL_RESET);
    end
    apb_write(window(0, W_BGMAP), BGMAP_RESET);

    // in mid-traffic, during a transfer, with a read in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_RANDOM;
      beat_mode = BEATS_RANDOM;
      beat_delay_max = 5;
      fork
        random_traffic(600, 30, 80);
        begin
          apb_write(window(2, W_CTRL), 32'h1);
          fork
            apb_transfer(1'b0, window(2, W_CTRL), '0, rdata, slverr);
            begin
              @(negedge apb_pclk);
              #(10.0 * round + 2.3);
              @(negedge apb_pclk);
              pulse_resets(1'b0, 1'b1, RESET_MIN_NS + 20.0 * round);
              apb_transfer(1'b0, window(2, W_CTRL), '0, rdata, slverr, 1'b1);
              if (slverr || rdata !== 32'h1) begin
                fail($sformatf("first read after the APB reset: %h pslverr %0d", rdata, slverr));
              end
            end
          join
          apb_write(window(2, W_CTRL), CTRL_RESET);
        end
      join
      drain();
    end
    beat_delay_max = 0;
  endtask

  // both resets at their minimum length, alone and together, from a random start
  task automatic test_min_reset();
    for (int round = 0; round < 6; round++) begin
      bit core;
      bit apb;
      bit [31:0] rdata;
      bit        slverr;
      core = (round % 3) != 1;
      apb  = (round % 3) != 0;
      ready_mode = READY_RANDOM;
      beat_mode = BEATS_RANDOM;
      beat_delay_max = 4;
      apb_write(window(3, W_BGMAP), 32'h0706_0504);
      bgmap[3] = 32'h0706_0504;
      random_traffic(200 + int'(random_below(100)), 30, 80);
      wait_off_edge(20000);
      pulse_resets(core, apb, RESET_MIN_NS);
      wait_ready("minimum reset");
      random_traffic(200, 30, 80);
      drain();
      apb_expect(window(3, W_BGMAP), core ? BGMAP_RESET : 32'h0706_0504);
      apb_write(window(3, W_BGMAP), BGMAP_RESET);
      bgmap[3] = BGMAP_RESET;
      apb_transfer(1'b0, HASH0_LO, '0, rdata, slverr);
      if (slverr || rdata !== 32'h0) begin
        fail($sformatf("HASH0_LO after reset: %h pslverr %0d", rdata, slverr));
      end
      $display("minimum reset, core %0d apb %0d: done", core, apb);
    end
    beat_delay_max = 0;
  endtask

  // both resets from the pins in test mode, which bypasses the synchronizers
  task automatic test_mode_reset();
    apb_write(window(1, W_BGMAP), 32'h0706_0504);
    bgmap[1] = 32'h0706_0504;
    random_traffic(100, 30, 80);
    test_mode = 1'b1;
    wait_off_edge(20000);
    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
    wait_ready("reset in test mode");

    // the synchronizers have long seen the release, so leaving test mode is glitch free
    next_cycle(60);
    test_mode = 1'b0;
    random_traffic(200, 30, 80);
    drain();
    apb_expect(window(1, W_BGMAP), BGMAP_RESET);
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
    rng_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    for (int chan = 0; chan < CHANS; chan++) begin
      chan_count[chan] = 34'(seed) << 20;
    end

    // both resets from time zero
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_MIN_NS + 7.3);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_ready("first reset");
    judging = 1'b1;
    next_cycle(4);

    case (test)
      "workload":         test_workload();
      "latency": begin
        test_latency();
        test_room_latency();
        test_room_pairs();
        test_room_swap();
        test_follow();
      end
      "waiters": begin
        test_waiters();
        test_sweep();
        test_forward();
        test_starve();
      end
      "random":           test_random(seed, $test$plusargs("stall"));
      "instep":           test_instep();
      "apb": begin
        test_apb();
        test_hold();
        test_held_peak();
        test_held_merge();
        test_subsets();
      end
      "apb_core_reset": begin
        test_apb_core_reset();
        test_core_reset_sweep();
      end
      "core_reset_sweep": test_core_reset_sweep();
      "beat_in_reset":    test_beat_in_reset();
      "core_reset":       test_core_reset();
      "apb_reset": begin
        test_apb_reset();
        test_apb_reset_sweep();
      end
      "apb_reset_sweep":  test_apb_reset_sweep();
      "min_reset": begin
        test_min_reset();
        test_mode_reset();
      end
      default:            fail($sformatf("unknown test %s", test));
    endcase

    $display("cycles %0d requests %0d responses %0d bursts %0d beats %0d", cycle, stat_requests, stat_responses,
             stat_pops, stat_beats);
    $display("FIGURE cycles %0d", cycle);
    $display("%s", (errors == 0) ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
