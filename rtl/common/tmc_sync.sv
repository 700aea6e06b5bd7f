// Three-stage synchronizer without a clear
module tmc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], d};
  end

  assign q = stage[2];

endmodule
