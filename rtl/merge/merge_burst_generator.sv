// Splits the picked lines into INCR bursts of up to 256 bytes, one line's burst at a time in turns.
module merge_burst_generator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             turn_valid,
  input  logic [1:0]       turn_camera,
  input  logic             turn_short,
  input  logic [23:0]      line_offset,
  input  logic [3:0]       line_last_bytes,
  input  logic [9:0]       line_rows,
  output logic             burst_taken,
  input  logic [3:0][51:0] ring_base,          // address bits 63:12
  input  logic [3:0][23:0] ring_size,
  input  logic [3:0]       cache,
  input  logic [2:0]       protection,
  input  logic             queue_space,        // burst queue can take one more
  input  logic             address_space,      // address buffer can take one more
  input  logic             long_done,          // last W beat of a long line's burst
  output logic             burst_push,
  output logic [1:0]       burst_camera,
  output logic [3:0]       burst_beats,        // awlen[3:0]
  output logic             burst_line_end,
  output logic             burst_long,
  output logic [3:0]       burst_last_bytes,
  output logic [74:0]      address_payload     // awaddr, awlen[3:0], awcache, awprot
);

  logic [1:0]       active;             // short, long
  logic [1:0][23:0] offset_q;
  logic [1:0][9:0]  rows_q;
  logic             kind;
  logic [1:0]       long_bursts;        // formed, W not yet sent
  logic             long_space;
  logic [23:0]      offset;
  logic [9:0]       rows;
  logic [4:0]       to_boundary;
  logic [4:0]       beats;
  logic             line_end;
  logic [24:0]      advanced;
  logic [23:0]      next_offset;
  logic [51:0]      page;
  logic [23:0]      size;

  // CURRENT POSITION
  // A line's first burst comes straight from its queue entry, so a line of one burst costs one cycle. The long
  // line under way keeps its place here while short lines take their turns.
  assign kind = !turn_short;
  assign offset = active[kind] ? offset_q[kind] : line_offset;
  assign rows = active[kind] ? rows_q[kind] : line_rows;
  assign size = ring_size[turn_camera];

  // SPLIT
  // Bursts end at 256-byte boundaries, which hold the 4 KB boundaries and the ring end.
  assign to_boundary = 5'd16 - {1'b0, offset[3:0]};
  assign line_end = (rows <= 10'(to_boundary));
  assign beats = line_end ? rows[4:0] : to_boundary;
  assign advanced = {1'b0, offset} + 25'(beats);
  assign next_offset = (advanced >= {1'b0, size}) ? '0 : advanced[23:0];

  // PACING
  // At most three bursts of long lines are formed ahead of W, so that a short line formed later waits behind no more
  // than 48 beats. Three bursts cover the row pipeline, so a long line alone still keeps W busy.
  assign long_space = (long_bursts != 2'd3);
  assign burst_push = turn_valid && queue_space && address_space && (turn_short || long_space);
  assign burst_taken = burst_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_bursts <= '0;
    end else begin
      long_bursts <= long_bursts + 2'(burst_push && !turn_short) - 2'(long_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      offset_q <= '0;
      rows_q <= '0;
    end else if (burst_push) begin
      active[kind] <= !line_end;
      offset_q[kind] <= next_offset;
      rows_q[kind] <= rows - 10'(beats);
    end
  end

  // BURST RECORD
  assign burst_camera = turn_camera;
  assign burst_beats = 4'(beats - 5'd1);
  assign burst_line_end = line_end;
  assign burst_long = !turn_short;
  assign burst_last_bytes = line_last_bytes;

  // ADDRESS
  // Rings are 4 KB aligned, so row bits 7:0 fill address bits 11:4 and only the page adds.
  assign page = ring_base[turn_camera] + 52'(offset[23:8]);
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
      assert (!(turn_valid && rows == '0)) else $error("line of zero rows");
    end
  end

endmodule
