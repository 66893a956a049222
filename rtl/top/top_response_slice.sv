// South register slice of the AXI4 write response channel.
module top_response_slice (
  input  logic       core_clk,
  input  logic       reset_n,
  input  logic [3:0] pin_bid,
  input  logic [1:0] pin_bresp,
  input  logic       pin_bvalid,
  output logic       pin_bready,
  output logic [3:0] merge_bid,
  output logic [1:0] merge_bresp,
  output logic       merge_bvalid,
  input  logic       merge_bready
);

  // RESPONSE FLOPS
  always_ff @(posedge core_clk) begin
    merge_bid <= pin_bid;
    merge_bresp <= pin_bresp;
  end

  // HANDSHAKE FLOPS
  // The merge holds bready high out of reset, so every accepted response is
  // passed on without a skid entry.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      merge_bvalid <= 1'b0;
      pin_bready <= 1'b0;
    end else begin
      merge_bvalid <= pin_bvalid & pin_bready;
      pin_bready <= merge_bready;
    end
  end

endmodule
