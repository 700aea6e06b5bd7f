// Input trunk station for one row of four slices
module tmc_trunk (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  event_first,
  input  logic                  event_done,
  input  logic [3:0][3:0]       stub_valid,
  input  logic [3:0][63:0]      stub_data,
  input  logic [3:0][1:0]       track_valid,
  input  logic [1:0][63:0]      track_data,
  input  logic [1:0][7:0]       track_id,
  input  logic [3:0]            cfg_valid,
  input  logic [7:0]            cfg_addr,
  input  logic [3:0][15:0]      cfg_data,
  output logic                  slice_event_first,
  output logic                  slice_event_done,
  output logic [3:0][3:0]       slice_stub_valid,
  output logic [255:0]          slice_stub_data,
  output logic [3:0][1:0]       slice_track_valid,
  output logic [127:0]          slice_track_data,
  output logic [15:0]           slice_track_id,
  output logic [3:0]            slice_cfg_valid,
  output logic [7:0]            slice_cfg_addr,
  output logic [3:0][15:0]      slice_cfg_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_event_first <= 1'b0;
      slice_event_done <= 1'b0;
      slice_stub_valid <= '0;
      slice_track_valid <= '0;
      slice_cfg_valid <= '0;
    end else begin
      slice_event_first <= event_first;
      slice_event_done <= event_done;
      slice_stub_valid <= stub_valid;
      slice_track_valid <= track_valid;
      slice_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_stub_data <= stub_data;
    slice_track_data <= track_data;
    slice_track_id <= track_id;
    slice_cfg_addr <= cfg_addr;
    slice_cfg_data <= cfg_data;
  end

endmodule
