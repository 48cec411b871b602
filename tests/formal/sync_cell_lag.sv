// ============================================================================
// sync_cell_lag.sv
// Synchronizer for the proofs, output late by one sample at will
// ============================================================================

// Stands in for rtl/sync_cell.sv. Metastability in the first stage, or skew
// between the paths of bits that change together, lets one bit arrive a
// sample after its neighbours. The proof picks at every edge, for every
// cell on its own, whether the output shows the last stage or the one after.
module sync_cell #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES:0] stage;
  logic            late;
  logic            late_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {(STAGES + 1){RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-1:0], d};
    end
  end

  // late_next is left undriven, so the proof chooses it freely.
  always_ff @(posedge clk) begin
    late <= late_next;
  end

  assign q = late ? stage[STAGES] : stage[STAGES-1];

endmodule
