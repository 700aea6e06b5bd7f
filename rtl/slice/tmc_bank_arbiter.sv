// Read arbiter of one stub bank. The lane that holds the bank's time slot is
// granted whenever it asks, otherwise the next asking lane in round-robin order.
module tmc_bank_arbiter #(
  parameter int LANES = 4,
  parameter int STATION = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            window,
  input  logic                  search_half,
  input  logic [LANES-1:0]      request,
  input  logic [LANES-1:0][4:0] address,
  output logic [LANES-1:0]      grant,
  output logic                  read_enable,
  output logic [5:0]            read_address
);

  logic [1:0] owner;
  logic [1:0] last;
  logic [1:0] chosen;
  logic       any;

  assign owner = 2'(STATION) - window;

  always_comb begin
    chosen = last;
    any = 1'b0;
    for (int step = LANES; step >= 1; step--) begin
      if (request[(int'(last) + step) % LANES]) begin
        chosen = 2'((int'(last) + step) % LANES);
        any = 1'b1;
      end
    end
    if ((int'(owner) < LANES) && request[int'(owner) % LANES]) begin
      chosen = owner;
    end
  end

  always_comb begin
    grant = '0;
    grant[int'(chosen) % LANES] = any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
      read_enable <= 1'b0;
    end else begin
      if (any) begin
        last <= chosen;
      end
      read_enable <= any;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {search_half, address[int'(chosen) % LANES]};
  end

endmodule
