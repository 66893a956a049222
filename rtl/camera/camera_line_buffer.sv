// Line buffer of four bank pairs with a fixed-latency row read port.
module camera_line_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         row_grant,
  output logic         row_valid,
  output logic [127:0] row_data,
  output logic [10:0]  read_pointer,

  input  logic         write_valid,
  input  logic [9:0]   write_row,
  input  logic [95:0]  write_data,
  output logic         write_accept
);

  // ARBITRATION
  // A read always goes ahead. Reads walk the ring in order, so a write that meets one on its
  // bank pair finds the pair free in the next cycle.
  logic [1:0] read_pair;
  logic [1:0] write_pair;
  logic       write_blocked;

  assign read_pair = read_pointer[1:0];
  assign write_pair = write_row[1:0];
  assign write_blocked = row_grant && read_pair == write_pair;
  assign write_accept = write_valid && !write_blocked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 11'd0;
    end else if (row_grant) begin
      read_pointer <= read_pointer + 11'd1;
    end
  end

  // BANK PAIRS
  logic [63:0]  bank_write_low;
  logic [63:0]  bank_write_high;
  logic [127:0] pair_read_data [4];

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      bank_write_low[16*pixel +: 16] = {4'd0, write_data[12*pixel +: 12]};
      bank_write_high[16*pixel +: 16] = {4'd0, write_data[12*(pixel + 4) +: 12]};
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic       pair_read;
    logic       pair_write;
    logic [7:0] pair_address;

    assign pair_read = row_grant && read_pair == 2'(pair);
    assign pair_write = write_accept && write_pair == 2'(pair);
    assign pair_address = pair_read ? read_pointer[9:2] : write_row[9:2];

    sram_256x64 u_bank_low (
      .clk        (clk),
      .select     (pair_read || pair_write),
      .write      (pair_write),
      .address    (pair_address),
      .write_data (bank_write_low),
      .read_data  (pair_read_data[pair][63:0])
    );

    sram_256x64 u_bank_high (
      .clk        (clk),
      .select     (pair_read || pair_write),
      .write      (pair_write),
      .address    (pair_address),
      .write_data (bank_write_high),
      .read_data  (pair_read_data[pair][127:64])
    );
  end

  // READ PIPELINE
  logic [3:0]   read_select;
  logic         read_valid;
  logic [127:0] read_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= 4'd0;
      read_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        read_select[pair] <= row_grant && read_pair == 2'(pair);
      end
      read_valid <= row_grant;
      row_valid <= read_valid;
    end
  end

  // The pair select is a register, so only an AND-OR of four sits behind the macro outputs.
  always_comb begin
    read_row = '0;
    for (int pair = 0; pair < 4; pair++) begin
      read_row = read_row | (pair_read_data[pair] & {128{read_select[pair]}});
    end
  end

  logic row_clock;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  // Pixel high nibbles are always zero.
  always_ff @(posedge row_clock) begin
    if (!reset_n) begin
      row_data <= '0;
    end else begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        row_data[16*pixel +: 16] <= {4'd0, read_row[16*pixel +: 12]};
      end
    end
  end

endmodule
