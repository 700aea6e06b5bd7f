// Configuration registers of a slice, kept over a core reset
module tmc_slice_config
  import tmc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    cfg_rst_n,
  input  logic                                    write_valid,
  input  logic [7:0]                              write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_DATA_W-1:0]                   write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                              sector_offset,
  output logic [3:0]                              sector_count,
  output logic                                    sector_enable,
  output logic [STATIONS-1:0][7:0]                coefficient,
  output logic [STATIONS-1:0][7:0][WINDOW_W-1:0]  window,
  output logic [2:0]                              min_stations
);

  logic sector_write;
  logic coefficient_write;
  logic window_write;
  logic min_stations_write;

  assign sector_write = write_valid && (write_address == ADDR_SECTOR);
  assign coefficient_write = write_valid && (write_address[7:2] == ADDR_COEF[7:2]);
  assign window_write = write_valid && (write_address[7:5] == ADDR_WINDOW[7:5]);
  assign min_stations_write = write_valid && (write_address == ADDR_MIN_STATIONS);

  // sector, stored as the offset from global to local bin
  // The local bin of global bin b is (b - lo + 3) mod 80, which equals
  // (b - lo + 3) mod 16 for every stored bin because 80 is a multiple of 16.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      sector_offset <= 4'd3;
      sector_count <= 4'd10;
      sector_enable <= 1'b1;
    end else if (sector_write) begin
      sector_offset <= 4'd3 - write_data[3:0];
      sector_count <= (write_data[11:8] > 4'd10) ? 4'd10 : write_data[11:8];
      sector_enable <= (write_data[6:0] < 7'(NUM_BINS));
    end
  end

  // projection coefficients
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      coefficient[0] <= 8'd20;
      coefficient[1] <= 8'd40;
      coefficient[2] <= 8'd60;
      coefficient[3] <= 8'd80;
    end else if (coefficient_write) begin
      coefficient[write_address[1:0]] <= write_data[7:0];
    end
  end

  // window half-widths
  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    for (genvar p = 0; p < 8; p++) begin : g_pt
      logic [WINDOW_W-1:0] width;

      always_ff @(posedge clk) begin
        if (!cfg_rst_n) begin
          width <= 5'd16;
        end else if (window_write && (write_address[4:0] == 5'(8 * s + p))) begin
          width <= (write_data[4:0] > 5'd16) ? 5'd16 : write_data[4:0];
        end
      end

      assign window[s][p] = width;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      min_stations <= 3'd2;
    end else if (min_stations_write) begin
      min_stations <= (write_data[2:0] > 3'd4) ? 3'd4 : write_data[2:0];
    end
  end

endmodule
