// Behavioural model of the PLL for simulation
`timescale 1ns/1ps

module tmc_pll (
  input        ref_clk,
  input        reset_n,
  output logic clk_out,
  output logic lock
);

  localparam realtime HALF_PERIOD = 0.499;
  localparam int LOCK_EDGES = 4;

  int edges;

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
  end

  // lock falls at once
  always @(negedge reset_n) begin
    lock = 1'b0;
  end

  // lock after four reference edges, then run until lock falls
  // The clock starts half a period after lock, so that its first rising edge
  // never coincides with the release of the lock synchronizer.
  initial begin
    forever begin
      wait (reset_n === 1'b1);
      edges = 0;
      while (reset_n === 1'b1 && edges < LOCK_EDGES) begin
        @(posedge ref_clk or negedge reset_n);
        if (reset_n === 1'b1) begin
          edges = edges + 1;
        end
      end
      if (reset_n === 1'b1) begin
        lock = 1'b1;
        #(HALF_PERIOD);
        while (lock) begin
          clk_out = 1'b1;
          #(HALF_PERIOD);
          clk_out = 1'b0;
          #(HALF_PERIOD);
        end
      end
    end
  end

endmodule
