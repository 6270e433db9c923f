// ============================================================
// rdc_return.sv : read-return staging and delivery engine
// ============================================================
module rdc_return
  import rdc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            run,

  // read return from the scheduler
  input  logic                            rr_valid,
  input  logic                            rr_sector,
  input  logic [ENTRY_W-1:0]              rr_entry,
  input  logic [BEAT_W-1:0]               rr_data,

  // partition return interface
  output logic                            ret_close_valid,
  output logic [ENTRY_W-1:0]              ret_close_entry,
  output logic                            ret_read_valid,
  output logic [ENTRY_W-1:0]              ret_read_entry,
  output logic                            ret_free_valid,
  output logic [ENTRY_W-1:0]              ret_free_entry,

  // partition waiter lists
  input  logic                            wl_valid,
  input  logic [ENTRY_W-1:0]              wl_entry,
  input  logic [MASK_W-1:0]               wl_mask,
  input  logic [NUM_PORTS*CNT_W-1:0]      wl_count,
  input  logic [NUM_PORTS*LIST_W-1:0]     wl_record,

  // port requests and grants
  output logic [NUM_PORTS-1:0]            request,
  output logic [NUM_PORTS*CNT_W-1:0]      request_count,
  input  logic [NUM_PORTS-1:0]            grant,
  input  logic [NUM_PORTS-1:0]            token_next,
  output logic [NUM_PORTS-1:0]            wants,

  // record register and staging read data
  output logic [NUM_PORTS-1:0]            record_grant,
  output logic                            record_sector,
  output logic [NUM_PORTS*SLOTS-1:0]      record_include,
  output logic [NUM_PORTS*SLOTS*TAG_W-1:0] record_tag,
  output logic [BEAT_W-1:0]               beat_out,

  output logic                            staged_any
);

  localparam int ENTRIES = TABLE_ENTRIES;
  localparam int INDEX_W = $clog2(ENTRIES);

  // ------------------------------------------------------------
  // Read-return input register
  // ------------------------------------------------------------
  logic               beat_valid;
  logic               beat_sector;
  logic [ENTRY_W-1:0] beat_entry;
  logic [BEAT_W-1:0]  beat_data;
  logic               beat_clk;

  // beats before run are ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rr_valid & run;
    end
  end

  rdc_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (rr_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_sector <= rr_sector;
    beat_entry  <= rr_entry;
    beat_data   <= rr_data;
  end

  // ------------------------------------------------------------
  // Staging SRAM pair
  // ------------------------------------------------------------
  // In every cycle SRAM 'phase' may be written and the other one read.
  logic               phase;
  logic               read_bank;
  logic               stage3_valid;
  logic [ENTRY_W-1:0] stage3_entry;
  logic [BEAT_W-1:0]  ram_rdata [2];

  // the partition list register is the third stage of the engine
  assign stage3_valid = wl_valid;
  assign stage3_entry = wl_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_slot;

    assign write_slot = phase == 1'(bank);

    rdc_ram_64x256 u_ram (
      .clk   (clk),
      .ce    (write_slot ? beat_valid : stage3_valid),
      .we    (write_slot),
      .addr  (write_slot ? beat_entry : stage3_entry),
      .wdata (beat_data),
      .rdata (ram_rdata[bank])
    );
  end

  assign beat_out = ram_rdata[read_bank];

  // ------------------------------------------------------------
  // Engine pipeline registers
  // ------------------------------------------------------------
  logic               stage1_valid;
  logic [ENTRY_W-1:0] stage1_entry;
  logic               stage1_sector;
  logic               stage2_valid;
  logic [ENTRY_W-1:0] stage2_entry;
  logic               stage2_sector;
  logic               stage3_sector;
  logic [3:0]         stage3_owed;
  logic               stage4_valid;
  logic [ENTRY_W-1:0] stage4_entry;
  logic               stage4_sector;
  logic [MASK_W-1:0]  stage4_mask;

  // ------------------------------------------------------------
  // Delivery records
  // ------------------------------------------------------------
  logic [ENTRIES-1:0]   staged0;
  logic [ENTRIES-1:0]   staged1;
  logic [ENTRIES-1:0]   listed0;
  logic [ENTRIES-1:0]   listed1;
  logic [ENTRIES*4-1:0] owed0;
  logic [ENTRIES*4-1:0] owed1;
  logic [ENTRIES-1:0]   location;
  logic [ENTRIES-1:0]   busy0;
  logic [ENTRIES-1:0]   busy1;

  logic [3:0]           update_owed;
  logic                 update_free;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       new_hit;
    logic       update_hit;
    logic       entry_clk;
    logic [1:0] staged;
    logic [1:0] listed;
    logic [3:0] owed [2];
    logic       lower_bank;

    assign new_hit    = beat_valid & (beat_entry == ENTRY_W'(entry));
    assign update_hit = stage4_valid & (stage4_entry == ENTRY_W'(entry));

    rdc_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (new_hit | update_hit | ~rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    // A free clears both sectors, and a beat staged in the same cycle is kept.
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        staged <= '0;
        listed <= '0;
      end else begin
        if (update_hit) begin
          listed[stage4_sector] <= 1'b1;
          owed[stage4_sector]   <= update_owed;
          if (update_free) begin
            staged <= '0;
            listed <= '0;
          end
        end
        if (new_hit) begin
          staged[beat_sector] <= 1'b1;
          listed[beat_sector] <= 1'b0;
          owed[beat_sector]   <= '1;
          lower_bank          <= phase ^ beat_sector;
        end
      end
    end

    assign staged0[entry]          = staged[0];
    assign staged1[entry]          = staged[1];
    assign listed0[entry]          = listed[0];
    assign listed1[entry]          = listed[1];
    assign owed0[entry*4 +: 4]     = owed[0];
    assign owed1[entry*4 +: 4]     = owed[1];
    assign location[entry]         = lower_bank;
  end

  // ------------------------------------------------------------
  // Token register
  // ------------------------------------------------------------
  logic [NUM_PORTS-1:0] token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= token_next;
    end
  end

  // ------------------------------------------------------------
  // Beat choice
  // ------------------------------------------------------------
  // A staged beat is eligible only in cycles where its SRAM is the one written
  // now, because at the read edge three cycles later the other SRAM is written.
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] urgent;
  logic [ENTRIES-1:0] pick_set;
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] eligible_sector;
  logic [ENTRY_W-1:0] pointer;
  logic [ENTRY_W-1:0] pick;
  logic               pick_any;
  logic               urgent_any;
  logic               choose_staged;
  logic               choose_new;
  logic               choose_sector;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic       sector;
      logic       listed_here;
      logic [3:0] owed_here;
      sector                 = location[entry] ^ phase;
      listed_here            = sector ? listed1[entry] : listed0[entry];
      owed_here              = sector ? owed1[entry*4 +: 4] : owed0[entry*4 +: 4];
      eligible_sector[entry] = sector;
      candidate[entry]       = (sector ? (staged1[entry] & ~busy1[entry]) : (staged0[entry] & ~busy0[entry])) & (|owed_here);
      urgent[entry]          = candidate[entry] & (~listed_here | (|(owed_here & token)));
    end
  end

  // Beats never listed, and beats owing a port whose token this channel
  // holds, come before new beats, so none of them waits for a gap in arrivals.
  assign urgent_any = |urgent;
  assign pick_set   = urgent_any ? urgent : candidate;

  // round robin from the pointer
  // The choice is formed one-hot by a prefix OR of log depth, and the entry
  // number is encoded from it, so the busy flags and the sector need no
  // decoder behind the search.
  logic [ENTRIES-1:0] search;
  logic [ENTRIES-1:0] below;
  logic [ENTRIES-1:0] pick_onehot;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      upper[entry] = pick_set[entry] & (ENTRY_W'(entry) >= pointer);
    end
  end

  assign pick_any = |pick_set;
  assign search   = (|upper) ? upper : pick_set;

  always_comb begin
    logic [ENTRIES-1:0] prefix;
    prefix = search;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    below = prefix << 1;
  end

  assign pick_onehot = search & ~below;

  always_comb begin
    pick = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick = pick | ({ENTRY_W{pick_onehot[entry]}} & ENTRY_W'(entry));
    end
  end

  assign choose_staged = urgent_any | (~beat_valid & pick_any);
  assign choose_new    = beat_valid & ~urgent_any;
  assign choose_sector = choose_staged ? |(pick_onehot & eligible_sector) : beat_sector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (choose_staged) begin
      pointer <= pick + 1'b1;
    end
  end

  // list read and close toward the partition return register
  assign ret_read_valid  = choose_staged | choose_new;
  assign ret_read_entry  = choose_staged ? pick : beat_entry;
  assign ret_close_valid = beat_valid & ~staged0[beat_entry[INDEX_W-1:0]] & ~staged1[beat_entry[INDEX_W-1:0]];
  assign ret_close_entry = beat_entry;

  // ------------------------------------------------------------
  // Beats between choice and update
  // ------------------------------------------------------------
  // A beat is busy from its choice until its delivery record is written
  // from the grant register (stage 4). Each flag is registered from the
  // values that the stages take on the next edge: stage 1 takes this cycle's
  // choice, stage 2 takes stage 1, the list register, two registers inside
  // the partition behind its return register, takes stage 2, and the grant
  // register takes the list register (stage 3). So the choice reads
  // registered flags, and no comparison of the stages lies between the stage
  // registers and ret_read_entry (run P17's worst path at the global route).
  logic [ENTRIES-1:0] busy0_ref;
  logic [ENTRIES-1:0] busy1_ref;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_busy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy0[entry] <= 1'b0;
        busy1[entry] <= 1'b0;
      end else begin
        busy0[entry] <= (choose_staged & pick_onehot[entry] & ~eligible_sector[entry])
                      | (choose_new & beat_entry == ENTRY_W'(entry) & ~beat_sector)
                      | (stage1_valid & stage1_entry == ENTRY_W'(entry) & ~stage1_sector)
                      | (stage2_valid & stage2_entry == ENTRY_W'(entry) & ~stage2_sector)
                      | (stage3_valid & stage3_entry == ENTRY_W'(entry) & ~stage3_sector);
        busy1[entry] <= (choose_staged & pick_onehot[entry] & eligible_sector[entry])
                      | (choose_new & beat_entry == ENTRY_W'(entry) & beat_sector)
                      | (stage1_valid & stage1_entry == ENTRY_W'(entry) & stage1_sector)
                      | (stage2_valid & stage2_entry == ENTRY_W'(entry) & stage2_sector)
                      | (stage3_valid & stage3_entry == ENTRY_W'(entry) & stage3_sector);
      end
    end

    // the flags as the stages give them in the same cycle, for the assertion
    assign busy0_ref[entry] = (stage1_valid & stage1_entry == ENTRY_W'(entry) & ~stage1_sector)
                            | (stage2_valid & stage2_entry == ENTRY_W'(entry) & ~stage2_sector)
                            | (stage3_valid & stage3_entry == ENTRY_W'(entry) & ~stage3_sector)
                            | (stage4_valid & stage4_entry == ENTRY_W'(entry) & ~stage4_sector);
    assign busy1_ref[entry] = (stage1_valid & stage1_entry == ENTRY_W'(entry) & stage1_sector)
                            | (stage2_valid & stage2_entry == ENTRY_W'(entry) & stage2_sector)
                            | (stage3_valid & stage3_entry == ENTRY_W'(entry) & stage3_sector)
                            | (stage4_valid & stage4_entry == ENTRY_W'(entry) & stage4_sector);
  end

  // The registered flags equal the stages' comparison in every cycle once
  // run has risen. Before that no beat is staged, so the flags are not read;
  // the partition's reset follows the core reset by two cycles, so its list
  // register may still hold a choice from before a reset then.
  always_ff @(posedge clk) begin
    if (rst_n & run) begin
      assert (busy0 == busy0_ref && busy1 == busy1_ref)
        else $error("rdc_return: registered busy flags differ from the stage comparison");
    end
  end

  // ------------------------------------------------------------
  // List pipeline
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= ret_read_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_entry  <= ret_read_entry;
    stage1_sector <= choose_sector;
    stage2_entry  <= stage1_entry;
    stage2_sector <= stage1_sector;
    stage3_sector <= stage2_sector;
    stage3_owed   <= stage2_sector ? owed1[stage2_entry[INDEX_W-1:0]*4 +: 4] : owed0[stage2_entry[INDEX_W-1:0]*4 +: 4];
  end

  // ------------------------------------------------------------
  // Ports owed by the listed beat
  // ------------------------------------------------------------
  logic [NUM_PORTS*SLOTS-1:0] covering;
  logic [NUM_PORTS-1:0]       needs;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [CNT_W-1:0] count;
      logic [CNT_W-1:0] total;
      count = wl_count[port*CNT_W +: CNT_W];
      total = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        covering[port*SLOTS + slot] = (CNT_W'(slot) < count)
                                   & wl_record[port*LIST_W + slot*REC_W + TAG_W + int'(stage3_sector)];
        total = total + CNT_W'(covering[port*SLOTS + slot]);
      end
      needs[port]                          = |covering[port*SLOTS +: SLOTS];
      request[port]                        = stage3_valid & needs[port] & stage3_owed[port];
      request_count[port*CNT_W +: CNT_W]   = total;
    end
  end

  // ------------------------------------------------------------
  // Grant register and update
  // ------------------------------------------------------------
  // The ports that the crossbar did not grant are registered with the listed
  // beat (stage 4), and the delivery record and the free are written from
  // that register one cycle later. So the request and grant loop (a
  // partition's list register, the engine's request, the crossbar's
  // arbitration across the die) ends at a register beside the crossbar's
  // grant, not in the entry flags and the free behind it (run P20's worst
  // path at the global route). The beat stays busy until the record is
  // written, so no choice reads its record in between.
  logic               other_sector;
  logic [INDEX_W-1:0] other_index;
  logic               other_done;
  logic               this_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_entry  <= stage3_entry;
    stage4_sector <= stage3_sector;
    stage4_mask   <= wl_mask;
    update_owed   <= request & ~grant;
  end

  assign other_sector = ~stage4_sector;
  assign this_done    = (update_owed == '0) | ~stage4_mask[stage4_sector];
  assign other_index  = stage4_entry[INDEX_W-1:0];
  assign other_done   = other_sector ? (staged1[other_index] & listed1[other_index] & (owed1[other_index*4 +: 4] == '0))
                                     : (staged0[other_index] & listed0[other_index] & (owed0[other_index*4 +: 4] == '0));
  assign update_free  = this_done & (other_done | ~stage4_mask[other_sector]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_free_valid <= 1'b0;
    end else begin
      ret_free_valid <= stage4_valid & update_free;
    end
  end

  always_ff @(posedge clk) begin
    ret_free_entry <= stage4_entry;
  end

  // ------------------------------------------------------------
  // Record register
  // ------------------------------------------------------------
  logic record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_grant <= '0;
    end else begin
      record_grant <= grant;
    end
  end

  rdc_clock_gate u_record_gate (
    .clk     (clk),
    .en      (stage3_valid),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_sector  <= stage3_sector;
    read_bank      <= ~phase;
    record_include <= covering;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        record_tag[(port*SLOTS + slot)*TAG_W +: TAG_W] <= wl_record[port*LIST_W + slot*REC_W +: TAG_W];
      end
    end
  end

  // ------------------------------------------------------------
  // Port wants and status
  // ------------------------------------------------------------
  // A beat between choice and update keeps its wants, so a token it holds
  // is not passed on while its grant is pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wants      <= '0;
      staged_any <= 1'b0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        logic any;
        any = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          any = any
              | (staged0[entry] & listed0[entry] & owed0[entry*4 + port])
              | (staged1[entry] & listed1[entry] & owed1[entry*4 + port]);
        end
        wants[port] <= any;
      end
      staged_any <= |(staged0 | staged1);
    end
  end

endmodule
