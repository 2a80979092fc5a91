// ============================================================================
// release_skid.sv : registered ready between a filter and the store
// ============================================================================
module release_skid
  import rcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [REL_W-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [REL_W-1:0] out_data
);

  // A word passes straight through while the store takes it. A word that the
  // store refuses is held here, and the filter is stopped from the next cycle
  // on, so the filter never sees the store's ready in the cycle it is made.
  logic             held_valid;
  logic [REL_W-1:0] held_data;

  assign in_ready  = ~held_valid;
  assign out_valid = held_valid | in_valid;
  assign out_data  = held_valid ? held_data : in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_data  <= '0;
    end else if (held_valid) begin
      if (out_ready) begin
        held_valid <= 1'b0;
      end
    end else if (in_valid && !out_ready) begin
      held_valid <= 1'b1;
      held_data  <= in_data;
    end
  end

endmodule
