// ============================================================
// rdc_return_stubs.sv : stand-ins for the pick proof
// ============================================================
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  assign rd_out = wd_in ^ {250'd0, addr_in} ^ {255'd0, ce_in & we_in};

endmodule
