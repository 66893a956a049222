// Splits each picked line into INCR bursts at 4 KB boundaries and the ring end.
module merge_burst_generator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             line_valid,
  input  logic [1:0]       line_camera,
  input  logic [23:0]      line_offset,
  input  logic [3:0]       line_last_bytes,
  input  logic [9:0]       line_rows,
  output logic             line_pop,
  input  logic [3:0][51:0] ring_base,          // address bits 63:12
  input  logic [3:0][23:0] ring_size,
  input  logic [3:0]       cache,
  input  logic [2:0]       protection,
  input  logic             queue_space,        // burst queue can take one more
  input  logic             address_space,      // address buffer can take one more
  output logic             burst_push,
  output logic [1:0]       burst_camera,
  output logic [7:0]       burst_beats,        // awlen
  output logic             burst_line_end,
  output logic [3:0]       burst_last_bytes,
  output logic [23:0]      burst_end_offset,
  output logic [78:0]      address_payload     // awaddr, awlen, awcache, awprot
);

  logic        active;
  logic [23:0] offset_q;
  logic [9:0]  rows_q;
  logic [23:0] offset;
  logic [9:0]  rows;
  logic [8:0]  to_boundary;
  logic [8:0]  beats;
  logic        line_end;
  logic [24:0] advanced;
  logic [23:0] next_offset;
  logic [51:0] page;
  logic [23:0] size;

  // CURRENT POSITION
  // The first burst of a line comes straight from the queue entry, so a line of one burst
  // costs one cycle.
  assign offset = active ? offset_q : line_offset;
  assign rows = active ? rows_q : line_rows;
  assign size = ring_size[line_camera];

  // SPLIT
  assign to_boundary = 9'd256 - {1'b0, offset[7:0]};
  assign line_end = ({1'b0, rows} <= {2'b00, to_boundary});
  assign beats = line_end ? rows[8:0] : to_boundary;
  assign advanced = {1'b0, offset} + 25'(beats);
  assign next_offset = (advanced >= {1'b0, size}) ? '0 : advanced[23:0];

  assign burst_push = line_valid && queue_space && address_space;
  assign line_pop = burst_push && line_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      offset_q <= '0;
      rows_q <= '0;
    end else if (burst_push) begin
      active <= !line_end;
      offset_q <= next_offset;
      rows_q <= rows - 10'(beats);
    end
  end

  // BURST RECORD
  assign burst_camera = line_camera;
  assign burst_beats = 8'(beats - 9'd1);
  assign burst_line_end = line_end;
  assign burst_last_bytes = line_last_bytes;
  assign burst_end_offset = next_offset;

  // ADDRESS
  // Rings are 4 KB aligned, so row bits 7:0 fill address bits 11:4 and only the page adds.
  assign page = ring_base[line_camera] + 52'(offset[23:8]);
  assign address_payload = {page, offset[7:0], 4'b0000, burst_beats, cache, protection};

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(line_valid && rows == '0)) else $error("line of zero rows");
    end
  end

endmodule
