// ============================================================
// rdc_client_in.sv : client input buffers, channel hash, steering
// ============================================================
module rdc_client_in
  import rdc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                admit,

  // hash masks over addr[35:2]
  input  logic [ADDR_W-3:0]                   hash0,
  input  logic [ADDR_W-3:0]                   hash1,

  // client request ports
  input  logic [NUM_PORTS-1:0]                cl_req_valid,
  output logic [NUM_PORTS-1:0]                cl_req_ready,
  input  logic [NUM_PORTS*ADDR_W-1:0]         cl_req_addr,
  input  logic [NUM_PORTS*MASK_W-1:0]         cl_req_mask,
  input  logic [NUM_PORTS*TAG_W-1:0]          cl_req_tag,

  // lookup ports, channel c port p at c*4+p
  output logic [NUM_CHANS*NUM_PORTS-1:0]      lk_valid,
  input  logic [NUM_CHANS*NUM_PORTS-1:0]      lk_ready,
  output logic [NUM_PORTS*ADDR_W-1:0]         lk_addr,
  output logic [NUM_PORTS*MASK_W-1:0]         lk_mask,
  output logic [NUM_PORTS*TAG_W-1:0]          lk_tag
);

  localparam int REQ_W = ADDR_W + MASK_W + TAG_W;

  // ------------------------------------------------------------
  // Channel hash
  // ------------------------------------------------------------
  function automatic logic [1:0] channel_of(input logic [ADDR_W-1:0] addr,
                                            input logic [ADDR_W-3:0] mask0,
                                            input logic [ADDR_W-3:0] mask1);
    logic [ADDR_W-3:0] upper;
    upper = addr[ADDR_W-1:2];
    return addr[1:0] ^ {^(upper & mask1), ^(upper & mask0)};
  endfunction

  // ------------------------------------------------------------
  // Per-port buffer and steering register
  // ------------------------------------------------------------
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic [REQ_W-1:0] request;
    logic             push;
    logic             pop;
    logic             head_full;
    logic             second_full;
    logic             head_full_next;
    logic             second_full_next;
    logic             head_clk;
    logic             second_clk;
    logic [REQ_W-1:0] head_q;
    logic [REQ_W-1:0] second_q;

    logic             steer_valid;
    logic [1:0]       steer_chan;
    logic [REQ_W-1:0] steer_q;
    logic             steer_done;
    logic             steer_take;
    logic             steer_clk;

    assign request = {cl_req_tag[port*TAG_W +: TAG_W], cl_req_mask[port*MASK_W +: MASK_W], cl_req_addr[port*ADDR_W +: ADDR_W]};
    assign push    = cl_req_valid[port] & cl_req_ready[port];

    // a blocked steering register blocks the port
    assign steer_done = steer_valid & lk_ready[steer_chan*NUM_PORTS + port];
    assign steer_take = ~steer_valid | steer_done;
    assign pop        = head_full & steer_take;

    // occupancy and ready
    assign head_full_next   = second_full | push | (head_full & ~pop);
    assign second_full_next = ~pop & (second_full | (head_full & push));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_full          <= 1'b0;
        second_full        <= 1'b0;
        cl_req_ready[port] <= 1'b0;
      end else begin
        head_full          <= head_full_next;
        second_full        <= second_full_next;
        cl_req_ready[port] <= admit & ~second_full_next;
      end
    end

    // head register
    rdc_clock_gate u_head_gate (
      .clk     (clk),
      .en      (push | pop),
      .test_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (!head_full || pop) begin
        head_q <= second_full ? second_q : request;
      end
    end

    // second register
    rdc_clock_gate u_second_gate (
      .clk     (clk),
      .en      (push & head_full & ~pop),
      .test_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_q <= request;
    end

    // steering register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        steer_valid <= 1'b0;
      end else begin
        steer_valid <= head_full | ~steer_take;
      end
    end

    rdc_clock_gate u_steer_gate (
      .clk     (clk),
      .en      (pop),
      .test_en (scan_en),
      .gclk    (steer_clk)
    );

    always_ff @(posedge steer_clk) begin
      steer_q    <= head_q;
      steer_chan <= channel_of(head_q[ADDR_W-1:0], hash0, hash1);
    end

    // toward the partitions
    for (genvar chan = 0; chan < NUM_CHANS; chan++) begin : g_chan
      assign lk_valid[chan*NUM_PORTS + port] = steer_valid & (steer_chan == 2'(chan));
    end

    assign lk_addr[port*ADDR_W +: ADDR_W] = steer_q[ADDR_W-1:0];
    assign lk_mask[port*MASK_W +: MASK_W] = steer_q[ADDR_W +: MASK_W];
    assign lk_tag[port*TAG_W +: TAG_W]    = steer_q[ADDR_W+MASK_W +: TAG_W];
  end

endmodule
