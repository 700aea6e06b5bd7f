// Stub writer of one station: bin word counts and the bank write registers
module tmc_stub_writer
  import tmc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   beat_valid,
  input  logic [63:0]                            beat_data,
  input  logic                                   beat_accept,
  input  logic                                   beat_half,
  input  logic                                   open_half,
  input  logic                                   event_first,
  input  logic [3:0]                             sector_offset,
  output logic                                   overflow,
  output logic [1:0][LOCAL_BINS-1:0][2:0]        word_count,
  output logic                                   write_even,
  output logic                                   write_odd,
  output logic [5:0]                             write_address,
  output logic [63:0]                            write_data
);

  localparam int BIN_LSB = STUB_PHI_LSB + 5;

  logic       stub_a_valid;
  logic       stub_b_valid;
  logic [6:0] bin_a;
  logic [6:0] bin_b;
  logic       order_error;
  logic [3:0] beat_bin;
  logic [3:0] local_bin;
  logic [LOCAL_BINS-1:0][2:0] open_count;
  logic [2:0] used_words;
  logic       store;

  assign stub_a_valid = beat_data[STUB_VALID];
  assign stub_b_valid = beat_data[32 + STUB_VALID];
  assign bin_a = beat_data[BIN_LSB +: 7];
  assign bin_b = beat_data[32 + BIN_LSB +: 7];
  assign order_error = stub_a_valid && stub_b_valid && (bin_a != bin_b);
  assign beat_bin = stub_a_valid ? bin_a[3:0] : bin_b[3:0];
  assign local_bin = beat_bin + sector_offset;

  // A new event starts from empty bins in its half. Otherwise the beat goes to
  // the open half, which is taken straight from its flop to keep this path short.
  assign open_count = word_count[open_half];
  assign used_words = event_first ? 3'd0 : open_count[local_bin];
  assign overflow = beat_valid && beat_accept && (used_words == 3'd4);
  assign store = beat_valid && beat_accept && (used_words != 3'd4);

  // word counts of both event halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < LOCAL_BINS; b++) begin : g_bin
      logic [2:0] count;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= '0;
        end else if (store && (beat_half == 1'(h)) && (local_bin == 4'(b))) begin
          count <= used_words + 3'd1;
        end else if (event_first && (beat_half == 1'(h))) begin
          count <= '0;
        end
      end

      assign word_count[h][b] = count;
    end
  end

  // bank write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else begin
      write_even <= store && !local_bin[0];
      write_odd <= store && local_bin[0];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {beat_half, local_bin[3:1], used_words[1:0]};
    write_data[31:0] <= beat_data[31:0];
    write_data[63:32] <= order_error ? 32'd0 : beat_data[63:32];
  end

endmodule
