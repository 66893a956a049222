// Entries of the line queue in the order in which their lines take turns.
module merge_turn_queue #(
  parameter int ENTRIES = 16,
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_value,
  output logic             valid,
  output logic [WIDTH-1:0] value,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [WIDTH-1:0]      turn [ENTRIES];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_turn
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn[index] <= '0;
      end else if (push && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(index))) begin
        turn[index] <= push_value;
      end
    end
  end

  assign valid = (write_pointer != read_pointer);
  assign value = turn[read_pointer[POINTER_BITS-1:0]];

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(push && (write_pointer - read_pointer == (POINTER_BITS + 1)'(ENTRIES)))) else $error("turn queue overflow");
      assert (!(pop && !valid)) else $error("pop of an empty turn queue");
    end
  end

endmodule
