// Mono10p and Mono12p unpacking to pixels, column window and lane compaction.
module camera_unpacker (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic        beat_drop,
  input  logic [31:0] beat_data,
  input  logic        line_accepted,
  input  logic        line_mono12,
  input  logic [13:0] keep_first,
  input  logic [13:0] keep_last,

  output logic        pixel_end,
  output logic        pixel_drop,
  output logic [2:0]  pixel_count,      // 0 to 4 pixels in lanes 0 up
  output logic [47:0] pixel_data        // four 12-bit lanes
);

  // UNPACK STAGE
  logic [2:0]  carry_code;              // carried bits = 2 x code
  logic [7:0]  carry_bits;
  logic [13:0] lane_index [4];          // line pixel index of each lane
  logic        take_beat;
  logic [39:0] stream;
  logic [11:0] unpacked [4];
  logic [2:0]  unpacked_count;
  logic [2:0]  carry_code_next;
  logic [3:0]  lane_keep;

  assign take_beat = beat_valid && line_accepted;

  always_comb begin
    case (carry_code)
      3'd1:    stream = {6'd0, beat_data, carry_bits[7:6]};
      3'd2:    stream = {4'd0, beat_data, carry_bits[7:4]};
      3'd3:    stream = {2'd0, beat_data, carry_bits[7:2]};
      3'd4:    stream = {beat_data, carry_bits};
      default: stream = {8'd0, beat_data};
    endcase
  end

  always_comb begin
    if (line_mono12) begin
      for (int lane = 0; lane < 3; lane++) begin
        unpacked[lane] = stream[12*lane +: 12];
      end
      unpacked[3] = 12'd0;
      unpacked_count = carry_code == 3'd0 ? 3'd2 : 3'd3;
      case (carry_code)
        3'd0:    carry_code_next = 3'd4;
        3'd4:    carry_code_next = 3'd2;
        default: carry_code_next = 3'd0;
      endcase
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        unpacked[lane] = {2'b00, stream[10*lane +: 10]};
      end
      unpacked_count = carry_code == 3'd4 ? 3'd4 : 3'd3;
      carry_code_next = carry_code == 3'd4 ? 3'd0 : carry_code + 3'd1;
    end
  end

  // Window 0 only. A second window adds its own compare pair here.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_keep[lane] = 3'(lane) < unpacked_count && lane_index[lane] >= keep_first
        && lane_index[lane] <= keep_last;
    end
  end

  logic        unpack_valid;
  logic        unpack_end;
  logic        unpack_drop;
  logic [3:0]  unpack_keep;
  logic [11:0] unpack_pixels [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_code <= 3'd0;
      carry_bits <= 8'd0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_index[lane] <= 14'(lane);
      end
      unpack_valid <= 1'b0;
      unpack_end <= 1'b0;
      unpack_drop <= 1'b0;
      unpack_keep <= 4'd0;
    end else begin
      if (beat_start) begin
        carry_code <= 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
          lane_index[lane] <= 14'(lane);
        end
      end else if (take_beat) begin
        carry_code <= carry_code_next;
        carry_bits <= beat_data[31:24];
        for (int lane = 0; lane < 4; lane++) begin
          lane_index[lane] <= lane_index[lane] + 14'(unpacked_count);
        end
      end
      unpack_valid <= take_beat;
      unpack_end <= beat_end && line_accepted;
      unpack_drop <= beat_drop && line_accepted;
      unpack_keep <= take_beat ? lane_keep : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    unpack_pixels <= unpacked;
  end

  // COMPACTION STAGE
  logic [1:0]  first_lane;
  logic [2:0]  kept_count;
  logic [11:0] compact [4];

  always_comb begin
    casez (unpack_keep)
      4'b???1: first_lane = 2'd0;
      4'b??10: first_lane = 2'd1;
      4'b?100: first_lane = 2'd2;
      default: first_lane = 2'd3;
    endcase
    kept_count = 3'(unpack_keep[0]) + 3'(unpack_keep[1]) + 3'(unpack_keep[2]) + 3'(unpack_keep[3]);
    for (int lane = 0; lane < 4; lane++) begin
      compact[lane] = 12'd0;
      for (int source = 0; source < 4; source++) begin
        if (source - lane == int'(first_lane)) begin
          compact[lane] = unpack_pixels[source];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_end <= 1'b0;
      pixel_drop <= 1'b0;
      pixel_count <= 3'd0;
    end else begin
      pixel_end <= unpack_end;
      pixel_drop <= unpack_drop;
      pixel_count <= unpack_valid ? kept_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      pixel_data[12*lane +: 12] <= compact[lane];
    end
  end

endmodule
