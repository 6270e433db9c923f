// ============================================================
// rdc_match_alloc.sv : free ways and queue room per lookup
// ============================================================
module rdc_match_alloc
  import rdc_pkg::*;
(
  input  logic [NUM_PORTS-1:0]                want,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] same_set,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] same_bg,
  input  logic [NUM_PORTS-1:0][WAYS-1:0]      way_valid,
  input  logic [NUM_PORTS-1:0][2:0]           room,
  output logic [NUM_PORTS-1:0]                alloc,
  output logic [NUM_PORTS-1:0][1:0]           alloc_way
);

  localparam int SUBSETS = 1 << NUM_PORTS;

  function automatic logic [2:0] ones(logic [NUM_PORTS-1:0] bits);
    logic [2:0] sum;
    sum = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      sum = sum + 3'(bits[i]);
    end
    return sum;
  endfunction

  // way of the n-th free entry, counted from way 0
  function automatic logic [1:0] nth_free(logic [WAYS-1:0] valid, logic [2:0] n);
    logic [2:0] seen;
    logic [1:0] way;
    seen = '0;
    way  = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (!valid[w] && seen == n) begin
        way = 2'(w);
      end
      seen = seen + 3'(!valid[w]);
    end
    return way;
  endfunction

  // Each subset of the lookups is tried as the allocations of the cycle. A
  // lookup fits when its set and bank group still have room after the tried
  // allocations ahead of it. The subset that agrees with the fits of every
  // wanting lookup is the sequential outcome, so the wants, which come late
  // in the cycle, only select among results built from registers.
  logic [SUBSETS-1:0][NUM_PORTS-1:0]      fits;
  logic [SUBSETS-1:0][NUM_PORTS-1:0][1:0] fit_way;
  logic [SUBSETS-1:0][NUM_PORTS-1:0]      grant;
  logic [SUBSETS-1:0][NUM_PORTS-1:0][1:0] grant_way;
  logic [SUBSETS-1:0][SUBSETS-1:0]        agree;

  always_comb begin
    for (int s = 0; s < SUBSETS; s++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        fits[s][k]    = (ones(s[NUM_PORTS-1:0] & ahead[k] & same_set[k]) < ones(~way_valid[k])) & (ones(s[NUM_PORTS-1:0] & ahead[k] & same_bg[k]) < room[k]);
        fit_way[s][k] = nth_free(way_valid[k], ones(s[NUM_PORTS-1:0] & ahead[k] & same_set[k]));
      end
    end
    for (int c = 0; c < SUBSETS; c++) begin
      grant[c]     = '0;
      grant_way[c] = '0;
      for (int s = 0; s < SUBSETS; s++) begin
        agree[c][s]  = ((s[NUM_PORTS-1:0] & ~c[NUM_PORTS-1:0]) == '0) & (((s[NUM_PORTS-1:0] ^ fits[s]) & c[NUM_PORTS-1:0]) == '0);
        grant[c]     = grant[c] | ({NUM_PORTS{agree[c][s]}} & s[NUM_PORTS-1:0]);
        grant_way[c] = grant_way[c] | ({2 * NUM_PORTS{agree[c][s]}} & fit_way[s]);
      end
    end
  end

  assign alloc     = grant[want];
  assign alloc_way = grant_way[want];

endmodule
