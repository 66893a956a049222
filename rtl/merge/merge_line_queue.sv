// Picked lines, taken in turns by the burst generator: short lines ahead of long ones.
module merge_line_queue #(
  parameter int ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [1:0]       push_camera,
  input  logic [23:0]      push_offset,
  input  logic [3:0]       push_last_bytes,   // line length modulo 16
  input  logic [9:0]       push_rows,
  output logic             free,              // room for a push in the next cycle
  output logic             turn_valid,
  output logic [1:0]       turn_camera,       // camera of the line that forms the next burst
  output logic             turn_short,        // that line is a short line
  output logic [23:0]      line_offset,
  output logic [3:0]       line_last_bytes,
  output logic [9:0]       line_rows,
  input  logic             burst_taken,
  input  logic             line_end           // the burst taken ends its line
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int ENTRY_BITS = 2 + 24 + 4 + 10;
  localparam int SHORT_ROWS = 16;

  logic [ENTRY_BITS-1:0]      entry [ENTRIES];
  logic [ENTRIES-1:0]         taken;             // entries that hold a waiting line
  logic [INDEX_BITS:0]        used;
  logic [INDEX_BITS-1:0]      slot;              // lowest free entry
  logic [3:0][INDEX_BITS:0]   long_lines;        // waiting long lines of each camera
  logic                       push_short;
  logic                       short_valid;
  logic [INDEX_BITS-1:0]      short_index;
  logic                       long_valid;
  logic [INDEX_BITS-1:0]      long_index;
  logic [INDEX_BITS-1:0]      turn_index;
  logic                       line_pop;
  logic                       short_pop;
  logic                       long_pop;

  // ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (slot == INDEX_BITS'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= {push_camera, push_offset, push_last_bytes, push_rows};
    end

    assign entry[index] = value;
  end

  // FREE ENTRIES
  // Lines leave out of pick order, so a push takes the lowest free entry.
  always_comb begin
    slot = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!taken[index]) slot = INDEX_BITS'(index);
    end
  end

  assign line_pop = burst_taken && line_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      used <= '0;
      free <= 1'b0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (push && (slot == INDEX_BITS'(index))) begin
          taken[index] <= 1'b1;
        end else if (line_pop && (turn_index == INDEX_BITS'(index))) begin
          taken[index] <= 1'b0;
        end
      end
      used <= used + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(line_pop);
      // One push can land before this flag is seen, so it keeps one entry in hand.
      free <= (used <= (INDEX_BITS + 1)'(ENTRIES - 2));
    end
  end

  // TURNS
  // Short lines take their turns ahead of the long lines, which are written one after another in pick order. A long
  // line gives way after each burst, so short lines keep flowing while it is written. A short line of a camera that
  // still has a long line waiting is queued as long, behind it, so that each camera's lines stay in order.
  assign push_short = (push_rows <= 10'(SHORT_ROWS)) && (long_lines[push_camera] == '0);
  assign short_pop = line_pop && short_valid;
  assign long_pop = line_pop && !short_valid;

  for (genvar camera = 0; camera < 4; camera++) begin : g_long_lines
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        long_lines[camera] <= '0;
      end else begin
        long_lines[camera] <= long_lines[camera]
                            + (INDEX_BITS + 1)'(push && !push_short && (push_camera == 2'(camera)))
                            - (INDEX_BITS + 1)'(long_pop && (turn_camera == 2'(camera)));
      end
    end
  end

  merge_turn_queue #(
    .ENTRIES (ENTRIES),
    .WIDTH   (INDEX_BITS)
  ) u_short (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push && push_short),
    .push_value (slot),
    .valid      (short_valid),
    .value      (short_index),
    .pop        (short_pop)
  );

  merge_turn_queue #(
    .ENTRIES (ENTRIES),
    .WIDTH   (INDEX_BITS)
  ) u_long (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push && !push_short),
    .push_value (slot),
    .valid      (long_valid),
    .value      (long_index),
    .pop        (long_pop)
  );

  // READ PORT
  assign turn_valid = short_valid || long_valid;
  assign turn_short = short_valid;
  assign turn_index = short_valid ? short_index : long_index;
  assign {turn_camera, line_offset, line_last_bytes, line_rows} = entry[turn_index];

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(push && (used == (INDEX_BITS + 1)'(ENTRIES)))) else $error("line queue overflow");
      assert (!(push && taken[slot])) else $error("line queue entry taken twice");
      assert (!(turn_valid && !taken[turn_index])) else $error("turn of a free entry");
      assert (!(burst_taken && !turn_valid)) else $error("burst without a turn");
      assert (!(long_valid && !short_valid && (long_lines[turn_camera] == '0))) else $error("long turn not counted");
    end
  end

endmodule
