// Camera partition: one link in, line buffer, tag and row ports toward the merge.
module camera
  import hymettus_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [CAMERA_SCAN_CHAINS-1:0] scan_in,
  output logic [CAMERA_SCAN_CHAINS-1:0] scan_out,

  input  logic [31:0]                   link_tdata,
  input  logic [3:0]                    link_tkeep,
  input  logic                          link_tuser,
  input  logic                          link_tlast,
  input  logic                          link_tvalid,
  output logic                          link_tready,

  input  logic [63:0]                   host_time,
  input  logic                          time_valid,
  input  logic [EPOCH_BITS-1:0]         time_epoch,
  input  logic [31:0]                   encoder_count,

  output logic                          tag_valid,
  output logic [TAG_BITS-1:0]           tag_data,
  input  logic                          tag_credit,

  input  logic                          row_grant,
  output logic                          row_valid,
  output logic [127:0]                  row_data,

  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [9:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_rvalid,
  output logic [31:0]                   reg_rdata,
  output logic                          interrupt
);

  // Stitched after placement.
  assign scan_out = '0;

  // RESET
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic                  link_valid_q;
  logic                  link_user_q;
  logic                  link_last_q;
  logic [31:0]           link_data_q;
  logic [63:0]           host_time_q;
  logic                  time_valid_q;
  logic [EPOCH_BITS-1:0] time_epoch_q;
  logic [31:0]           encoder_count_q;
  logic                  tag_credit_q;
  logic                  row_grant_q;
  logic                  reg_valid_q;
  logic                  reg_write_q;
  logic [9:0]            reg_addr_q;
  logic [31:0]           reg_wdata_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      link_valid_q <= 1'b0;
      link_user_q <= 1'b0;
      link_last_q <= 1'b0;
      tag_credit_q <= 1'b0;
      row_grant_q <= 1'b0;
      reg_valid_q <= 1'b0;
      reg_write_q <= 1'b0;
    end else begin
      link_valid_q <= link_tvalid;
      link_user_q <= link_tuser;
      link_last_q <= link_tlast;
      tag_credit_q <= tag_credit;
      row_grant_q <= row_grant;
      reg_valid_q <= reg_valid;
      reg_write_q <= reg_write;
    end
  end

  // Ready also looks at the reset port, so that it is already low in the first cycle of the
  // internal reset and no beat is taken while the logic is held.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !reset_n) begin
      link_tready <= 1'b0;
    end else begin
      link_tready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    link_data_q <= link_tdata;
    host_time_q <= host_time;
    time_valid_q <= time_valid;
    time_epoch_q <= time_epoch;
    encoder_count_q <= encoder_count;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // HEADER PARSER
  logic                beat_valid;
  logic                beat_start;
  logic                beat_end;
  logic                beat_drop;
  logic [31:0]         beat_data;
  logic                line_accepted;
  logic                line_mono12;
  logic [13:0]         keep_first;
  logic [13:0]         keep_last;
  logic                tag_allocate;
  logic                tag_release;
  logic [TAG_BITS-1:0] tag_fields;
  logic [10:0]         free_rows;
  logic                event_sync;
  logic                event_format;
  logic                event_width;
  logic                event_short;
  logic                event_long;
  logic                event_window;
  logic                event_no_space;
  logic                enable;
  logic                window_enable;
  logic [13:0]         window_first;
  logic [13:0]         window_last;
  logic                tag_pop;

  camera_parser u_parser (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .link_valid     (link_valid_q),
    .link_user      (link_user_q),
    .link_last      (link_last_q),
    .link_data      (link_data_q),
    .host_time      (host_time_q),
    .time_valid     (time_valid_q),
    .time_epoch     (time_epoch_q),
    .encoder_count  (encoder_count_q),
    .enable         (enable),
    .window_enable  (window_enable),
    .window_first   (window_first),
    .window_last    (window_last),
    .row_read       (row_grant_q),
    .tag_pop        (tag_pop),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .beat_end       (beat_end),
    .beat_drop      (beat_drop),
    .beat_data      (beat_data),
    .line_accepted  (line_accepted),
    .line_mono12    (line_mono12),
    .keep_first     (keep_first),
    .keep_last      (keep_last),
    .tag_allocate   (tag_allocate),
    .tag_release    (tag_release),
    .tag_fields     (tag_fields),
    .free_rows      (free_rows),
    .event_sync     (event_sync),
    .event_format   (event_format),
    .event_width    (event_width),
    .event_short    (event_short),
    .event_long     (event_long),
    .event_window   (event_window),
    .event_no_space (event_no_space)
  );

  // UNPACKER
  logic        pixel_end;
  logic        pixel_drop;
  logic [2:0]  pixel_count;
  logic [47:0] pixel_data;

  camera_unpacker u_unpacker (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .beat_end      (beat_end),
    .beat_drop     (beat_drop),
    .beat_data     (beat_data),
    .line_accepted (line_accepted),
    .line_mono12   (line_mono12),
    .keep_first    (keep_first),
    .keep_last     (keep_last),
    .pixel_end     (pixel_end),
    .pixel_drop    (pixel_drop),
    .pixel_count   (pixel_count),
    .pixel_data    (pixel_data)
  );

  // PACKER AND WRITE BUFFER
  logic        write_valid;
  logic [9:0]  write_row;
  logic [95:0] write_data;
  logic        write_accept;
  logic        line_commit;
  logic [10:0] committed_end;

  camera_packer u_packer (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .pixel_end     (pixel_end),
    .pixel_drop    (pixel_drop),
    .pixel_count   (pixel_count),
    .pixel_data    (pixel_data),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_data    (write_data),
    .write_accept  (write_accept),
    .line_commit   (line_commit),
    .committed_end (committed_end)
  );

  // LINE BUFFER
  logic [10:0] read_pointer;

  camera_line_buffer u_line_buffer (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .row_grant    (row_grant_q),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .read_pointer (read_pointer),
    .write_valid  (write_valid),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_accept (write_accept)
  );

  // TAG QUEUE
  logic [4:0] tags_queued;

  camera_tag_queue u_tag_queue (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .tag_allocate (tag_allocate),
    .tag_release  (tag_release),
    .tag_fields   (tag_fields),
    .line_commit  (line_commit),
    .tag_credit   (tag_credit_q),
    .tag_valid    (tag_valid),
    .tag_data     (tag_data),
    .tag_pop      (tag_pop),
    .tags_queued  (tags_queued)
  );

  // REGISTERS
  camera_registers u_registers (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request_valid   (reg_valid_q),
    .request_write   (reg_write_q),
    .request_address (reg_addr_q),
    .request_data    (reg_wdata_q),
    .response_valid  (reg_rvalid),
    .response_data   (reg_rdata),
    .interrupt       (interrupt),
    .line_stored     (line_commit),
    .event_no_space  (event_no_space),
    .event_sync      (event_sync),
    .event_format    (event_format),
    .event_width     (event_width),
    .event_short     (event_short),
    .event_long      (event_long),
    .event_window    (event_window),
    .tags_queued     (tags_queued),
    .free_rows       (free_rows),
    .enable          (enable),
    .window_enable   (window_enable),
    .window_first    (window_first),
    .window_last     (window_last)
  );

  // READ ORDER CHECK
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (core_clk),
    .reset_n   (reset_n),
    .checks_on (checks_on)
  );

  // A row is read only from a line whose tag was pushed at least CAMERA_ROW_LATENCY cycles
  // earlier. Readable rows lie between the read pointer and the committed end, wrap bit included.
  property row_after_tag;
    @(posedge core_clk) disable iff (!reset_n || !checks_on)
      row_grant_q |-> 11'($past(committed_end, CAMERA_ROW_LATENCY) - read_pointer - 11'd1) < 11'(BUFFER_ROWS);
  endproperty

  assert property (row_after_tag)
    else $error("row %0d read before its tag was pushed", read_pointer);

endmodule
