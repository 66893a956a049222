// cfg side of the host-time load: request toggle, held load value and pending flag.
module top_time_request (
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        load_write,             // TIME_CTRL written with bit 0 set
  input  logic [63:0] load_register,          // TIME_LOAD_HI and TIME_LOAD_LO
  input  logic        acknowledge_toggle,     // ts domain
  output logic        load_pending,
  output logic        request_toggle,
  output logic        armed,
  output logic [63:0] load_value
);

  logic acknowledge_synchronized;
  logic in_flight;
  logic wanted;
  logic issue;
  logic capture;
  logic value_clk;

  bit_synchronizer u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synchronized)
  );

  assign in_flight = request_toggle ^ acknowledge_synchronized;
  assign load_pending = wanted | in_flight;
  assign issue = wanted & armed & ~in_flight;
  assign capture = reset_n & load_write & ~load_pending;

  // REQUEST TOGGLE
  // In reset, armed falls one cycle before the toggle clears, so the ts side
  // is disarmed before it can see the toggle move. armed rises again once
  // the acknowledge has caught up, which means the ts side has consumed
  // that move without loading.
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      request_toggle <= request_toggle & armed;
      wanted <= 1'b0;
    end else begin
      armed <= armed | ~in_flight;
      if (issue) begin
        request_toggle <= ~request_toggle;
      end
      if (capture) begin
        wanted <= 1'b1;
      end else if (issue) begin
        wanted <= 1'b0;
      end
    end
  end

  // HELD LOAD VALUE
  // No reset: the ts side may read it across a core reset, so it only
  // changes when no load is pending.
  clock_gate u_value_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    load_value <= load_register;
  end

endmodule
