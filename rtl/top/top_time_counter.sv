// Host-time counter on ts_clk with its Gray copy, time_valid and load sequence.
module top_time_counter (
  input  logic        ts_clk,
  input  logic        control_reset_n,
  input  logic        counter_reset_n,
  input  logic        request_toggle,         // cfg domain
  input  logic        armed,                  // cfg domain
  input  logic [63:0] load_value,             // cfg domain, held until acknowledged
  output logic        acknowledge_toggle,
  output logic [63:0] time_gray,
  output logic        time_valid
);

  logic        request_synchronized;
  logic        armed_synchronized;
  logic        request_seen;
  logic        request_seen_delayed;
  logic        load_start;
  logic        load_step;
  logic [63:0] count;
  logic [63:0] count_next;
  logic [63:0] count_incremented;
  logic [31:0] high_incremented;
  logic        low_carry;

  // REQUEST DETECT
  bit_synchronizer u_request_sync (
    .clk      (ts_clk),
    .data_in  (request_toggle),
    .data_out (request_synchronized)
  );

  bit_synchronizer u_armed_sync (
    .clk      (ts_clk),
    .data_in  (armed),
    .data_out (armed_synchronized)
  );

  // request_seen follows the toggle in and out of reset, so neither reset
  // makes a request. A move seen in ts reset or while disarmed is
  // acknowledged without a load. The acknowledge leaves after the counter
  // has taken the value.
  always_ff @(posedge ts_clk) begin
    request_seen <= request_synchronized;
    request_seen_delayed <= request_seen;
    acknowledge_toggle <= request_seen_delayed;
  end

  assign load_start = (request_synchronized ^ request_seen) & armed_synchronized;

  // LOAD SEQUENCE AND TIME_VALID
  // time_valid falls one cycle before the counter jumps and rises one cycle
  // after, for a load and for ts reset alike.
  always_ff @(posedge ts_clk) begin
    if (!control_reset_n) begin
      load_step <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      load_step <= load_start;
      time_valid <= counter_reset_n & ~load_start & ~load_step;
    end
  end

  // COUNTER AND GRAY COPY
  // The high word adds its carry by selection, so the Gray copy of the next
  // count settles in half a ts cycle even from a ripple incrementer.
  assign low_carry = &count[31:0];
  assign high_incremented = count[63:32] + 32'd1;
  assign count_incremented = {low_carry ? high_incremented : count[63:32], count[31:0] + 32'd1};
  assign count_next = load_step ? load_value : count_incremented;

  always_ff @(posedge ts_clk) begin
    if (!counter_reset_n) begin
      count <= '0;
      time_gray <= '0;
    end else begin
      count <= count_next;
      time_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
