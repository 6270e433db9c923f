// ============================================================
// rdc_reset.sv : reset synchronizers and partition reset pipeline
// ============================================================
module rdc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic test_mode,

  output logic core_rst_n,
  output logic chan_rst_n,
  output logic admit,
  output logic run,
  output logic apb_rst_n
);

  logic core_sync;
  logic core_source;
  logic core_stage;
  logic chan_stage;
  logic apb_sync;
  logic apb_source;
  logic apb_stage;

  // ------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------
  rdc_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync)
  );

  // shift mode takes the pin
  assign core_source = test_mode ? rst_n : core_sync;

  // The two plain flops re-time the assertion too, so every register
  // behind them sees a fully synchronous reset.
  always_ff @(posedge clk) begin
    core_stage <= core_source;
    core_rst_n <= core_stage;
  end

  // ------------------------------------------------------------
  // Partition reset pipeline
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    chan_stage <= core_rst_n;
    chan_rst_n <= chan_stage;
  end

  // Admit rises on the edge where the partitions register their own reset
  // release, and cl_req_ready follows it. Run rises with cl_req_ready, so a
  // beat sampled on that edge or earlier is ignored.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      admit <= 1'b0;
      run   <= 1'b0;
    end else begin
      admit <= chan_rst_n;
      run   <= admit;
    end
  end

  // ------------------------------------------------------------
  // APB reset
  // ------------------------------------------------------------
  rdc_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (1'b1),
    .q     (apb_sync)
  );

  assign apb_source = test_mode ? apb_presetn : apb_sync;

  always_ff @(posedge apb_pclk) begin
    apb_stage <= apb_source;
    apb_rst_n <= apb_stage;
  end

endmodule
