// Slice stand-in for the reset check: res_valid is held in a flop that no
// reset reaches, so it stays unknown. res_end is reset.
module tmc_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         in_event_first,
  input  logic         in_event_done,
  input  logic [3:0]   in_stub_valid,
  input  logic [255:0] in_stub_data,
  input  logic [1:0]   in_track_valid,
  input  logic [127:0] in_track_data,
  input  logic [15:0]  in_track_id,
  input  logic         in_cfg_valid,
  input  logic [7:0]   in_cfg_addr,
  input  logic [15:0]  in_cfg_data,
  output logic         res_valid,
  output logic         res_end,
  output logic [127:0] res_data,
  input  logic         res_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  always_ff @(posedge clk) begin
    res_valid <= res_valid && res_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_end <= 1'b0;
    end else begin
      res_end <= res_valid && in_event_done;
    end
  end

  assign res_data = '0;
  assign scan_out = scan_in;

endmodule
