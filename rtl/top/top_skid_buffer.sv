// Two-entry register slice with registered ready on both sides.
module top_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_accept;
  logic             out_free;
  logic             skid_valid_next;

  assign in_accept = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign skid_valid_next = ~out_free & (skid_valid | in_accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // DATA
  // The output register drives the pins directly. The skid entry copies
  // the input whenever it is empty, which keeps the input valid off its
  // enable.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
