// Core-domain view of host time: synchronizers, Gray-to-binary, hold and epoch.
module top_time_receiver
  import hymettus_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic [63:0]           time_gray,     // ts domain
  input  logic                  time_valid_ts, // ts domain
  output logic [63:0]           host_time,
  output logic                  time_valid,
  output logic [EPOCH_BITS-1:0] time_epoch
);

  logic [63:0] gray_synchronized;
  logic        valid_synchronized;
  logic [63:0] prefix [0:6];
  logic [63:0] partial;
  logic        partial_valid;

  // SYNCHRONIZERS
  for (genvar index = 0; index < 64; index++) begin : g_gray_sync
    bit_synchronizer u_sync (
      .clk      (core_clk),
      .data_in  (time_gray[index]),
      .data_out (gray_synchronized[index])
    );
  end

  bit_synchronizer u_valid_sync (
    .clk      (core_clk),
    .data_in  (time_valid_ts),
    .data_out (valid_synchronized)
  );

  // GRAY TO BINARY
  // A prefix XOR over six levels, registered after the third so that each
  // core cycle holds three XOR levels.
  assign prefix[0] = gray_synchronized;

  for (genvar level = 0; level < 3; level++) begin : g_prefix_low
    assign prefix[level+1] = prefix[level] ^ (prefix[level] >> (1 << level));
  end

  always_ff @(posedge core_clk) begin
    partial <= prefix[3];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= valid_synchronized;
    end
  end

  assign prefix[4] = partial ^ (partial >> 8);

  for (genvar level = 4; level < 6; level++) begin : g_prefix_high
    assign prefix[level+1] = prefix[level] ^ (prefix[level] >> (1 << level));
  end

  // HOLD AND EPOCH
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      host_time <= '0;
      time_valid <= 1'b0;
      time_epoch <= '0;
    end else begin
      time_valid <= partial_valid;
      if (partial_valid) begin
        host_time <= prefix[6];
      end
      if (time_valid & ~partial_valid) begin
        time_epoch <= time_epoch + 1'b1;
      end
    end
  end

endmodule
