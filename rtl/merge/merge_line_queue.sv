// Picked lines in one queue per camera, each in pick order. A camera's lines lie back to back in its ring.
module merge_line_queue #(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [1:0]            push_camera,
  input  logic [3:0]            push_last_bytes,   // line length modulo 16
  input  logic [9:0]            push_rows,
  output logic [3:0]            free,              // room for a push in the next cycle
  output logic [3:0]            line_valid,
  output logic [3:0]            line_short,        // line of at most 16 rows
  output logic [3:0]            line_within_64,    // at most 64 rows
  output logic [3:0]            line_within_256,   // at most 256 rows
  output logic [3:0][3:0]       line_last_bytes,
  output logic [3:0][9:0]       line_rows,
  input  logic [3:0]            line_pop           // the line's last burst is formed
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 3 + 4 + 10;
  localparam int SHORT_ROWS = 16;

  logic [2:0] push_size;

  assign push_size = {push_rows <= 10'd256, push_rows <= 10'd64, push_rows <= 10'(SHORT_ROWS)};

  for (genvar camera = 0; camera < 4; camera++) begin : g_camera
    logic [ENTRY_BITS-1:0]  entry [DEPTH];
    logic [POINTER_BITS:0]  write_pointer;
    logic [POINTER_BITS:0]  read_pointer;
    logic [POINTER_BITS:0]  used;
    logic                   camera_push;

    assign camera_push = push && (push_camera == 2'(camera));

    // ENTRIES
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic gated_clk;
      logic [ENTRY_BITS-1:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((camera_push && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(index))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= {push_size, push_last_bytes, push_rows};
      end

      assign entry[index] = value;
    end

    // POINTERS
    assign used = write_pointer - read_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        free[camera] <= 1'b0;
      end else begin
        if (camera_push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (line_pop[camera]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        // One push can land before this flag is seen, so it keeps one entry in hand.
        free[camera] <= (used <= (POINTER_BITS + 1)'(DEPTH - 2));
      end
    end

    // HEAD
    assign line_valid[camera] = (write_pointer != read_pointer);
    assign {line_within_256[camera], line_within_64[camera], line_short[camera], line_last_bytes[camera],
            line_rows[camera]}
      = entry[read_pointer[POINTER_BITS-1:0]];

    // CHECKS
    logic checks_on;

    assertion_enable u_assertion_enable (
      .clock     (clk),
      .reset_n   (rst_n),
      .checks_on (checks_on)
    );

    always_ff @(posedge clk) begin
      if (checks_on && rst_n) begin
        assert (!(camera_push && (used == (POINTER_BITS + 1)'(DEPTH)))) else $error("line queue overflow");
        assert (!(line_pop[camera] && !line_valid[camera])) else $error("pop of an empty line queue");
      end
    end
  end

endmodule
