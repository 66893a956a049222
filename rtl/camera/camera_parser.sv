// Line header parser with length checks, window geometry and buffer admission.
module camera_parser
  import hymettus_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  link_valid,
  input  logic                  link_user,
  input  logic                  link_last,
  input  logic [31:0]           link_data,
  input  logic [63:0]           host_time,
  input  logic                  time_valid,
  input  logic [EPOCH_BITS-1:0] time_epoch,
  input  logic [31:0]           encoder_count,

  input  logic                  enable,
  input  logic                  window_enable,
  input  logic [13:0]           window_first,
  input  logic [13:0]           window_last,

  input  logic                  row_read,
  input  logic                  tag_pop,

  output logic                  beat_valid,
  output logic                  beat_start,
  output logic                  beat_end,
  output logic                  beat_drop,
  output logic [31:0]           beat_data,
  output logic                  line_accepted,   // admission result of the newest line
  output logic                  line_mono12,
  output logic [13:0]           keep_first,
  output logic [13:0]           keep_last,

  output logic                  tag_allocate,
  output logic                  tag_release,
  output logic [TAG_BITS-1:0]   tag_fields,

  output logic [10:0]           free_rows,

  output logic                  event_sync,
  output logic                  event_format,
  output logic                  event_width,
  output logic                  event_short,
  output logic                  event_long,
  output logic                  event_window,
  output logic                  event_no_space
);

  typedef enum logic [1:0] {
    IDLE,
    LINE,
    SKIP,                                // up to the next header beat
    SKIP_LONG                            // up to tlast or the next header beat
  } parser_state_t;

  parser_state_t state;
  parser_state_t state_next;
  logic [10:0]   beats_left;
  logic          expected_last;          // the next data beat should carry tlast
  logic          admission_pending;
  logic          admission_short;        // the header beat carried tlast
  logic          reserve_pending;
  logic [4:0]    tags_used;

  // LINE CONTEXT
  logic [63:0]           context_time;
  logic [31:0]           context_encoder;
  logic [EPOCH_BITS-1:0] context_epoch;
  logic                  context_time_invalid;
  logic                  context_windowed;
  logic                  context_window_error;
  logic [13:0]           context_pixels;

  // HEADER FIELDS
  logic        header_beat;
  logic        data_beat;
  logic        sync_ok;
  logic        format_ok;
  logic        width_ok;
  logic        header_mono12;
  logic [13:0] width;
  logic        header_valid;

  assign header_beat = link_valid && link_user;
  assign data_beat = link_valid && !link_user;
  assign sync_ok = link_data[31:24] == 8'hA5;
  assign format_ok = link_data[23:20] == 4'h1 || link_data[23:20] == 4'h2;
  assign header_mono12 = link_data[23:20] == 4'h2;
  assign width = {1'b0, link_data[12:0]};
  assign width_ok = width != 14'd0 && width <= 14'(MAX_LINE_PIXELS);
  assign header_valid = header_beat && enable && sync_ok && format_ok && width_ok;

  // LINE GEOMETRY
  logic        window_clipped;
  logic        window_error;
  logic [13:0] width_minus_first;
  logic [13:0] window_span;
  logic [13:0] stored_pixels;
  logic [13:0] stored_first;
  logic [13:0] stored_last;
  logic [10:0] mono10_beats;
  logic [10:0] mono12_beats;
  logic [10:0] expected_beats;

  // The span and the order of the window bounds depend on registers only, so they are
  // precomputed one cycle ahead. The bounds and the enable are registered with them, and a
  // header uses only this set, so that a window write never meets a header half applied.
  logic        window_reversed;
  logic        window_enable_q;
  logic [13:0] window_first_q;
  logic [13:0] window_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_span <= 14'd1;
      window_reversed <= 1'b0;
      window_enable_q <= 1'b0;
      window_first_q <= 14'd0;
      window_last_q <= 14'd0;
    end else begin
      window_span <= window_last - window_first + 14'd1;
      window_reversed <= window_first > window_last;
      window_enable_q <= window_enable;
      window_first_q <= window_first;
      window_last_q <= window_last;
    end
  end

  assign window_clipped = window_last_q >= width;
  assign window_error = window_enable_q && (window_reversed || window_first_q >= width);
  assign width_minus_first = width - window_first_q;
  assign stored_pixels = !window_enable_q ? width : window_clipped ? width_minus_first : window_span;
  assign stored_first = window_enable_q ? window_first_q : 14'd0;
  assign stored_last = (window_enable_q && !window_clipped) ? window_last_q : width - 14'd1;

  // Beats are ceil(width * 10 / 32) or ceil(width * 12 / 32), reduced to 5/16 and 3/8.
  assign mono10_beats = 11'(({width, 2'b00} + {2'b00, width} + 16'd15) >> 4);
  assign mono12_beats = 11'(({1'b0, width, 1'b0} + {2'b00, width} + 16'd7) >> 3);
  assign expected_beats = header_mono12 ? mono12_beats : mono10_beats;

  // ADMISSION
  logic space_ok;
  logic tag_space_ok;
  logic admit_reject_window;
  logic admit_reject_space;
  logic admit_reject;
  logic admit_pass;
  logic admit_short;

  assign space_ok = context_pixels <= {free_rows, 3'b000};
  assign tag_space_ok = tags_used < 5'(TAG_ENTRIES);
  assign admit_reject_window = admission_pending && context_window_error;
  assign admit_reject_space = admission_pending && !context_window_error && !(space_ok && tag_space_ok);
  assign admit_reject = admit_reject_window || admit_reject_space;
  assign admit_pass = admission_pending && !context_window_error && space_ok && tag_space_ok && !admission_short;
  // A header beat with tlast opens no line and reserves nothing. It still goes through
  // admission, so that a window or space drop counts ahead of the short line.
  assign admit_short = admission_short && !admit_reject;

  // BEAT CLASSIFICATION
  logic in_line;
  logic line_complete;
  logic line_long;
  logic line_short;
  logic line_drop;
  logic stray_beat;
  logic rollback;

  assign in_line = state == LINE;
  assign line_complete = in_line && data_beat && expected_last && link_last;
  assign line_long = in_line && data_beat && expected_last && !link_last;
  assign line_short = in_line && (header_beat || (data_beat && !expected_last && link_last));
  assign line_drop = line_long || line_short;
  assign stray_beat = state == IDLE && data_beat && enable && !(admission_short && admit_reject);

  // A line dropped in its own admission cycle never reserved anything.
  assign rollback = line_drop && !admission_pending;

  // STATE MACHINE
  always_comb begin
    state_next = state;
    if (header_valid && link_last) begin
      state_next = IDLE;
    end else if (header_beat) begin
      state_next = header_valid ? LINE : SKIP;
    end else if ((in_line || admission_short) && admit_reject) begin
      state_next = SKIP;
    end else if (data_beat) begin
      case (state)
        LINE: begin
          if (line_long) begin
            state_next = SKIP_LONG;
          end else if (link_last) begin
            state_next = IDLE;
          end
        end
        SKIP_LONG: begin
          if (link_last) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = state;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      beats_left <= 11'd0;
      expected_last <= 1'b0;
      admission_pending <= 1'b0;
      admission_short <= 1'b0;
      reserve_pending <= 1'b0;
      line_accepted <= 1'b0;
    end else begin
      state <= state_next;
      if (header_valid) begin
        beats_left <= expected_beats;
        expected_last <= header_mono12 ? width <= 14'd2 : width <= 14'd3;
      end else if (in_line && data_beat) begin
        beats_left <= beats_left - 11'd1;
        expected_last <= beats_left == 11'd2;
      end
      admission_pending <= header_valid;
      admission_short <= header_valid && link_last;
      reserve_pending <= admit_pass && !line_drop;
      if (admission_pending) begin
        line_accepted <= admit_pass && !line_drop;
      end
    end
  end

  // SPACE ACCOUNTING
  logic [10:0] line_rows;
  logic        reserve_net;
  logic        release_net;
  logic [10:0] free_hold;
  logic [10:0] free_minus;
  logic [10:0] free_plus;

  assign line_rows = context_pixels[13:3] + {10'd0, |context_pixels[2:0]};
  assign reserve_net = reserve_pending && !rollback;
  assign release_net = rollback && !reserve_pending;
  assign free_hold = free_rows + {10'd0, row_read};
  assign free_minus = free_hold - line_rows;
  assign free_plus = free_hold + line_rows;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_rows <= 11'(BUFFER_ROWS);
      tags_used <= 5'd0;
    end else begin
      if (reserve_net) begin
        free_rows <= free_minus;
      end else if (release_net) begin
        free_rows <= free_plus;
      end else begin
        free_rows <= free_hold;
      end
      tags_used <= tags_used + {4'd0, reserve_net} - {4'd0, release_net} - {4'd0, tag_pop};
    end
  end

  assign tag_allocate = reserve_net;
  assign tag_release = release_net;

  // CONTEXT REGISTERS
  logic context_clock;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    context_time <= host_time;
    context_encoder <= encoder_count;
    context_epoch <= time_epoch;
    context_time_invalid <= !time_valid;
    context_windowed <= window_enable_q;
    context_window_error <= window_error;
    context_pixels <= stored_pixels;
    line_mono12 <= header_mono12;
    keep_first <= stored_first;
    keep_last <= stored_last;
  end

  always_comb begin
    tag_fields = '0;
    tag_fields[TAG_TIME_LSB +: 64] = context_time;
    tag_fields[TAG_ENCODER_LSB +: 32] = context_encoder;
    tag_fields[TAG_LENGTH_LSB +: LENGTH_BITS] = {context_pixels[12:0], 1'b0};
    tag_fields[TAG_EPOCH_LSB +: EPOCH_BITS] = context_epoch;
    tag_fields[TAG_STATUS_LSB + STATUS_TIME_INVALID] = context_time_invalid;
    tag_fields[TAG_STATUS_LSB + STATUS_MONO12] = line_mono12;
    tag_fields[TAG_STATUS_LSB + STATUS_WINDOWED] = context_windowed;
  end

  // BEAT AND EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_end <= 1'b0;
      beat_drop <= 1'b0;
      event_sync <= 1'b0;
      event_format <= 1'b0;
      event_width <= 1'b0;
      event_short <= 1'b0;
      event_long <= 1'b0;
      event_window <= 1'b0;
      event_no_space <= 1'b0;
    end else begin
      beat_valid <= in_line && data_beat && !line_drop;
      beat_start <= header_valid;
      beat_end <= line_complete;
      beat_drop <= line_drop;
      event_sync <= (header_beat && enable && !sync_ok) || stray_beat;
      event_format <= header_beat && enable && sync_ok && !format_ok;
      event_width <= header_beat && enable && sync_ok && format_ok && !width_ok;
      event_short <= (line_short && !admit_reject) || admit_short;
      event_long <= line_long && !admit_reject;
      event_window <= admit_reject_window;
      event_no_space <= admit_reject_space;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= link_data;
  end

endmodule
