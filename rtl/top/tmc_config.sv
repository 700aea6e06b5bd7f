// Configuration decode, register copies and delivery to the slices
// A word is taken only while no event is in flight, written into the top's
// copy one edge after the port register stage and sent to the slices in the
// same cycle as the trunk would carry a beat. SECTOR_k goes straight to slice k
// so that it applies to the next beat. Shared registers wait in the copy with
// a dirty bit and go to all slices one per cycle, and a delivery that meets a
// core reset is marked dirty again and repeated.
module tmc_config
  import tmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic [1:0]             word_valid,
  input  logic [1:0][7:0]        word_addr,
  input  logic [1:0][15:0]       word_data,
  input  logic                   event_open,
  input  logic                   trailer_sent,
  output logic [1:0]             drop,
  output logic [SLICES-1:0][20:0] bounds,
  output logic [SLICES-1:0]      slice_cfg_valid,
  output logic [7:0]             slice_cfg_addr,
  output logic [SLICES-1:0][15:0] slice_cfg_data
);

  localparam int SHARED = 37;
  localparam int WINDOW_FIRST = 4;
  localparam int MIN_INDEX = 36;

  // Bounds of the stored bins as {first, end, wrapped end}, so that routing
  // compares the bin without a modulo.
  function automatic logic [20:0] sector_bounds(input logic [6:0] lo, input logic [3:0] count);
    logic [3:0] owned;
    logic [6:0] first;
    logic [7:0] stop;
    logic [6:0] wrap;
    owned = (count > 4'd10) ? 4'd10 : count;
    first = (lo >= 7'd3) ? lo - 7'd3 : lo + 7'd77;
    stop = {1'b0, first} + 8'(owned) + 8'd6;
    wrap = (stop > 8'd80) ? 7'(stop - 8'd80) : 7'd0;
    if (lo > 7'd79) begin
      return '0;
    end
    return {first, stop[6:0], wrap};
  endfunction

  function automatic logic listed(input logic [7:0] addr);
    return (addr[7:3] == 5'b00000) || (addr[7:2] == 6'b000100) || (addr[7:5] == 3'b001) || (addr == ADDR_MIN_STATIONS);
  endfunction

  function automatic logic [5:0] shared_index(input logic [7:0] addr);
    if (addr[7:5] == 3'b001) begin
      return 6'(WINDOW_FIRST) + {1'b0, addr[4:0]};
    end
    if (addr == ADDR_MIN_STATIONS) begin
      return 6'(MIN_INDEX);
    end
    return {4'b0, addr[1:0]};
  endfunction

  logic [2:0]                     in_flight;
  logic                           idle;
  logic [1:0]                     accept;
  logic [1:0]                     pend_valid;
  logic [1:0][7:0]                pend_addr;
  logic [1:0][15:0]               pend_data;
  logic [1:0][20:0]               pend_bounds;
  logic [1:0]                     pend_sector;
  logic [1:0]                     pend_shared;
  logic [1:0][5:0]                pend_index;
  logic [SLICES-1:0][10:0]        sector_value;
  logic [SLICES-1:0][20:0]        sector_bounds_q;
  logic [SLICES-1:0]              sector_dirty;
  logic [SLICES-1:0]              sector_sent;
  logic [SLICES-1:0]              direct;
  logic [SLICES-1:0]              sector_send;
  logic                           any_sector;
  logic [3:0][7:0]                coef;
  logic [31:0][4:0]               window;
  logic [2:0]                     min_stations;
  logic [SHARED-1:0]              shared_dirty;
  logic [SHARED-1:0]              shared_commit;
  logic                           shared_send;
  logic [5:0]                     pick;
  logic [7:0]                     pick_addr;
  logic [15:0]                    pick_data;
  logic                           shared_sent;
  logic [5:0]                     shared_sent_index;
  logic [SLICES-1:0]              send_valid;
  logic [7:0]                     send_addr;
  logic [SLICES-1:0][15:0]        send_data;
  logic [SLICES-1:0]              sector_held;
  logic                           shared_held;
  logic [5:0]                     shared_held_index;

  // events in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (event_open && !trailer_sent && in_flight != 3'd7) begin
      in_flight <= in_flight + 3'd1;
    end else if (trailer_sent && !event_open && in_flight != 3'd0) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // acceptance
  assign idle = (in_flight == 3'd0);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      accept[t] = word_valid[t] && idle && listed(word_addr[t]);
      drop[t] = word_valid[t] && !idle;
    end
  end

  // words taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
    end else begin
      pend_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (accept[t]) begin
        pend_addr[t] <= word_addr[t];
        pend_data[t] <= word_data[t];
        pend_bounds[t] <= sector_bounds(word_data[t][6:0], word_data[t][11:8]);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      pend_sector[t] = pend_valid[t] && (pend_addr[t][7:3] == 5'b00000);
      pend_shared[t] = pend_valid[t] && (pend_addr[t][7:3] != 5'b00000);
      pend_index[t] = shared_index(pend_addr[t]);
    end
  end

  // sector copies, written only outside a core reset
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        sector_value[k] <= {4'd10, 7'(10 * k)};
        sector_bounds_q[k] <= sector_bounds(7'(10 * k), 4'd10);
      end
    end else if (rst_n) begin
      for (int t = 0; t < 2; t++) begin
        if (pend_sector[t]) begin
          sector_value[pend_addr[t][2:0]] <= {pend_data[t][11:8], pend_data[t][6:0]};
          sector_bounds_q[pend_addr[t][2:0]] <= pend_bounds[t];
        end
      end
    end
  end

  // Routing reads the registered bounds only. A sector write lands one cycle
  // after its word, which the 64-cycle configuration gap covers, and keeps the
  // configuration decode off the route decision path.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      bounds[k] = sector_bounds_q[k];
      direct[k] = 1'b0;
      for (int t = 0; t < 2; t++) begin
        if (pend_sector[t] && pend_addr[t][2:0] == 3'(k)) begin
          direct[k] = 1'b1;
        end
      end
    end
  end

  // shared copies
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        coef[s] <= 8'(20 * (s + 1));
      end
      for (int i = 0; i < 32; i++) begin
        window[i] <= 5'd16;
      end
      min_stations <= 3'd2;
    end else if (rst_n) begin
      for (int t = 0; t < 2; t++) begin
        if (pend_shared[t]) begin
          if (pend_addr[t][7:5] == 3'b001) begin
            window[pend_addr[t][4:0]] <= pend_data[t][4:0];
          end else if (pend_addr[t] == ADDR_MIN_STATIONS) begin
            min_stations <= pend_data[t][2:0];
          end else begin
            coef[pend_addr[t][1:0]] <= pend_data[t][7:0];
          end
        end
      end
    end
  end

  // delivery
  // SECTOR writes go out at once, and a shared word only in a cycle without one.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      sector_send[k] = direct[k] || sector_dirty[k];
    end
  end

  assign any_sector = |sector_send;

  always_comb begin
    pick = '0;
    for (int i = SHARED - 1; i >= 0; i--) begin
      if (shared_dirty[i]) begin
        pick = 6'(i);
      end
    end
  end

  assign shared_send = rst_n && !any_sector && (|shared_dirty);

  always_comb begin
    if (pick == 6'(MIN_INDEX)) begin
      pick_addr = ADDR_MIN_STATIONS;
      pick_data = {13'b0, min_stations};
    end else if (pick >= 6'(WINDOW_FIRST)) begin
      pick_addr = ADDR_WINDOW + {3'b0, 5'(pick - 6'(WINDOW_FIRST))};
      pick_data = {11'b0, window[5'(pick - 6'(WINDOW_FIRST))]};
    end else begin
      pick_addr = ADDR_COEF + {6'b0, pick[1:0]};
      pick_data = {8'b0, coef[pick[1:0]]};
    end
  end

  always_comb begin
    send_addr = any_sector ? ADDR_SECTOR : pick_addr;
    for (int k = 0; k < SLICES; k++) begin
      send_valid[k] = sector_send[k] || shared_send;
      send_data[k] = pick_data;
      if (sector_send[k]) begin
        send_data[k] = {4'b0, sector_value[k][10:7], 1'b0, sector_value[k][6:0]};
      end
      for (int t = 0; t < 2; t++) begin
        if (pend_sector[t] && pend_addr[t][2:0] == 3'(k)) begin
          send_data[k] = {4'b0, pend_data[t][11:8], 1'b0, pend_data[t][6:0]};
        end
      end
    end
  end

  // Registered toward the trunks: the delivery decode and the wire to the
  // stations do not fit one cycle together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cfg_valid <= '0;
    end else begin
      slice_cfg_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_cfg_addr <= send_addr;
    slice_cfg_data <= send_data;
  end

  // deliveries in the trunk, repeated when a core reset meets them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_sent <= '0;
      shared_sent <= 1'b0;
      sector_held <= '0;
      shared_held <= 1'b0;
    end else begin
      sector_sent <= sector_send;
      shared_sent <= shared_send;
      sector_held <= sector_sent;
      shared_held <= shared_sent;
    end
  end

  always_ff @(posedge clk) begin
    shared_sent_index <= pick;
    shared_held_index <= shared_sent_index;
  end

  always_comb begin
    for (int i = 0; i < SHARED; i++) begin
      shared_commit[i] = rst_n && ((pend_shared[0] && pend_index[0] == 6'(i)) || (pend_shared[1] && pend_index[1] == 6'(i)));
    end
  end

  // The slices are identical and cannot hold their own sector defaults, so a
  // cold reset marks every SECTOR copy dirty and the defaults go out as soon
  // as the core reset ends.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      sector_dirty <= '1;
      shared_dirty <= '0;
    end else begin
      sector_dirty <= rst_n ? '0 : (sector_dirty | sector_sent | sector_held);
      for (int i = 0; i < SHARED; i++) begin
        shared_dirty[i] <= (shared_dirty[i] && !(shared_send && pick == 6'(i)))
                           || shared_commit[i]
                           || (!rst_n && shared_sent && shared_sent_index == 6'(i))
                           || (!rst_n && shared_held && shared_held_index == 6'(i));
      end
    end
  end

endmodule
