// Enables assertions once a reset of three cycles or more has been seen.
module assertion_enable (
  input  logic clock,
  input  logic reset_n,
  output logic checks_on              // from the cycle after that reset ends
);

  // These flops take their start values instead of a reset, because they watch the reset. Until the
  // pin's low comes through the reset tree, a random start can show short lows, which do not count.
  logic [2:0] reset_history = '0;
  logic       reset_seen = 1'b0;
  logic       enabled = 1'b0;

  always_ff @(posedge clock) begin
    reset_history <= {reset_history[1:0], !reset_n};
    reset_seen <= reset_seen || (&reset_history);
    enabled <= reset_seen && reset_n;
  end

  assign checks_on = enabled;

endmodule
