// West ingress: port registers, framing, track IDs and the route decision
// Every west input is registered, then one cycle decides for each beat and
// track the slices that store it and registers the result for the trunks.
// Configuration words are taken out on the way, and the per-event error
// counts are handed to the east end when an event closes.
module tmc_ingress
  import tmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_rst_n,
  input  logic [3:0]               stub_valid,
  input  logic [3:0]               stub_first,
  input  logic [3:0]               stub_last,
  input  logic [3:0][63:0]         stub_data,
  input  logic [1:0]               track_valid,
  input  logic [1:0]               track_first,
  input  logic [1:0]               track_last,
  input  logic [1:0][63:0]         track_data,
  input  logic                     trailer_sent,
  output logic                     event_first,
  output logic                     event_done,
  output logic [SLICES-1:0][3:0]   route_stub_valid,
  output logic [3:0][63:0]         route_stub_data,
  output logic [SLICES-1:0][1:0]   route_track_valid,
  output logic [1:0][63:0]         route_track_data,
  output logic [1:0][7:0]          route_track_id,
  output logic [SLICES-1:0]        cfg_valid,
  output logic [7:0]               cfg_addr,
  output logic [SLICES-1:0][15:0]  cfg_data,
  output logic                     count_push,
  output logic [31:0]              count_data
);

  function automatic logic stored(input logic [6:0] bin, input logic [20:0] bounds);
    return (bin < 7'(NUM_BINS)) && (((bin >= bounds[20:14]) && (bin < bounds[13:7])) || (bin < bounds[6:0]));
  endfunction

  logic [3:0]                  port_stub_valid;
  logic [3:0]                  port_stub_first;
  logic [3:0]                  port_stub_last;
  logic [3:0][63:0]            port_stub_data;
  logic [1:0]                  port_track_valid;
  logic [1:0]                  port_track_first;
  logic [1:0]                  port_track_last;
  logic [1:0][63:0]            port_track_data;
  logic [1:0]                  config_word;
  logic [1:0]                  track_word;
  logic [5:0]                  accept;
  logic                        opening;
  logic                        closing;
  logic [2:0]                  framing_step;
  logic [3:0][6:0]             beat_bin;
  logic [3:0]                  beat_live;
  logic [3:0]                  mixed;
  logic [3:0]                  order_error;
  logic [3:0][63:0]            beat_data;
  logic [2:0]                  order_step;
  logic [1:0][6:0]             track_bin;
  logic [1:0]                  track_live;
  logic [8:0]                  track_count;
  logic [8:0]                  id_base;
  logic [1:0][8:0]             track_id;
  logic [1:0]                  id_overflow;
  logic [9:0]                  track_total;
  logic [SLICES-1:0][20:0]     bounds;
  logic [1:0]                  config_drop;
  logic [SLICES-1:0][3:0]      stub_select;
  logic [SLICES-1:0][1:0]      track_select;
  logic [7:0]                  framing_count;
  logic [7:0]                  order_count;
  logic [7:0]                  track_id_count;
  logic [7:0]                  config_count;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_stub_valid <= '0;
      port_track_valid <= '0;
    end else begin
      port_stub_valid <= stub_valid;
      port_track_valid <= track_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_stub_first <= stub_first;
    port_stub_last <= stub_last;
    port_stub_data <= stub_data;
    port_track_first <= track_first;
    port_track_last <= track_last;
    port_track_data <= track_data;
  end

  // word kinds on the track streams
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      config_word[t] = port_track_valid[t] && (port_track_data[t][63:62] == 2'b01);
      track_word[t] = (port_track_data[t][63:62] == 2'b10);
    end
  end

  // framing
  tmc_framing u_framing (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  ({port_track_valid & ~config_word, port_stub_valid}),
    .beat_first  ({port_track_first, port_stub_first}),
    .beat_last   ({port_track_last, port_stub_last}),
    .accept      (accept),
    .event_first (opening),
    .event_done  (closing),
    .error_count (framing_step)
  );

  // stub beats and the ordering check
  always_comb begin
    order_step = '0;
    for (int s = 0; s < STATIONS; s++) begin
      beat_bin[s] = port_stub_data[s][STUB_VALID] ? port_stub_data[s][30:24] : port_stub_data[s][62:56];
      beat_live[s] = accept[s] && (port_stub_data[s][STUB_VALID] || port_stub_data[s][32 + STUB_VALID]);
      mixed[s] = port_stub_data[s][STUB_VALID] && port_stub_data[s][32 + STUB_VALID] && (port_stub_data[s][30:24] != port_stub_data[s][62:56]);
      order_error[s] = accept[s] && mixed[s];
      order_step = order_step + 3'(order_error[s]);
      beat_data[s] = port_stub_data[s];
      beat_data[s][32 + STUB_VALID] = port_stub_data[s][32 + STUB_VALID] && !mixed[s];
    end
  end

  // track IDs in arrival order, track0 first
  assign id_base = opening ? 9'd0 : track_count;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      track_bin[t] = port_track_data[t][61:55];
      track_live[t] = accept[4 + t] && track_word[t];
    end
    track_id[0] = id_base;
    track_id[1] = id_base + 9'(track_live[0]);
    for (int t = 0; t < 2; t++) begin
      id_overflow[t] = track_live[t] && track_id[t][8];
    end
  end

  assign track_total = {1'b0, id_base} + 10'(track_live[0]) + 10'(track_live[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_count <= '0;
    end else if (track_total > 10'd256) begin
      track_count <= 9'd256;
    end else begin
      track_count <= track_total[8:0];
    end
  end

  // configuration
  tmc_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .word_valid      (config_word),
    .word_addr       ({port_track_data[1][61:54], port_track_data[0][61:54]}),
    .word_data       ({port_track_data[1][15:0], port_track_data[0][15:0]}),
    .event_open      (opening),
    .trailer_sent    (trailer_sent),
    .drop            (config_drop),
    .bounds          (bounds),
    .slice_cfg_valid (cfg_valid),
    .slice_cfg_addr  (cfg_addr),
    .slice_cfg_data  (cfg_data)
  );

  // route decision
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int s = 0; s < STATIONS; s++) begin
        stub_select[k][s] = beat_live[s] && stored(beat_bin[s], bounds[k]);
      end
      for (int t = 0; t < 2; t++) begin
        track_select[k][t] = track_live[t] && !track_id[t][8] && stored(track_bin[t], bounds[k]);
      end
    end
  end

  // route registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first <= 1'b0;
      event_done <= 1'b0;
      route_stub_valid <= '0;
      route_track_valid <= '0;
    end else begin
      event_first <= opening;
      event_done <= closing;
      route_stub_valid <= stub_select;
      route_track_valid <= track_select;
    end
  end

  always_ff @(posedge clk) begin
    route_stub_data <= beat_data;
    route_track_data <= port_track_data;
    route_track_id[0] <= track_id[0][7:0];
    route_track_id[1] <= track_id[1][7:0];
  end

  // error counts per event
  tmc_event_count #(
    .STEP_W (3)
  ) u_count_framing (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (framing_step),
    .close    (closing),
    .snapshot (framing_count)
  );

  tmc_event_count #(
    .STEP_W (3)
  ) u_count_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (order_step),
    .close    (closing),
    .snapshot (order_count)
  );

  tmc_event_count #(
    .STEP_W (2)
  ) u_count_track_id (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (2'(id_overflow[0]) + 2'(id_overflow[1])),
    .close    (closing),
    .snapshot (track_id_count)
  );

  tmc_event_count #(
    .STEP_W (2)
  ) u_count_config (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (2'(config_drop[0]) + 2'(config_drop[1])),
    .close    (closing),
    .snapshot (config_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_push <= 1'b0;
    end else begin
      count_push <= closing;
    end
  end

  assign count_data = {config_count, track_id_count, order_count, framing_count};

endmodule
