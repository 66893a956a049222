// Quadrature encoder decoder: synchronizers, glitch filter, x4 decode and 32-bit count.
module top_encoder (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        encoder_a,
  input  logic        encoder_b,
  input  logic        encoder_index,
  input  logic [2:0]  control,               // cfg domain: filter, reverse, clear on index
  input  logic        command_toggle,        // cfg domain
  input  logic        command_clear_count,   // cfg domain, held with the toggle
  input  logic [1:0]  command_status_clear,  // cfg domain, held with the toggle
  output logic [31:0] count,
  output logic [1:0]  status
);

  localparam int CLEAR_ON_INDEX = 0;
  localparam int REVERSE = 1;
  localparam int FILTER_ENABLE = 2;

  logic [2:0]  sample;                       // index, b, a
  logic [2:0]  history [0:2];
  logic [2:0]  agree_high;
  logic [2:0]  agree_low;
  logic [2:0]  filtered;
  logic [2:0]  previous;
  logic        a_changed;
  logic        b_changed;
  logic        step;
  logic        count_up;
  logic        quadrature_error;
  logic        index_rise;
  logic [2:0]  settle_count;
  logic        settled;
  logic        command_seen;
  logic        clear_count_pulse;
  logic [1:0]  status_clear_pulse;
  logic        clear_count;
  logic [7:0]  byte_plus [4];
  logic [7:0]  byte_minus [4];
  logic [3:0]  byte_moves;
  logic [31:0] below_mask [4];
  logic [31:0] count_next;

  // SYNCHRONIZERS
  bit_synchronizer u_a_sync (
    .clk      (core_clk),
    .data_in  (encoder_a),
    .data_out (sample[0])
  );

  bit_synchronizer u_b_sync (
    .clk      (core_clk),
    .data_in  (encoder_b),
    .data_out (sample[1])
  );

  bit_synchronizer u_index_sync (
    .clk      (core_clk),
    .data_in  (encoder_index),
    .data_out (sample[2])
  );

  // GLITCH FILTER
  // An input is taken once four successive samples agree (3.8 ns), which
  // still passes edges far faster than any shaft encoder makes them.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      history[0] <= '0;
      history[1] <= '0;
      history[2] <= '0;
    end else begin
      history[0] <= sample;
      history[1] <= history[0];
      history[2] <= history[1];
    end
  end

  assign agree_high = sample & history[0] & history[1] & history[2];
  assign agree_low = ~(sample | history[0] | history[1] | history[2]);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      filtered <= '0;
      previous <= '0;
    end else begin
      if (control[FILTER_ENABLE]) begin
        filtered <= agree_high | (filtered & ~agree_low);
      end else begin
        filtered <= sample;
      end
      previous <= filtered;
    end
  end

  // SETTLING AFTER RESET
  // Decoding starts seven cycles after reset, once the filter holds the
  // input levels, so an input that is high at reset gives no false step
  // or quadrature error.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (~settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = &settle_count;

  // X4 DECODE
  assign a_changed = filtered[0] ^ previous[0];
  assign b_changed = filtered[1] ^ previous[1];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      step <= 1'b0;
      count_up <= 1'b0;
      quadrature_error <= 1'b0;
      index_rise <= 1'b0;
    end else begin
      step <= settled & (a_changed ^ b_changed);
      count_up <= filtered[0] ^ previous[1] ^ control[REVERSE];
      quadrature_error <= settled & a_changed & b_changed;
      index_rise <= settled & filtered[2] & ~previous[2];
    end
  end

  // COMMANDS FROM THE REGISTER FILE
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      command_seen <= 1'b0;
      clear_count_pulse <= 1'b0;
      status_clear_pulse <= '0;
    end else begin
      command_seen <= command_toggle;
      clear_count_pulse <= (command_toggle ^ command_seen) & command_clear_count;
      status_clear_pulse <= {2{command_toggle ^ command_seen}} & command_status_clear;
    end
  end

  // COUNT
  // A clear wins over a step in the same cycle.
  assign clear_count = clear_count_pulse | (index_rise & control[CLEAR_ON_INDEX]);
  // Each byte takes its carry or borrow by selection from the bytes below,
  // which keeps the count to one 8-bit adder deep.
  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      below_mask[byte_index] = (32'd1 << (8 * byte_index)) - 32'd1;
      byte_plus[byte_index] = count[8*byte_index +: 8] + 8'd1;
      byte_minus[byte_index] = count[8*byte_index +: 8] - 8'd1;
      if (byte_index == 0) begin
        byte_moves[byte_index] = 1'b1;
      end else if (count_up) begin
        byte_moves[byte_index] = &(count | ~below_mask[byte_index]);
      end else begin
        byte_moves[byte_index] = ~(|(count & below_mask[byte_index]));
      end
      if (!byte_moves[byte_index]) begin
        count_next[8*byte_index +: 8] = count[8*byte_index +: 8];
      end else if (count_up) begin
        count_next[8*byte_index +: 8] = byte_plus[byte_index];
      end else begin
        count_next[8*byte_index +: 8] = byte_minus[byte_index];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear_count) begin
      count <= '0;
    end else if (step) begin
      count <= count_next;
    end
  end

  // STATUS
  // An event wins over a clear of the same bit.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status[0] <= (status[0] & ~status_clear_pulse[0]) | index_rise;
      status[1] <= (status[1] & ~status_clear_pulse[1]) | quadrature_error;
    end
  end

endmodule
