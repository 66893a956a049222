// South register slice of one camera link.
module top_link_slice (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic [31:0] pin_tdata,
  input  logic [3:0]  pin_tkeep,
  input  logic        pin_tuser,
  input  logic        pin_tlast,
  input  logic        pin_tvalid,
  output logic        pin_tready,
  output logic [31:0] camera_tdata,
  output logic [3:0]  camera_tkeep,
  output logic        camera_tuser,
  output logic        camera_tlast,
  output logic        camera_tvalid,
  input  logic        camera_tready
);

  // BEAT FLOPS
  always_ff @(posedge core_clk) begin
    camera_tdata <= pin_tdata;
    camera_tkeep <= pin_tkeep;
    camera_tuser <= pin_tuser;
    camera_tlast <= pin_tlast;
  end

  // HANDSHAKE FLOPS
  // Only beats taken at the pins are passed on, so a beat held by the
  // source while tready is low is forwarded once.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      camera_tvalid <= 1'b0;
      pin_tready <= 1'b0;
    end else begin
      camera_tvalid <= pin_tvalid & pin_tready;
      pin_tready <= camera_tready;
    end
  end

endmodule
