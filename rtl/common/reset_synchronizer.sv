// Brings an asynchronous active-low reset pin into one clock domain.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n               // synchronous, from the second stage
);

  bit_synchronizer u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (reset_n)
  );

endmodule
