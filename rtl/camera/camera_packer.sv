// Packs pixels into 128-bit rows and holds them in a two-row write buffer.
module camera_packer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        pixel_end,
  input  logic        pixel_drop,
  input  logic [2:0]  pixel_count,
  input  logic [47:0] pixel_data,

  output logic        write_valid,
  output logic [9:0]  write_row,
  output logic [95:0] write_data,      // eight 12-bit pixels, pixel 0 low
  input  logic        write_accept,

  output logic        line_commit,     // last row of a line written: push its tag
  output logic [10:0] committed_end    // row after the newest committed line
);

  // LANE PLACEMENT
  logic [2:0]  fill;
  logic [11:0] partial [7];
  logic [11:0] lanes [11];
  logic [3:0]  total;
  logic        row_full;
  logic        row_flush;
  logic [1:0]  deposits;

  // New pixels go in behind the partial row. Lanes 8 to 10 spill into the next row.
  always_comb begin
    for (int lane = 0; lane < 11; lane++) begin
      lanes[lane] = 12'd0;
    end
    for (int lane = 0; lane < 7; lane++) begin
      if (3'(lane) < fill) begin
        lanes[lane] = partial[lane];
      end
    end
    for (int position = 0; position < 8; position++) begin
      for (int source = 0; source < 4; source++) begin
        if (3'(position) == fill && 3'(source) < pixel_count) begin
          lanes[position + source] = pixel_data[12*source +: 12];
        end
      end
    end
  end

  assign total = {1'b0, fill} + {1'b0, pixel_count};
  assign row_full = total >= 4'd8;
  assign row_flush = pixel_end && (row_full ? total > 4'd8 : total != 4'd0);
  assign deposits = pixel_drop ? 2'd0 : 2'({1'b0, row_full} + {1'b0, row_flush});

  // ROW POINTERS
  logic [10:0] pack_row;
  logic [10:0] line_start;
  logic [10:0] pack_row_next;

  assign pack_row_next = pack_row + 11'(deposits);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= 3'd0;
      pack_row <= 11'd0;
      line_start <= 11'd0;
    end else begin
      if (pixel_drop || pixel_end) begin
        fill <= 3'd0;
      end else if (row_full) begin
        fill <= 3'(total - 4'd8);
      end else begin
        fill <= total[2:0];
      end
      if (pixel_drop) begin
        pack_row <= line_start;
      end else begin
        pack_row <= pack_row_next;
      end
      if (pixel_end) begin
        line_start <= pack_row_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 7; lane++) begin
      partial[lane] <= row_full ? (lane < 3 ? lanes[lane + 8] : 12'd0) : lanes[lane];
    end
  end

  // WRITE BUFFER
  // Rows of a line dropped after admission stay queued and are written anyway. They land in the
  // dropped line's own rows, ahead of the next line's writes, and no read reaches them.
  logic [1:0]  occupancy;
  logic [1:0]  remaining;
  logic        slot_last [2];
  logic [95:0] slot0_data;
  logic [95:0] slot1_data;
  logic [10:0] slot0_row;
  logic [10:0] slot1_row;
  logic        written;
  logic        load_slot0;
  logic        load_slot1;
  logic [95:0] deposit_first;
  logic [95:0] deposit_second;
  logic [95:0] slot0_source;
  logic [95:0] slot1_source;
  logic [10:0] slot0_row_source;
  logic [10:0] slot1_row_source;
  logic        mark_tail;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      deposit_first[12*lane +: 12] = lanes[lane];
      deposit_second[12*lane +: 12] = lane < 3 ? lanes[lane + 8] : 12'd0;
    end
  end

  assign written = occupancy != 2'd0 && write_accept;
  assign remaining = occupancy - {1'b0, written};
  assign load_slot0 = (remaining == 2'd0 && deposits != 2'd0) || (written && occupancy == 2'd2);
  assign load_slot1 = (remaining == 2'd0 && deposits == 2'd2) || (remaining == 2'd1 && deposits != 2'd0);
  assign slot0_source = remaining == 2'd0 ? deposit_first : slot1_data;
  assign slot0_row_source = remaining == 2'd0 ? pack_row : slot1_row;
  assign slot1_source = remaining == 2'd0 ? deposit_second : deposit_first;
  assign slot1_row_source = remaining == 2'd0 ? pack_row + 11'd1 : pack_row;
  assign mark_tail = pixel_end && deposits == 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= 2'd0;
      slot_last[0] <= 1'b0;
      slot_last[1] <= 1'b0;
    end else begin
      occupancy <= remaining + deposits;
      if (remaining == 2'd0) begin
        slot_last[0] <= pixel_end && deposits == 2'd1;
        slot_last[1] <= pixel_end && deposits == 2'd2;
      end else if (remaining == 2'd1) begin
        slot_last[0] <= (written ? slot_last[1] : slot_last[0]) || mark_tail;
        slot_last[1] <= pixel_end && deposits != 2'd0;
      end else begin
        slot_last[1] <= slot_last[1] || mark_tail;
      end
    end
  end

  logic slot0_clock;
  logic slot1_clock;

  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (load_slot0),
    .test_enable (scan_en),
    .gated_clk   (slot0_clock)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (load_slot1),
    .test_enable (scan_en),
    .gated_clk   (slot1_clock)
  );

  always_ff @(posedge slot0_clock) begin
    slot0_data <= slot0_source;
    slot0_row <= slot0_row_source;
  end

  always_ff @(posedge slot1_clock) begin
    slot1_data <= slot1_source;
    slot1_row <= slot1_row_source;
  end

  assign write_valid = occupancy != 2'd0;
  assign write_row = slot0_row[9:0];
  assign write_data = slot0_data;

  // COMMIT
  logic commit_written;
  logic commit_direct;

  assign commit_written = written && slot_last[0];
  assign commit_direct = mark_tail && remaining == 2'd0;
  assign line_commit = commit_written || commit_direct;

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (reset_n),
    .checks_on (checks_on)
  );

  // The link rate leaves room for one blocked write per row, so the buffer never overflows.
  always_ff @(posedge clk) begin
    if (checks_on && reset_n) begin
      assert (3'(remaining) + 3'(deposits) <= 3'd2)
        else $error("write buffer overflow");
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      committed_end <= 11'd0;
    end else if (commit_written) begin
      committed_end <= slot0_row + 11'd1;
    end else if (commit_direct) begin
      committed_end <= pack_row;
    end
  end

endmodule
