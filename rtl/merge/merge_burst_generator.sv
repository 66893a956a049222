// Splits the picked lines into INCR bursts of up to 256 bytes, one burst at a time, with cameras in turns.
module merge_burst_generator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       line_valid,
  input  logic [3:0]       line_short,
  input  logic [3:0]       line_within_64,
  input  logic [3:0]       line_within_256,
  input  logic [3:0][3:0]  line_last_bytes,
  input  logic [3:0][9:0]  line_rows,
  output logic [3:0]       line_pop,
  input  logic [3:0][51:0] ring_base,          // address bits 63:12
  input  logic [3:0][23:0] ring_size,
  input  logic [3:0]       ring_clear,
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

  logic [3:0][23:0] offset_q;           // ring offset of each camera's next burst
  logic [3:0]       active;             // line under way, rows left below
  logic [3:0][9:0]  rows_q;
  logic [3:0]       short_ready;
  logic [3:0]       long_ready;
  logic [3:0]       long_sized;         // long lines of the smallest size waiting
  logic [3:0]       long_under_way;
  logic [1:0]       short_last;         // camera of the last short burst
  logic [1:0]       long_last;          // camera of the last long burst
  logic [3:0]       short_select;
  logic [3:0]       long_select;
  logic             short_turn;
  logic [3:0]       select;
  logic [1:0]       camera;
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

  // TURNS
  // Short lines go ahead of long ones and take turns burst by burst. A long line of at most 64 rows goes ahead of
  // longer ones, and one of at most 256 rows ahead of those, so a camera's medium line never waits for another
  // camera's 4,096-pixel line. Among long lines of one size, the line under way is written to its end, so that
  // W stays busy when every camera has long lines, and the next one is started in turns among the cameras.
  assign short_ready = line_valid & line_short;
  assign long_ready = line_valid & ~line_short;
  assign long_sized = ((long_ready & line_within_64) != '0) ? (long_ready & line_within_64)
                    : ((long_ready & line_within_256) != '0) ? (long_ready & line_within_256)
                    : long_ready;
  assign long_under_way = long_sized & active;

  always_comb begin
    short_select = '0;
    long_select = '0;
    for (int step = 4; step >= 1; step--) begin
      if (short_ready[2'(short_last + 2'(step))]) short_select = 4'b0001 << 2'(short_last + 2'(step));
      if (long_sized[2'(long_last + 2'(step))]) long_select = 4'b0001 << 2'(long_last + 2'(step));
    end
    for (int index = 3; index >= 0; index--) begin
      if (long_under_way[index]) long_select = 4'b0001 << index;
    end
  end

  // PACING
  // At most three bursts of long lines are formed ahead of W, so that a short line formed later waits behind no more
  // than 48 beats. Three bursts cover the row pipeline, so a long line alone still keeps W busy.
  assign long_space = (long_bursts != 2'd3);
  assign short_turn = (short_ready != '0);
  assign select = short_turn ? short_select : (long_space ? long_select : '0);
  assign burst_push = (select != '0) && queue_space && address_space;
  assign camera = {select[3] | select[2], select[3] | select[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_bursts <= '0;
      short_last <= 2'd3;
      long_last <= 2'd3;
    end else begin
      long_bursts <= long_bursts + 2'(burst_push && !short_turn) - 2'(long_done);
      if (burst_push && short_turn) short_last <= camera;
      if (burst_push && !short_turn) long_last <= camera;
    end
  end

  // CURRENT POSITION
  // A camera's lines lie back to back in its ring, so its next burst starts where its last one ended. A line's first
  // burst takes its rows straight from its queue entry, so a line of one burst costs one cycle.
  always_comb begin
    offset = '0;
    rows = '0;
    size = '0;
    page = '0;
    burst_last_bytes = '0;
    for (int index = 0; index < 4; index++) begin
      if (select[index]) begin
        offset = offset_q[index];
        rows = active[index] ? rows_q[index] : line_rows[index];
        size = ring_size[index];
        page = ring_base[index];
        burst_last_bytes = line_last_bytes[index];
      end
    end
  end

  // SPLIT
  // Bursts end at 256-byte boundaries, which hold the 4 KB boundaries and the ring end.
  assign to_boundary = 5'd16 - {1'b0, offset[3:0]};
  assign line_end = (rows <= 10'(to_boundary));
  assign beats = line_end ? rows[4:0] : to_boundary;
  assign advanced = {1'b0, offset} + 25'(beats);
  assign next_offset = (advanced >= {1'b0, size}) ? '0 : advanced[23:0];
  assign line_pop = burst_push && line_end ? select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      offset_q <= '0;
      rows_q <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (ring_clear[index]) begin
          offset_q[index] <= '0;
        end else if (burst_push && select[index]) begin
          offset_q[index] <= next_offset;
        end
        if (burst_push && select[index]) begin
          active[index] <= !line_end;
          rows_q[index] <= rows - 10'(beats);
        end
      end
    end
  end

  // BURST RECORD
  assign burst_camera = camera;
  assign burst_beats = 4'(beats - 5'd1);
  assign burst_line_end = line_end;
  assign burst_long = !short_turn;

  // ADDRESS
  // Rings are 4 KB aligned, so row bits 7:0 fill address bits 11:4 and only the page adds.
  assign address_payload = {page + 52'(offset[23:8]), offset[7:0], 4'b0000, burst_beats, cache, protection};

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!((select != '0) && rows == '0)) else $error("line of zero rows");
      assert ($onehot0(select)) else $error("more than one camera selected");
      assert (!(long_done && long_bursts == '0)) else $error("long burst sent that was not formed");
    end
  end

endmodule
