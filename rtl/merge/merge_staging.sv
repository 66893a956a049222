// Staging buffer of 512 rows in an even and an odd bank, with an in-order prefetch window.
module merge_staging
  import hymettus_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       row_valid,        // ports
  input  logic [3:0][127:0] row_data,
  input  logic             steer_valid,
  input  logic [1:0]       steer_camera,
  output logic [1:0]       rows_released,
  output logic             head_valid,
  output logic [127:0]     head_data,
  input  logic             pop
);

  localparam int ROW_BITS = $clog2(STAGING_ROWS) + 1;   // with a wrap bit
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [3:0]          row_valid_q;
  logic [3:0][127:0]   row_data_q;
  logic [ROW_BITS-1:0] write_row;
  logic [ROW_BITS-1:0] pop_row;
  logic [1:0][ROW_BITS-1:0] next_row;
  logic [127:0]        write_data;
  logic [1:0]          bank_write;
  logic [1:0]          bank_read;
  logic [1:0][7:0]     bank_address;
  logic [1:0][127:0]   bank_data;
  logic [1:0]          read_q;
  logic [1:0][SLOT_BITS-1:0] read_slot_q;
  logic [SLOTS-1:0]    slot_valid;
  logic [127:0]        slot [SLOTS];

  // ROW INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= '0;
    end else begin
      row_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_data_q <= row_data;
  end

  // WRITE SIDE
  assign write_data = row_data_q[steer_camera];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
    end else if (steer_valid) begin
      write_row <= write_row + 1'b1;
    end
  end

  // READ SIDE
  // Each bank reads its own next row when the incoming row does not use the bank, the
  // row is written and it falls in the prefetch window. A bank that loses a cycle to a
  // write is caught up by the other bank reading ahead into the window.
  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic [ROW_BITS-1:0] behind;
    logic [ROW_BITS-1:0] ahead;
    logic                written;
    logic                in_window;

    assign behind = write_row - next_row[bank] - 1'b1;
    assign ahead = next_row[bank] - pop_row;
    assign written = !behind[ROW_BITS-1];
    assign in_window = (ahead < ROW_BITS'(SLOTS));
    assign bank_write[bank] = steer_valid && (write_row[0] == 1'(bank));
    assign bank_read[bank] = !bank_write[bank] && written && in_window;
    assign bank_address[bank] = bank_write[bank] ? write_row[ROW_BITS-2:1] : next_row[bank][ROW_BITS-2:1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_row[bank] <= ROW_BITS'(bank);
        read_q[bank] <= 1'b0;
        read_slot_q[bank] <= '0;
      end else begin
        if (bank_read[bank]) begin
          next_row[bank] <= next_row[bank] + ROW_BITS'(2);
        end
        read_q[bank] <= bank_read[bank];
        read_slot_q[bank] <= next_row[bank][SLOT_BITS-1:0];
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_memory
      sram_256x64 u_memory (
        .clk        (clk),
        .select     (bank_write[bank] | bank_read[bank]),
        .write      (bank_write[bank]),
        .address    (bank_address[bank]),
        .write_data (write_data[64*half +: 64]),
        .read_data  (bank_data[bank][64*half +: 64])
      );
    end
  end

  assign rows_released = 2'(bank_read[0]) + 2'(bank_read[1]);

  // PREFETCH SLOTS
  // Slot k holds rows with row mod 8 = k, so even slots take only bank 0 and odd slots only
  // bank 1, and the memory output goes straight into the slot register.
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    localparam int BANK = index % 2;
    logic gated_clk;
    logic fill;

    assign fill = read_q[BANK] && (read_slot_q[BANK] == SLOT_BITS'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] value;

    always_ff @(posedge gated_clk) begin
      value <= bank_data[BANK];
    end

    assign slot[index] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[index] <= 1'b0;
      end else if (fill) begin
        slot_valid[index] <= 1'b1;
      end else if (pop && (pop_row[SLOT_BITS-1:0] == SLOT_BITS'(index))) begin
        slot_valid[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_row <= '0;
    end else if (pop) begin
      pop_row <= pop_row + 1'b1;
    end
  end

  assign head_valid = slot_valid[pop_row[SLOT_BITS-1:0]];
  assign head_data = slot[pop_row[SLOT_BITS-1:0]];

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!steer_valid || row_valid_q[steer_camera])
        else $error("row missing at the scheduled cycle");
      assert ($onehot0(row_valid_q)) else $error("rows from two cameras in one cycle");
      assert (!steer_valid || ($countones(row_valid_q) == 1)) else $error("unscheduled row");
      assert (steer_valid || (row_valid_q == '0)) else $error("unscheduled row");
      assert (!(pop && !head_valid)) else $error("pop of an empty prefetch slot");
    end
  end

endmodule
