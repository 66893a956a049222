// Picked lines, read in order by the row scheduler and by the burst generator.
module merge_line_queue #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_camera,
  input  logic [23:0] push_offset,
  input  logic [3:0]  push_last_bytes,  // line length modulo 16
  input  logic [9:0]  push_rows,
  output logic        free,                // room for a push in the next cycle
  output logic        schedule_valid,
  output logic [1:0]  schedule_camera,
  output logic [9:0]  schedule_rows,
  input  logic        schedule_pop,
  output logic        burst_valid,
  output logic [1:0]  burst_camera,
  output logic [23:0] burst_offset,
  output logic [3:0]  burst_last_bytes,
  output logic [9:0]  burst_rows,
  input  logic        burst_pop
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int ENTRY_BITS = 2 + 24 + 4 + 10;

  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] schedule_pointer;
  logic [POINTER_BITS:0] burst_pointer;
  logic [POINTER_BITS:0] schedule_used;
  logic [POINTER_BITS:0] burst_used;
  logic [27:0]           unused_schedule_fields;  // read by the burst side only

  // ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= {push_camera, push_offset, push_last_bytes, push_rows};
    end

    assign entry[index] = value;
  end

  // POINTERS
  assign schedule_used = write_pointer - schedule_pointer;
  assign burst_used = write_pointer - burst_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      schedule_pointer <= '0;
      burst_pointer <= '0;
      free <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (schedule_pop) begin
        schedule_pointer <= schedule_pointer + 1'b1;
      end
      if (burst_pop) begin
        burst_pointer <= burst_pointer + 1'b1;
      end
      // One push can land before this flag is seen, so it keeps one entry in hand.
      free <= (schedule_used <= (POINTER_BITS + 1)'(ENTRIES - 2))
           && (burst_used <= (POINTER_BITS + 1)'(ENTRIES - 2));
    end
  end

  // READ PORTS
  assign schedule_valid = (schedule_used != '0);
  assign {schedule_camera, unused_schedule_fields, schedule_rows} = entry[schedule_pointer[POINTER_BITS-1:0]];
  assign burst_valid = (burst_used != '0);
  assign {burst_camera, burst_offset, burst_last_bytes, burst_rows} = entry[burst_pointer[POINTER_BITS-1:0]];

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(push && (schedule_used == (POINTER_BITS + 1)'(ENTRIES) || burst_used == (POINTER_BITS + 1)'(ENTRIES))))
        else $error("line queue overflow");
    end
  end

endmodule
