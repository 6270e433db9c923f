// ============================================================
// rdc_xbar.sv : multicast return crossbar and client outputs
// ============================================================
module rdc_xbar
  import rdc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // port requests from the channels, channel c port p at c*4+p
  input  logic [NUM_CHANS*NUM_PORTS-1:0]           request,
  input  logic [NUM_CHANS*NUM_PORTS*CNT_W-1:0]     request_count,
  input  logic [NUM_CHANS*NUM_PORTS-1:0]           wants,
  output logic [NUM_CHANS*NUM_PORTS-1:0]           grant,
  output logic [NUM_CHANS*NUM_PORTS-1:0]           token_next,

  // channel record registers and staging read data
  input  logic [NUM_CHANS*NUM_PORTS-1:0]           record_grant,
  input  logic [NUM_CHANS-1:0]                     record_sector,
  input  logic [NUM_CHANS*NUM_PORTS*SLOTS-1:0]     record_include,
  input  logic [NUM_CHANS*NUM_PORTS*SLOTS*TAG_W-1:0] record_tag,
  input  logic [NUM_CHANS*BEAT_W-1:0]              beat_data,

  // client responses
  output logic [NUM_PORTS-1:0]                     cl_rsp_valid,
  output logic [NUM_PORTS-1:0]                     cl_rsp_sector,
  output logic [NUM_PORTS*TAG_W-1:0]               cl_rsp_tag,
  output logic [NUM_PORTS*BEAT_W-1:0]              cl_rsp_data
);

  localparam int LOAD_W = 3;
  localparam int AGE_W  = 6;

  logic [NUM_CHANS*NUM_PORTS-1:0] token;

  // ------------------------------------------------------------
  // Channel priority
  // ------------------------------------------------------------
  logic [1:0] first_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_chan <= '0;
    end else begin
      first_chan <= first_chan + 1'b1;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port

    // ----------------------------------------------------------
    // Port grant
    // ----------------------------------------------------------
    // The load counts the cycles until the last granted record of the port has
    // left its crossbar register. A beat granted now arrives there two cycles later.
    logic [LOAD_W-1:0]    load;
    logic [1:0]           holder;
    logic [AGE_W-1:0]     age [NUM_CHANS];
    logic [NUM_CHANS-1:0] starving;
    logic                 reserved;
    logic [1:0]           holder_next;
    logic                 free;
    logic [NUM_CHANS-1:0] eligible;
    logic [NUM_CHANS-1:0] winner;
    logic [CNT_W-1:0]     winner_count;

    assign free     = load <= LOAD_W'(2);
    assign reserved = starving[holder];

    always_comb begin
      logic found;
      for (int chan = 0; chan < NUM_CHANS; chan++) begin
        eligible[chan] = request[chan*NUM_PORTS + port] & free & (~reserved | (holder == 2'(chan)));
      end
      winner       = '0;
      winner_count = '0;
      found        = 1'b0;
      for (int step = 0; step < NUM_CHANS; step++) begin
        logic [1:0] chan;
        chan = first_chan + 2'(step);
        if (eligible[chan] && !found) begin
          found        = 1'b1;
          winner[chan] = 1'b1;
          winner_count = request_count[(chan*NUM_PORTS + port)*CNT_W +: CNT_W];
        end
      end
    end

    // A channel that has owed this port a beat for 63 cycles without a turn
    // is starving. The token stops at a starving channel and keeps the port
    // for it alone until the port is granted to it, then moves on.
    // Each engine registers the token from its value after this edge, so
    // that its beat choice starts from a register beside it.
    assign holder_next = (!reserved || winner[holder]) ? holder + 1'b1 : holder;

    for (genvar chan = 0; chan < NUM_CHANS; chan++) begin : g_chan
      logic turn_done;
      logic starving_next;

      assign turn_done      = reserved & (holder == 2'(chan)) & winner[chan];
      assign starving[chan] = &age[chan];
      assign starving_next  = wants[chan*NUM_PORTS + port] & ~turn_done
                            & (starving[chan] | age[chan] == AGE_W'((1 << AGE_W) - 2));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          age[chan] <= '0;
        end else if (!wants[chan*NUM_PORTS + port] || turn_done) begin
          age[chan] <= '0;
        end else if (!starving[chan]) begin
          age[chan] <= age[chan] + 1'b1;
        end
      end

      assign grant[chan*NUM_PORTS + port] = winner[chan];
      assign token[chan*NUM_PORTS + port]      = reserved & (holder == 2'(chan));
      assign token_next[chan*NUM_PORTS + port] = starving_next & (holder_next == 2'(chan));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load   <= '0;
        holder <= '0;
      end else begin
        if (|winner) begin
          load <= LOAD_W'(winner_count) + LOAD_W'(1);
        end else if (load != '0) begin
          load <= load - LOAD_W'(1);
        end
        holder <= holder_next;
      end
    end

    // ----------------------------------------------------------
    // Crossbar output register
    // ----------------------------------------------------------
    logic [NUM_CHANS-1:0]   arrive;
    logic [SLOTS-1:0]       hold_include;
    logic [SLOTS*TAG_W-1:0] hold_tag;
    logic                   hold_sector;
    logic [BEAT_W-1:0]      hold_data;
    logic                   hold_clk;
    logic [SLOTS-1:0]       next_include;
    logic [SLOTS*TAG_W-1:0] next_tag;
    logic                   next_sector;
    logic [BEAT_W-1:0]      next_data;
    logic [SLOTS-1:0]       send_slot;
    logic                   send;

    always_comb begin
      for (int chan = 0; chan < NUM_CHANS; chan++) begin
        arrive[chan] = record_grant[chan*NUM_PORTS + port];
      end
      next_include = '0;
      next_tag     = '0;
      next_sector  = 1'b0;
      next_data    = '0;
      for (int chan = 0; chan < NUM_CHANS; chan++) begin
        if (arrive[chan]) begin
          next_include = next_include | record_include[(chan*NUM_PORTS + port)*SLOTS +: SLOTS];
          next_tag     = next_tag | record_tag[(chan*NUM_PORTS + port)*SLOTS*TAG_W +: SLOTS*TAG_W];
          next_sector  = next_sector | record_sector[chan];
          next_data    = next_data | beat_data[chan*BEAT_W +: BEAT_W];
        end
      end
    end

    // records leave in slot order, one per cycle
    always_comb begin
      send_slot = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (hold_include[slot]) begin
          send_slot = SLOTS'(1) << slot;
        end
      end
    end

    assign send = |hold_include;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_include <= '0;
      end else if (|arrive) begin
        hold_include <= next_include;
      end else begin
        hold_include <= hold_include & ~send_slot;
      end
    end

    rdc_clock_gate u_hold_gate (
      .clk     (clk),
      .en      (|arrive),
      .test_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_tag    <= next_tag;
      hold_sector <= next_sector;
      hold_data   <= next_data;
    end

    // ----------------------------------------------------------
    // Client output register
    // ----------------------------------------------------------
    logic              client_clk;
    logic [TAG_W-1:0]  send_tag;
    logic              client_sector;
    logic [TAG_W-1:0]  client_tag;
    logic [BEAT_W-1:0] client_data;

    always_comb begin
      send_tag = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (send_slot[slot]) begin
          send_tag = hold_tag[slot*TAG_W +: TAG_W];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cl_rsp_valid[port] <= 1'b0;
      end else begin
        cl_rsp_valid[port] <= send;
      end
    end

    rdc_clock_gate u_client_gate (
      .clk     (clk),
      .en      (send),
      .test_en (scan_en),
      .gclk    (client_clk)
    );

    always_ff @(posedge client_clk) begin
      client_sector <= hold_sector;
      client_tag    <= send_tag;
      client_data   <= hold_data;
    end

    assign cl_rsp_sector[port]                = client_sector;
    assign cl_rsp_tag[port*TAG_W +: TAG_W]    = client_tag;
    assign cl_rsp_data[port*BEAT_W +: BEAT_W] = client_data;
  end

  // ------------------------------------------------------------
  // Token check
  // ------------------------------------------------------------
  // The engines' token registers equal the token of the grant registers in
  // every cycle.
  logic [NUM_CHANS*NUM_PORTS-1:0] token_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_check <= '0;
    end else begin
      token_check <= token_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (token_check == token)
        else $error("rdc_xbar: registered token differs from the grant registers");
    end
  end

endmodule
