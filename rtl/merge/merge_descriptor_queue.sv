// Descriptor queue: 256 entries in memory behind a registered AXI4-Stream output, bypassed when empty.
module merge_descriptor_queue
  import hymettus_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic         free,              // room for a push in the next cycle
  output logic [8:0]   queued,
  input  logic         tready,            // port
  output logic         tvalid,
  output logic [127:0] tdata
);

  localparam int OUTPUT_DEPTH = 3;

  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [8:0]   stored;
  logic         bypass;
  logic         memory_write;
  logic         memory_read;
  logic         read_q;
  logic         read_data_valid;
  logic [127:0] memory_data;
  logic [127:0] read_data;
  logic         output_push;
  logic [127:0] output_data;
  logic         accepted;
  logic [1:0]   output_count;
  logic [2:0]   committed;

  // ROUTING
  // A new descriptor goes straight to the output side only when nothing is stored or on
  // its way out of the memory; otherwise it is written, and the pick always wins the port.
  assign committed = 3'(output_count) + 3'(read_q) + 3'(read_data_valid);
  assign bypass = push && (stored == '0) && !read_q && !read_data_valid
               && (output_count != 2'(OUTPUT_DEPTH));
  assign memory_write = push && !bypass;
  assign memory_read = (stored != '0) && !memory_write && (committed < 3'(OUTPUT_DEPTH));

  for (genvar half = 0; half < 2; half++) begin : g_memory
    sram_256x64 u_memory (
      .clk        (clk),
      .select     (memory_write | memory_read),
      .write      (memory_write),
      .address    (memory_write ? write_address : read_address),
      .write_data (push_data[64*half +: 64]),
      .read_data  (memory_data[64*half +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      read_q <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      if (memory_write) begin
        write_address <= write_address + 8'd1;
      end
      if (memory_read) begin
        read_address <= read_address + 8'd1;
      end
      stored <= stored + 9'(memory_write) - 9'(memory_read);
      read_q <= memory_read;
      read_data_valid <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= memory_data;
  end

  // OUTPUT
  assign output_push = bypass || read_data_valid;
  assign output_data = read_data_valid ? read_data : push_data;

  merge_output_buffer #(
    .WIDTH (128),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (output_push),
    .push_data (output_data),
    .ready     (tready),
    .out_valid (tvalid),
    .out_data  (tdata),
    .accepted  (accepted),
    .count     (output_count)
  );

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      free <= 1'b0;
    end else begin
      queued <= queued + 9'(push) - 9'(accepted);
      // One push can land before this flag is seen, so it keeps one entry in hand.
      free <= (queued <= 9'(DESCRIPTOR_ENTRIES - 2));
    end
  end

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(push && queued == 9'(DESCRIPTOR_ENTRIES))) else $error("descriptor queue overflow");
      assert (!(bypass && read_data_valid)) else $error("descriptor order");
    end
  end

endmodule
