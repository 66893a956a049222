// Registered valid/ready source: an output register and a few spare entries behind it.
module merge_output_buffer #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2                     // output register included
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,   // only while count < DEPTH
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       ready,  // port
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  output logic                       accepted,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int SPARES = DEPTH - 1;
  localparam int POINTER_BITS = (SPARES > 1) ? $clog2(SPARES) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      spare [SPARES];
  logic [POINTER_BITS:0] spare_count;
  logic [POINTER_BITS-1:0] spare_write;
  logic [POINTER_BITS-1:0] spare_read;
  logic                  out_free;
  logic                  take_spare;
  logic                  load_out;
  logic                  load_spare;
  logic [WIDTH-1:0]      spare_head;

  // The output loads when it is empty or its beat is taken in this cycle; it takes the
  // oldest spare first, so a push goes to a spare whenever spares are in use.
  assign accepted = out_valid && ready;
  assign out_free = !out_valid || ready;
  assign take_spare = out_free && (spare_count != '0);
  assign load_out = out_free && ((spare_count != '0) || push);
  assign load_spare = push && !(out_free && (spare_count == '0));

  // SPARE ENTRIES
  for (genvar index = 0; index < SPARES; index++) begin : g_spare
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((load_spare && (spare_write == POINTER_BITS'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign spare[index] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= '0;
      spare_write <= '0;
      spare_read <= '0;
    end else begin
      if (load_spare) begin
        spare_write <= (spare_write == POINTER_BITS'(SPARES - 1)) ? '0 : spare_write + 1'b1;
      end
      if (take_spare) begin
        spare_read <= (spare_read == POINTER_BITS'(SPARES - 1)) ? '0 : spare_read + 1'b1;
      end
      spare_count <= spare_count + (POINTER_BITS + 1)'(load_spare) - (POINTER_BITS + 1)'(take_spare);
    end
  end

  if (SPARES > 1) begin : g_head_many
    assign spare_head = spare[spare_read];
  end else begin : g_head_one
    assign spare_head = spare[0];
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= load_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (load_out) begin
      out_data <= (spare_count != '0) ? spare_head : push_data;
    end
  end

  assign count = COUNT_BITS'(spare_count) + COUNT_BITS'(out_valid);

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(push && (count == COUNT_BITS'(DEPTH)))) else $error("output buffer overflow");
    end
  end

endmodule
