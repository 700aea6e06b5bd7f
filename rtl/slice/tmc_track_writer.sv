// Track writer: numbers the slice's tracks of an event, queues them and
// writes one per cycle into the track buffer at the slot of its arrival order.
// Both track streams can deliver in one cycle, so the queue grows by one per
// such cycle. When the queue is empty the first track of a cycle goes straight
// to the head register, which keeps the worst burst within 32 entries.
module tmc_track_writer
  import tmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [1:0]                  track_valid,
  input  logic [1:0][PHI_W-1:0]       track_phi,
  input  logic [1:0][TRACK_CURV_W-1:0] track_curvature,
  input  logic [1:0][TRACK_PT_W-1:0]  track_pt,
  input  logic [1:0][TRACK_ID_W-1:0]  track_id,
  input  logic                        beat_accept,
  input  logic                        beat_half,
  input  logic                        event_first,
  input  logic [3:0]                  sector_offset,
  input  logic [3:0]                  sector_count,
  input  logic                        sector_enable,
  output logic [5:0]                  closed_tracks,
  output logic [1:0]                  overflow,
  output logic                        write_enable,
  output logic [5:0]                  write_address,
  output logic [63:0]                 write_data
);

  // queue entry: half, slot, ID, phi, curvature, pt bin
  localparam int QUEUE_ENTRY_W = 1 + 5 + TRACK_ID_W + PHI_W + TRACK_CURV_W + TRACK_PT_W;

  logic [5:0]         slot_count;
  logic [5:0]         slot_base;
  logic [5:0]         slot_second;
  logic               accept_first;
  logic               accept_second;
  logic               arrival_first;
  logic               arrival_second;
  logic [QUEUE_ENTRY_W-1:0] entry_first;
  logic [QUEUE_ENTRY_W-1:0] entry_second;

  logic [QUEUE_ENTRY_W-1:0] queue [TRACKS_PER_SLICE];
  logic [4:0]         write_pointer;
  logic [4:0]         read_pointer;
  logic [5:0]         used;
  logic               bypass;
  logic [1:0]         push_count;
  logic [1:0]         store_count;
  logic [QUEUE_ENTRY_W-1:0] store_first;
  logic [QUEUE_ENTRY_W-1:0] store_second;
  logic               pop;
  logic               head_valid;
  logic [QUEUE_ENTRY_W-1:0] head;

  // slot numbering
  assign slot_base = event_first ? 6'd0 : slot_count;
  assign accept_first = beat_accept && track_valid[0] && (slot_base < 6'd32);
  assign slot_second = slot_base + {5'd0, accept_first};
  assign accept_second = beat_accept && track_valid[1] && (slot_second < 6'd32);
  assign overflow[0] = beat_accept && track_valid[0] && !accept_first;
  assign overflow[1] = beat_accept && track_valid[1] && !accept_second;
  assign closed_tracks = event_first ? slot_count : (slot_second + {5'd0, accept_second});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (beat_accept) begin
      slot_count <= slot_second + {5'd0, accept_second};
    end
  end

  // arrival register in front of the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_first <= 1'b0;
      arrival_second <= 1'b0;
    end else begin
      arrival_first <= accept_first;
      arrival_second <= accept_second;
    end
  end

  always_ff @(posedge clk) begin
    entry_first <= {beat_half, slot_base[4:0], track_id[0], track_phi[0], track_curvature[0], track_pt[0]};
    entry_second <= {beat_half, slot_second[4:0], track_id[1], track_phi[1], track_curvature[1], track_pt[1]};
  end

  // queue pointers
  assign push_count = {1'b0, arrival_first} + {1'b0, arrival_second};
  assign bypass = (used == 6'd0) && (push_count != 2'd0);
  assign pop = (used != 6'd0);
  assign store_count = bypass ? (push_count - 2'd1) : push_count;
  assign store_first = (arrival_first && !bypass) ? entry_first : entry_second;
  assign store_second = entry_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, store_count};
      read_pointer <= read_pointer + {4'd0, pop};
      used <= used + {4'd0, store_count} - {5'd0, pop};
    end
  end

  // queue storage, one clock gate per entry
  for (genvar i = 0; i < TRACKS_PER_SLICE; i++) begin : g_entry
    logic                     load_first;
    logic                     load_second;
    logic                     entry_clk;
    logic [QUEUE_ENTRY_W-1:0] stored;

    assign load_first = (store_count != 2'd0) && (write_pointer == 5'(i));
    assign load_second = (store_count == 2'd2) && (write_pointer + 5'd1 == 5'(i));

    tmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_first || load_second),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= load_first ? store_first : store_second;
    end

    assign queue[i] = stored;
  end

  assign head_valid = pop || bypass;
  assign head = pop ? queue[read_pointer] : (arrival_first ? entry_first : entry_second);

  // head register, then the track buffer word
  logic                    head_stage_valid;
  logic [QUEUE_ENTRY_W-1:0] head_stage;
  logic                    head_half;
  logic [4:0]              head_slot;
  logic [TRACK_ID_W-1:0]   head_id;
  logic [PHI_W-1:0]        head_phi;
  logic [TRACK_CURV_W-1:0] head_curvature;
  logic [TRACK_PT_W-1:0]   head_pt;
  logic [3:0]              head_local_bin;
  logic                    head_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stage_valid <= 1'b0;
    end else begin
      head_stage_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_stage <= head;
  end

  assign {head_half, head_slot, head_id, head_phi, head_curvature, head_pt} = head_stage;
  assign head_local_bin = head_phi[8:5] + sector_offset;
  assign head_owner = sector_enable && (head_local_bin >= 4'd3) && ({1'b0, head_local_bin} < {1'b0, sector_count} + 5'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= head_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {head_half, head_slot};
    write_data <= {16'd0, head_slot, head_local_bin, head_phi[4:0], head_pt, head_curvature, head_phi, head_owner, head_id};
  end

endmodule
