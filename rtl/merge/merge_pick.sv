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
  input  logic [31:0]                      host_time,
  input  logic [EPOCH_BITS-1:0]            time_epoch,
  input  logic                             enable,
  input  logic                             descriptor_free,
  input  logic                             line_free,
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
  logic [3:0][3:0]  beats_q;         // [i][j], i < j: head i goes before head j
  logic [3:0][3:0]  beats;
  logic [3:0]       aged_q;
  logic [3:0]       stale_q;
  logic [3:0]       room_q;
  logic [3:0][23:0] next_write_q;
  logic [3:0]       eligible;
  logic [3:0]       aged;
  logic [3:0]       aged_eligible;
  logic [3:0][127:0] descriptor;

  // LINE ROWS
  for (genvar camera = 0; camera < 4; camera++) begin : g_rows
    assign head_rows[camera] = 10'(head_length[camera][LENGTH_BITS-1:4]) + 10'(|head_length[camera][3:0]);
  end

  // PAIRWISE ORDER
  // Bit 31 of (a - b) set means a is older than b. Only the i < j half is stored and the
  // other half is its complement, so the relation stays antisymmetric at a difference of 2^31.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          beats_q[i][j] <= (32'(head_time[j][31:0] - head_time[i][31:0]) < 32'h8000_0000);
        end
      end
    end
  end

  always_comb begin
    beats = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          beats[i][j] = beats_q[i][j];
        end else if (i > j) begin
          beats[i][j] = !beats_q[j][i];
        end
      end
    end
  end

  // AGE, RING ROOM AND NEXT WRITE POINTER
  // Each is computed from the registered head and pointers and is valid in the next
  // cycle only if the head did not change, which head_settled tells.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged_q <= '0;
      stale_q <= '0;
      room_q <= '0;
      next_write_q <= '0;
    end else begin
      for (int camera = 0; camera < 4; camera++) begin
        logic [24:0] room;
        logic [23:0] advanced;
        logic [24:0] wrapped;
        aged_q[camera] <= (32'(host_time - head_time[camera][31:0]) >= 32'h4000_0000);
        stale_q[camera] <= (head_epoch[camera] != time_epoch);
        room = {1'b0, ring_read[camera]} - {1'b0, ring_write[camera]} - 25'd1;
        if (room[24]) begin
          room = room + {1'b0, ring_size[camera]};
        end
        room_q[camera] <= (ring_size[camera] != '0) && (room >= 25'(head_rows[camera]));
        // Sum and wrapped sum are formed side by side to keep the head mux off a second carry chain.
        advanced = ring_write[camera] + 24'(head_length[camera][LENGTH_BITS-1:4])
                 + 24'(|head_length[camera][3:0]);
        wrapped = {1'b0, ring_write[camera]} - {1'b0, ring_size[camera]}
                + 25'(head_length[camera][LENGTH_BITS-1:4]) + 25'(|head_length[camera][3:0]);
        next_write_q[camera] <= wrapped[24] ? advanced : wrapped[23:0];
      end
    end
  end

  // PICK
  assign eligible = head_valid & head_settled & room_q
                  & {4{enable && descriptor_free && line_free}};
  assign aged = aged_q | stale_q;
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
    assign descriptor[camera] = {stale_q[camera], aged_q[camera], head_status[camera],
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
          ring_write[camera] <= next_write_q[camera];
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(pick_select)) else $error("more than one head picked");
      assert (!((eligible != '0) && !pick_valid)) else $error("eligible heads but no pick");
    end
  end

endmodule
