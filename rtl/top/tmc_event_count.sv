// Saturating per-event error counter with a snapshot at event close
module tmc_event_count #(
  parameter int STEP_W = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STEP_W-1:0] step,
  input  logic              close,
  output logic [7:0]        snapshot
);

  logic [7:0] count;
  logic [8:0] sum;
  logic [7:0] total;

  assign sum = {1'b0, count} + 9'(step);
  assign total = sum[8] ? 8'hff : sum[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (close) begin
      count <= '0;
    end else begin
      count <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      snapshot <= total;
    end
  end

endmodule
