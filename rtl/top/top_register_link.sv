// Core side of the register link to one partition.
module top_register_link (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        request_toggle,        // cfg domain
  input  logic        request_write,         // cfg domain, held through the access
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        response_toggle,
  output logic [31:0] response_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rvalid,
  input  logic [31:0] reg_rdata
);

  logic request_seen;
  logic request_event;
  logic request_clk;
  logic response_clk;

  // REQUEST
  // cfg_clk edges coincide with core_clk edges, so the toggle is sampled
  // directly and gives exactly one core cycle of reg_valid per access.
  assign request_event = request_toggle ^ request_seen;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      request_seen <= request_toggle;
      reg_valid <= request_event;
    end
  end

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (request_event | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_write <= request_write;
      reg_addr <= request_address;
      reg_wdata <= request_wdata;
    end
  end

  // RESPONSE
  // The toggle and data hold until the next access, which covers the next
  // cfg_clk edge whatever the phase of reg_rvalid.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      response_toggle <= 1'b0;
    end else begin
      response_toggle <= response_toggle ^ reg_rvalid;
    end
  end

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (reg_rvalid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      response_data <= '0;
    end else begin
      response_data <= reg_rdata;
    end
  end

endmodule
