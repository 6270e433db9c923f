// ============================================================
// rdc_lookup_in.sv : lookup input buffers and head decode
// ============================================================
module rdc_lookup_in
  import rdc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // lookup ports
  input  logic [NUM_PORTS-1:0]        lk_valid,
  output logic [NUM_PORTS-1:0]        lk_ready,
  input  logic [NUM_PORTS*ADDR_W-1:0] lk_addr,
  input  logic [NUM_PORTS*MASK_W-1:0] lk_mask,
  input  logic [NUM_PORTS*TAG_W-1:0]  lk_tag,

  // bank-group map positions: bg0, bg1, bank0, bank1
  input  logic [4*6-1:0]              bgmap,

  // heads toward the match stage
  output logic [NUM_PORTS-1:0]        head_valid,
  output logic [NUM_PORTS*ADDR_W-1:0] head_addr,
  output logic [NUM_PORTS*MASK_W-1:0] head_mask,
  output logic [NUM_PORTS*TAG_W-1:0]  head_tag,
  output logic [NUM_PORTS*SET_W-1:0]  head_set,
  output logic [NUM_PORTS*BG_W-1:0]   head_bg,
  output logic [NUM_PORTS*BANK_W-1:0] head_bank,
  input  logic [NUM_PORTS-1:0]        head_take
);

  localparam int REQUEST_W = ADDR_W + MASK_W + TAG_W;

  // ------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------
  function automatic logic [SET_W-1:0] set_fold(input logic [ADDR_W-1:0] addr);
    logic [SET_W-1:0] folded;
    folded = '0;
    for (int index = 2; index < ADDR_W; index++) begin
      folded[(index - 2) % SET_W] ^= addr[index];
    end
    return folded;
  endfunction

  // positions above the address width select 0
  function automatic logic address_bit(input logic [ADDR_W-1:0] addr, input logic [5:0] position);
    logic [63:0] padded;
    padded = 64'(addr);
    return padded[position];
  endfunction

  // ------------------------------------------------------------
  // Per-port buffer
  // ------------------------------------------------------------
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic [REQUEST_W-1:0] request;
    logic                 push;
    logic                 pop;
    logic                 head_full;
    logic                 second_full;
    logic                 head_full_next;
    logic                 second_full_next;
    logic                 head_clk;
    logic                 second_clk;
    logic [REQUEST_W-1:0] head_q;
    logic [REQUEST_W-1:0] second_q;
    logic [ADDR_W-1:0]    addr;

    assign request = {lk_tag[port*TAG_W +: TAG_W], lk_mask[port*MASK_W +: MASK_W], lk_addr[port*ADDR_W +: ADDR_W]};
    assign push    = lk_valid[port] & lk_ready[port];

    // the match stage may take an empty slot
    assign pop = head_take[port] & head_full;

    // occupancy
    assign head_full_next   = second_full | push | (head_full & ~pop);
    assign second_full_next = ~pop & (second_full | (head_full & push));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_full      <= 1'b0;
        second_full    <= 1'b0;
        lk_ready[port] <= 1'b0;
      end else begin
        head_full      <= head_full_next;
        second_full    <= second_full_next;
        lk_ready[port] <= ~second_full_next;
      end
    end

    // head register
    rdc_clock_gate u_head_gate (
      .clk     (clk),
      .en      (head_full | push),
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
      .en      (head_full & push),
      .test_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_q <= request;
    end

    // head fields
    assign addr = head_q[ADDR_W-1:0];

    assign head_valid[port]                  = head_full;
    assign head_addr[port*ADDR_W +: ADDR_W]  = addr;
    assign head_mask[port*MASK_W +: MASK_W]  = head_q[ADDR_W +: MASK_W];
    assign head_tag[port*TAG_W +: TAG_W]     = head_q[ADDR_W+MASK_W +: TAG_W];
    assign head_set[port*SET_W +: SET_W]     = set_fold(addr);
    assign head_bg[port*BG_W +: BG_W]        = {address_bit(addr, bgmap[6 +: 6]), address_bit(addr, bgmap[0 +: 6])};
    assign head_bank[port*BANK_W +: BANK_W]  = {address_bit(addr, bgmap[18 +: 6]), address_bit(addr, bgmap[12 +: 6])};
  end

endmodule
