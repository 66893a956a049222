// One-cycle oldest-first pick among the four camera heads, with ring write pointers.
module merge_pick
  import hymettus_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [3:0]                       head_valid,
  input  logic [3:0]                       head_settled,
  input  logic [3:0][47:0]                 head_time,
  input  logic [3:0][31:0]                 head_encoder,
  input  logic [3:0][LENGTH_BITS-1:0]      head_length,
  input  logic [3:0][EPOCH_BITS-1:0]       head_epoch,
  input  logic [3:0][TAG_STATUS_BITS-1:0]  head_status,
  input  logic [3:0][31:0]                 second_time,
  input  logic [3:0][LENGTH_BITS-1:0]      second_length,
  input  logic [3:0][EPOCH_BITS-1:0]       second_epoch,
  input  logic [31:0]                      host_time,
  input  logic [EPOCH_BITS-1:0]            time_epoch,
  input  logic                             enable,
  input  logic                             descriptor_free,
  input  logic [3:0]                       line_free,
  input  logic [3:0][23:0]                 ring_read,
  input  logic [3:0][23:0]                 ring_size,
  input  logic [3:0]                       ring_clear,
  output logic [3:0][23:0]                 ring_write,
  output logic                             pick_valid,
  output logic [3:0]                       pick_select,
  output logic [1:0]                       pick_camera,
  output logic [127:0]                     pick_descriptor,
  output logic [9:0]                       pick_rows
);

  logic [3:0][9:0]  head_rows;
  logic [3:0][9:0]  second_rows;
  logic [3:0]       popped_q;        // camera picked in the previous cycle
  logic [3:0][3:0]  head_beats_q;    // [i][j], i < j: head i goes before head j
  logic [3:0][3:0]  second_beats_q;  // [i][j], i != j: second entry of i goes before head j
  logic [3:0][3:0]  beats;
  logic [3:0]       head_aged_q;
  logic [3:0]       head_stale_q;
  logic [3:0]       head_room_q;
  logic [3:0][23:0] head_next_write_q;
  logic [3:0]       second_aged_q;
  logic [3:0]       second_stale_q;
  logic [3:0]       second_room_q;
  logic [3:0][23:0] second_next_write_q;
  logic [3:0][24:0] free_rows;
  logic [3:0][10:0] both_rows;
  logic [3:0][23:0] head_advanced;
  logic [3:0][24:0] head_wrapped;
  logic [3:0][23:0] second_advanced;
  logic [3:0][24:0] second_wrapped;
  logic [3:0]       aged_time;
  logic [3:0]       stale;
  logic [3:0]       room;
  logic [3:0][23:0] next_write;
  logic [3:0]       eligible;
  logic [3:0]       aged;
  logic [3:0]       aged_eligible;
  logic [3:0][127:0] descriptor;

  // LINE ROWS
  for (genvar camera = 0; camera < 4; camera++) begin : g_rows
    assign head_rows[camera] = 10'(head_length[camera][LENGTH_BITS-1:4]) + 10'(|head_length[camera][3:0]);
    assign second_rows[camera] = 10'(second_length[camera][LENGTH_BITS-1:4]) + 10'(|second_length[camera][3:0]);
  end

  // LAST PICK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_q <= '0;
    end else begin
      popped_q <= pick_select;
    end
  end

  // PAIRWISE ORDER
  // Bit 31 of (a - b) set means a is older than b, and equal times go to the lower camera.
  // For heads only the i < j half is stored and the other half is its complement, so the
  // relation stays antisymmetric at a difference of 2^31. The second entry of every camera is
  // compared with the other heads as well, for use after that camera's pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_beats_q <= '0;
      second_beats_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i < j) begin
            head_beats_q[i][j] <= (32'(head_time[j][31:0] - head_time[i][31:0]) < 32'h8000_0000);
            second_beats_q[i][j] <= (32'(head_time[j][31:0] - second_time[i]) < 32'h8000_0000);
          end else if (i > j) begin
            second_beats_q[i][j] <= (32'(second_time[i] - head_time[j][31:0]) >= 32'h8000_0000);
          end
        end
      end
    end
  end

  // Only one camera pops per cycle, so each pair takes either the head bit or the bit of the
  // popped camera's second entry.
  always_comb begin
    beats = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        logic after_pop;
        after_pop = (popped_q[i] && second_beats_q[i][j]) || (popped_q[j] && !second_beats_q[j][i]);
        beats[i][j] = (popped_q[i] || popped_q[j]) ? after_pop : head_beats_q[i][j];
        beats[j][i] = !beats[i][j];
      end
    end
  end

  // AGE, RING ROOM AND NEXT WRITE POINTER
  // The pointer terms do not depend on the head buffers and are formed side by side with the
  // head multiplexers, so a head takes one carry chain to each of these registers.
  for (genvar camera = 0; camera < 4; camera++) begin : g_ring_terms
    logic [24:0] free_low;
    logic [24:0] free_high;
    logic [24:0] write_low;
    logic [24:0] head_part;
    logic [24:0] second_part;

    assign free_low = {1'b0, ring_read[camera]} - {1'b0, ring_write[camera]} - 25'd1;
    assign free_high = {1'b0, ring_read[camera]} - {1'b0, ring_write[camera]} - 25'd1 + {1'b0, ring_size[camera]};
    assign free_rows[camera] = free_low[24] ? free_high : free_low;
    assign write_low = {1'b0, ring_write[camera]} - {1'b0, ring_size[camera]};

    assign both_rows[camera] = 11'(head_rows[camera]) + 11'(second_rows[camera]);
    assign head_part = 25'(head_length[camera][LENGTH_BITS-1:4]) + 25'(|head_length[camera][3:0]);
    assign second_part = 25'(second_length[camera][LENGTH_BITS-1:4]) + 25'(|second_length[camera][3:0]);
    assign head_advanced[camera] = ring_write[camera] + head_part[23:0];
    assign head_wrapped[camera] = write_low + head_part;
    assign second_advanced[camera] = ring_write[camera] + head_part[23:0] + second_part[23:0];
    assign second_wrapped[camera] = write_low + head_part + second_part;
  end

  // The head values hold in the next cycle if the head stays. The second entry values assume
  // that the head is picked in this cycle, so they hold in the next cycle after that pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_aged_q <= '0;
      head_stale_q <= '0;
      head_room_q <= '0;
      head_next_write_q <= '0;
      second_aged_q <= '0;
      second_stale_q <= '0;
      second_room_q <= '0;
      second_next_write_q <= '0;
    end else begin
      for (int camera = 0; camera < 4; camera++) begin
        head_aged_q[camera] <= (32'(host_time - head_time[camera][31:0]) >= 32'h4000_0000);
        head_stale_q[camera] <= (head_epoch[camera] != time_epoch);
        second_aged_q[camera] <= (32'(host_time - second_time[camera]) >= 32'h4000_0000);
        second_stale_q[camera] <= (second_epoch[camera] != time_epoch);
        head_room_q[camera] <= (ring_size[camera] != '0) && (free_rows[camera] >= 25'(head_rows[camera]));
        second_room_q[camera] <= (ring_size[camera] != '0) && (free_rows[camera] >= 25'(both_rows[camera]));
        head_next_write_q[camera] <= head_wrapped[camera][24] ? head_advanced[camera] : head_wrapped[camera][23:0];
        // Both lines fit in the ring when this value is used, so the sum wraps at most once.
        second_next_write_q[camera] <= second_wrapped[camera][24] ? second_advanced[camera]
                                                                   : second_wrapped[camera][23:0];
      end
    end
  end

  assign aged_time = (popped_q & second_aged_q) | (~popped_q & head_aged_q);
  assign stale = (popped_q & second_stale_q) | (~popped_q & head_stale_q);
  assign room = (popped_q & second_room_q) | (~popped_q & head_room_q);

  for (genvar camera = 0; camera < 4; camera++) begin : g_next_write
    assign next_write[camera] = popped_q[camera] ? second_next_write_q[camera] : head_next_write_q[camera];
  end

  // PICK
  assign eligible = head_valid & head_settled & room & line_free
                  & {4{enable && descriptor_free}};
  assign aged = aged_time | stale;
  assign aged_eligible = eligible & aged;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic oldest;
      logic lower_aged;
      oldest = 1'b1;
      lower_aged = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          oldest = oldest && (!eligible[j] || beats[i][j]);
        end
        if (j < i) begin
          lower_aged = lower_aged || aged_eligible[j];
        end
      end
      if (aged[i]) begin
        pick_select[i] = eligible[i] && !lower_aged;
      end else begin
        pick_select[i] = eligible[i] && (aged_eligible == '0) && oldest;
      end
    end
  end

  assign pick_valid = |pick_select;
  assign pick_camera = {pick_select[3] | pick_select[2], pick_select[3] | pick_select[1]};

  // DESCRIPTOR
  for (genvar camera = 0; camera < 4; camera++) begin : g_descriptor
    assign descriptor[camera] = {stale[camera], aged_time[camera], head_status[camera],
                                 2'(camera), head_length[camera], ring_write[camera],
                                 head_encoder[camera], head_time[camera]};
  end

  always_comb begin
    pick_descriptor = '0;
    pick_rows = '0;
    for (int camera = 0; camera < 4; camera++) begin
      pick_descriptor = pick_descriptor | ({128{pick_select[camera]}} & descriptor[camera]);
      pick_rows = pick_rows | ({10{pick_select[camera]}} & head_rows[camera]);
    end
  end

  // RING WRITE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= '0;
    end else begin
      for (int camera = 0; camera < 4; camera++) begin
        if (ring_clear[camera]) begin
          ring_write[camera] <= '0;
        end else if (pick_select[camera]) begin
          ring_write[camera] <= next_write[camera];
        end
      end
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
      assert ($onehot0(pick_select)) else $error("more than one head picked");
      assert (!((eligible != '0) && !pick_valid)) else $error("eligible heads but no pick");
    end
  end

endmodule
