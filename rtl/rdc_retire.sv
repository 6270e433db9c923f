// ============================================================
// rdc_retire.sv : return register for close, read and free
// ============================================================
module rdc_retire
  import rdc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // return interface
  input  logic               ret_close_valid,
  input  logic [ENTRY_W-1:0] ret_close_entry,
  input  logic               ret_read_valid,
  input  logic [ENTRY_W-1:0] ret_read_entry,
  input  logic               ret_free_valid,
  input  logic [ENTRY_W-1:0] ret_free_entry,

  // toward the loop
  output logic               close_valid,
  output logic [ENTRY_W-1:0] close_entry,
  output logic               free_valid,
  output logic [ENTRY_W-1:0] free_entry,

  // toward the waiter lists
  output logic               read_valid,
  output logic [ENTRY_W-1:0] read_entry
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_entry <= '0;
      read_valid  <= 1'b0;
      read_entry  <= '0;
      free_valid  <= 1'b0;
      free_entry  <= '0;
    end else begin
      close_valid <= ret_close_valid;
      close_entry <= ret_close_entry;
      read_valid  <= ret_read_valid;
      read_entry  <= ret_read_entry;
      free_valid  <= ret_free_valid;
      free_entry  <= ret_free_entry;
    end
  end

endmodule
