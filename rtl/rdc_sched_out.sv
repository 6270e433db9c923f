// ============================================================
// rdc_sched_out.sv : scheduler output buffers per bank-group queue
// ============================================================
module rdc_sched_out
  import rdc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // partition queues, queue q = 4c+g
  input  logic [NUM_CHANS*NUM_BG-1:0]            bq_valid,
  output logic [NUM_CHANS*NUM_BG-1:0]            bq_ready,
  input  logic [NUM_CHANS*NUM_BG*QWORD_W-1:0]    bq_data,

  // scheduler
  output logic [NUM_CHANS*NUM_BG-1:0]            sch_valid,
  input  logic [NUM_CHANS*NUM_BG-1:0]            sch_ready,
  output logic [NUM_CHANS*NUM_BG*QWORD_W-1:0]    sch_data
);

  localparam int QUEUES = NUM_CHANS * NUM_BG;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic               push;
    logic               pop;
    logic               head_full;
    logic               second_full;
    logic               head_full_next;
    logic               second_full_next;
    logic               buffer_clk;
    logic [QWORD_W-1:0] word;
    logic [QWORD_W-1:0] head_q;
    logic [QWORD_W-1:0] second_q;

    assign word = bq_data[queue*QWORD_W +: QWORD_W];
    assign push = bq_valid[queue] & bq_ready[queue];
    assign pop  = head_full & sch_ready[queue];

    // occupancy and ready
    assign head_full_next   = second_full | push | (head_full & ~pop);
    assign second_full_next = ~pop & (second_full | (head_full & push));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_full       <= 1'b0;
        second_full     <= 1'b0;
        bq_ready[queue] <= 1'b0;
      end else begin
        head_full       <= head_full_next;
        second_full     <= second_full_next;
        bq_ready[queue] <= ~second_full_next;
      end
    end

    // buffer words
    rdc_clock_gate u_buffer_gate (
      .clk     (clk),
      .en      (push | pop),
      .test_en (scan_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (!head_full || pop) begin
        head_q <= second_full ? second_q : word;
      end
      if (push && head_full && !pop) begin
        second_q <= word;
      end
    end

    assign sch_valid[queue]                    = head_full;
    assign sch_data[queue*QWORD_W +: QWORD_W]  = head_q;
  end

endmodule
