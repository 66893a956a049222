// Merge partition: picks completed lines oldest first and writes them to the host rings.
module merge
  import hymettus_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [MERGE_SCAN_CHAINS-1:0]  scan_in,
  output logic [MERGE_SCAN_CHAINS-1:0]  scan_out,

  input  logic [31:0]                   host_time,
  input  logic [EPOCH_BITS-1:0]         time_epoch,

  input  logic                          cam0_tag_valid,
  input  logic [TAG_BITS-1:0]           cam0_tag_data,
  output logic                          cam0_tag_credit,
  output logic                          cam0_row_grant,
  input  logic                          cam0_row_valid,
  input  logic [127:0]                  cam0_row_data,
  input  logic                          cam1_tag_valid,
  input  logic [TAG_BITS-1:0]           cam1_tag_data,
  output logic                          cam1_tag_credit,
  output logic                          cam1_row_grant,
  input  logic                          cam1_row_valid,
  input  logic [127:0]                  cam1_row_data,
  input  logic                          cam2_tag_valid,
  input  logic [TAG_BITS-1:0]           cam2_tag_data,
  output logic                          cam2_tag_credit,
  output logic                          cam2_row_grant,
  input  logic                          cam2_row_valid,
  input  logic [127:0]                  cam2_row_data,
  input  logic                          cam3_tag_valid,
  input  logic [TAG_BITS-1:0]           cam3_tag_data,
  output logic                          cam3_tag_credit,
  output logic                          cam3_row_grant,
  input  logic                          cam3_row_valid,
  input  logic [127:0]                  cam3_row_data,

  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [9:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_rvalid,
  output logic [31:0]                   reg_rdata,
  output logic                          interrupt,

  output logic [3:0]                    m_axi_awid,
  output logic [63:0]                   m_axi_awaddr,
  output logic [7:0]                    m_axi_awlen,
  output logic [2:0]                    m_axi_awsize,
  output logic [1:0]                    m_axi_awburst,
  output logic                          m_axi_awlock,
  output logic [3:0]                    m_axi_awcache,
  output logic [2:0]                    m_axi_awprot,
  output logic                          m_axi_awvalid,
  input  logic                          m_axi_awready,
  output logic [127:0]                  m_axi_wdata,
  output logic [15:0]                   m_axi_wstrb,
  output logic                          m_axi_wlast,
  output logic                          m_axi_wvalid,
  input  logic                          m_axi_wready,
  input  logic [3:0]                    m_axi_bid,
  input  logic [1:0]                    m_axi_bresp,
  input  logic                          m_axi_bvalid,
  output logic                          m_axi_bready,

  output logic [127:0]                  desc_tdata,
  output logic                          desc_tvalid,
  input  logic                          desc_tready
);

  localparam int LINE_DEPTH = 8;

  logic                 reset_n;
  logic [31:0]          host_time_q;
  logic [EPOCH_BITS-1:0] time_epoch_q;

  logic [3:0]           tag_valid;
  logic [3:0][TAG_BITS-1:0] tag_data;
  logic [3:0]           tag_credit;
  logic [3:0]           row_valid;
  logic [3:0][127:0]    row_data;
  logic [3:0]           row_grant;

  logic [3:0]           head_valid;
  logic [3:0]           head_settled;
  logic [3:0][47:0]     head_time;
  logic [3:0][31:0]     head_encoder;
  logic [3:0][LENGTH_BITS-1:0] head_length;
  logic [3:0][EPOCH_BITS-1:0]  head_epoch;
  logic [3:0][TAG_STATUS_BITS-1:0] head_status;
  logic [3:0][31:0]     second_time;
  logic [3:0][LENGTH_BITS-1:0] second_length;
  logic [3:0][EPOCH_BITS-1:0]  second_epoch;

  logic                 enable;
  logic [3:0]           cache;
  logic [2:0]           protection;
  logic [3:0][51:0]     ring_base;
  logic [3:0][23:0]     ring_size;
  logic [3:0][23:0]     ring_read;
  logic [3:0][23:0]     ring_write;
  logic [3:0][23:0]     ring_done;
  logic [3:0]           ring_clear;
  logic [3:0]           line_done;

  logic                 pick_valid;
  logic [3:0]           pick_select;
  logic [1:0]           pick_camera;
  logic [127:0]         pick_descriptor;
  logic [9:0]           pick_rows;
  logic                 descriptor_free;
  logic [8:0]           descriptors_queued;
  logic [3:0]           line_free;

  logic [3:0]           line_valid;
  logic [3:0]           line_short;
  logic [3:0]           line_within_64;
  logic [3:0]           line_within_256;
  logic [3:0][3:0]      line_last_bytes;
  logic [3:0][9:0]      line_rows;
  logic [3:0]           line_pop;

  logic [1:0]           rows_released;
  logic                 steer_valid;
  logic [1:0]           steer_camera;
  logic                 staged_valid;
  logic [127:0]         staged_data;
  logic                 staged_pop;

  logic                 burst_push;
  logic [1:0]           burst_camera;
  logic [3:0]           burst_beats;
  logic                 burst_line_end;
  logic                 burst_long;
  logic [3:0]           burst_last_bytes;
  logic                 burst_space;
  logic [74:0]          address_payload;
  logic [74:0]          address_out;
  logic [3:0]           address_length;
  logic [1:0]           address_count;
  logic                 address_accepted;

  logic                 grant_burst_valid;
  logic [1:0]           grant_burst_camera;
  logic [3:0]           grant_burst_beats;
  logic                 grant_burst_pop;
  logic                 data_burst_valid;
  logic [3:0]           data_burst_beats;
  logic                 data_burst_line_end;
  logic                 data_burst_long;
  logic [3:0]           data_burst_last_bytes;
  logic                 data_burst_pop;
  logic                 data_push;
  logic [144:0]         data_payload;
  logic [144:0]         data_out;
  logic [1:0]           data_count;
  logic                 data_accepted_unused;

  logic                 response;
  logic                 write_error;
  logic [1:0]           write_error_camera;
  logic [1:0]           write_error_response;
  logic [5:0]           bursts_outstanding;

  logic                 unused_inputs;

  // RESET AND TIME INPUTS
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      host_time_q <= '0;
      time_epoch_q <= '0;
    end else begin
      host_time_q <= host_time;
      time_epoch_q <= time_epoch;
    end
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;
  assign unused_inputs = ^{test_mode, scan_in, m_axi_bid, data_accepted_unused};

  // CAMERA PORTS
  assign tag_valid = {cam3_tag_valid, cam2_tag_valid, cam1_tag_valid, cam0_tag_valid};
  assign tag_data = {cam3_tag_data, cam2_tag_data, cam1_tag_data, cam0_tag_data};
  assign row_valid = {cam3_row_valid, cam2_row_valid, cam1_row_valid, cam0_row_valid};
  assign row_data = {cam3_row_data, cam2_row_data, cam1_row_data, cam0_row_data};
  assign {cam3_tag_credit, cam2_tag_credit, cam1_tag_credit, cam0_tag_credit} = tag_credit;
  assign {cam3_row_grant, cam2_row_grant, cam1_row_grant, cam0_row_grant} = row_grant;

  // HEAD BUFFERS
  for (genvar camera = 0; camera < 4; camera++) begin : g_head
    merge_head_buffer u_head (
      .clk           (core_clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .tag_valid     (tag_valid[camera]),
      .tag_data      (tag_data[camera]),
      .pop           (pick_select[camera]),
      .head_valid    (head_valid[camera]),
      .head_settled  (head_settled[camera]),
      .head_time     (head_time[camera]),
      .head_encoder  (head_encoder[camera]),
      .head_length   (head_length[camera]),
      .head_epoch    (head_epoch[camera]),
      .head_status   (head_status[camera]),
      .second_time   (second_time[camera]),
      .second_length (second_length[camera]),
      .second_epoch  (second_epoch[camera]),
      .credit        (tag_credit[camera])
    );
  end

  // PICK
  merge_pick u_pick (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .head_valid      (head_valid),
    .head_settled    (head_settled),
    .head_time       (head_time),
    .head_encoder    (head_encoder),
    .head_length     (head_length),
    .head_epoch      (head_epoch),
    .head_status     (head_status),
    .second_time     (second_time),
    .second_length   (second_length),
    .second_epoch    (second_epoch),
    .host_time       (host_time_q),
    .time_epoch      (time_epoch_q),
    .enable          (enable),
    .descriptor_free (descriptor_free),
    .line_free       (line_free),
    .ring_read       (ring_read),
    .ring_size       (ring_size),
    .ring_clear      (ring_clear),
    .ring_write      (ring_write),
    .pick_valid      (pick_valid),
    .pick_select     (pick_select),
    .pick_camera     (pick_camera),
    .pick_descriptor (pick_descriptor),
    .pick_rows       (pick_rows)
  );

  // DESCRIPTORS
  merge_descriptor_queue u_descriptor (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (pick_valid),
    .push_data (pick_descriptor),
    .free      (descriptor_free),
    .queued    (descriptors_queued),
    .tready    (desc_tready),
    .tvalid    (desc_tvalid),
    .tdata     (desc_tdata)
  );

  // PICKED LINES
  merge_line_queue #(
    .DEPTH (LINE_DEPTH)
  ) u_line (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push            (pick_valid),
    .push_camera     (pick_camera),
    .push_last_bytes (pick_descriptor[DESC_LENGTH_LSB +: 4]),
    .push_rows       (pick_rows),
    .free            (line_free),
    .line_valid      (line_valid),
    .line_short      (line_short),
    .line_within_64  (line_within_64),
    .line_within_256 (line_within_256),
    .line_last_bytes (line_last_bytes),
    .line_rows       (line_rows),
    .line_pop        (line_pop)
  );

  // ROW FETCH AND STAGING
  merge_row_scheduler u_scheduler (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .burst_valid   (grant_burst_valid),
    .burst_camera  (grant_burst_camera),
    .burst_beats   (grant_burst_beats),
    .burst_pop     (grant_burst_pop),
    .rows_released (rows_released),
    .row_grant     (row_grant),
    .steer_valid   (steer_valid),
    .steer_camera  (steer_camera)
  );

  merge_staging u_staging (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .steer_valid   (steer_valid),
    .steer_camera  (steer_camera),
    .rows_released (rows_released),
    .head_valid    (staged_valid),
    .head_data     (staged_data),
    .pop           (staged_pop)
  );

  // WRITE ADDRESSES
  merge_burst_generator u_generator (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .line_valid       (line_valid),
    .line_short       (line_short),
    .line_within_64   (line_within_64),
    .line_within_256  (line_within_256),
    .line_last_bytes  (line_last_bytes),
    .line_rows        (line_rows),
    .line_pop         (line_pop),
    .ring_base        (ring_base),
    .ring_size        (ring_size),
    .ring_clear       (ring_clear),
    .cache            (cache),
    .protection       (protection),
    .queue_space      (burst_space),
    .address_space    (address_count != 2'd2),
    .long_done        (data_burst_pop && data_burst_long),
    .burst_push       (burst_push),
    .burst_camera     (burst_camera),
    .burst_beats      (burst_beats),
    .burst_line_end   (burst_line_end),
    .burst_long       (burst_long),
    .burst_last_bytes (burst_last_bytes),
    .address_payload  (address_payload)
  );

  merge_output_buffer #(
    .WIDTH (75),
    .DEPTH (2)
  ) u_address (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (burst_push),
    .push_data (address_payload),
    .ready     (m_axi_awready),
    .out_valid (m_axi_awvalid),
    .out_data  (address_out),
    .accepted  (address_accepted),
    .count     (address_count)
  );

  // Bursts hold at most 16 beats.
  assign {m_axi_awaddr, address_length, m_axi_awcache, m_axi_awprot} = address_out;
  assign m_axi_awlen = {4'b0000, address_length};
  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;

  // OUTSTANDING BURSTS AND RESPONSES
  merge_burst_queue #(
    .ENTRIES (MAX_OUTSTANDING_BURSTS)
  ) u_bursts (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push            (burst_push),
    .push_camera     (burst_camera),
    .push_beats      (burst_beats),
    .push_line_end   (burst_line_end),
    .push_long       (burst_long),
    .push_last_bytes (burst_last_bytes),
    .ring_size       (ring_size),
    .space           (burst_space),
    .grant_valid     (grant_burst_valid),
    .grant_camera    (grant_burst_camera),
    .grant_beats     (grant_burst_beats),
    .grant_pop       (grant_burst_pop),
    .data_valid      (data_burst_valid),
    .data_beats      (data_burst_beats),
    .data_line_end   (data_burst_line_end),
    .data_long       (data_burst_long),
    .data_last_bytes (data_burst_last_bytes),
    .data_pop        (data_burst_pop),
    .bvalid          (m_axi_bvalid),
    .bresp           (m_axi_bresp),
    .bready          (m_axi_bready),
    .response        (response),
    .ring_clear      (ring_clear),
    .ring_done       (ring_done),
    .line_done       (line_done),
    .error           (write_error),
    .error_camera    (write_error_camera),
    .error_response  (write_error_response)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bursts_outstanding <= '0;
    end else begin
      bursts_outstanding <= bursts_outstanding + 6'(address_accepted) - 6'(response);
    end
  end

  // WRITE DATA
  merge_write_data u_data (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .row_valid        (staged_valid),
    .row_data         (staged_data),
    .row_pop          (staged_pop),
    .burst_valid      (data_burst_valid),
    .burst_beats      (data_burst_beats),
    .burst_line_end   (data_burst_line_end),
    .burst_last_bytes (data_burst_last_bytes),
    .burst_pop        (data_burst_pop),
    .data_space       (data_count != 2'd2),
    .data_push        (data_push),
    .data_payload     (data_payload)
  );

  merge_output_buffer #(
    .WIDTH (145),
    .DEPTH (2)
  ) u_write (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (data_push),
    .push_data (data_payload),
    .ready     (m_axi_wready),
    .out_valid (m_axi_wvalid),
    .out_data  (data_out),
    .accepted  (data_accepted_unused),
    .count     (data_count)
  );

  assign {m_axi_wdata, m_axi_wstrb, m_axi_wlast} = data_out;

  // REGISTERS
  merge_registers u_registers (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rvalid         (reg_rvalid),
    .reg_rdata          (reg_rdata),
    .interrupt          (interrupt),
    .enable             (enable),
    .cache              (cache),
    .protection         (protection),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_read          (ring_read),
    .ring_clear         (ring_clear),
    .ring_write         (ring_write),
    .ring_done          (ring_done),
    .line_done          (line_done),
    .bursts_outstanding (bursts_outstanding),
    .descriptors_queued (descriptors_queued),
    .error              (write_error),
    .error_camera       (write_error_camera),
    .error_response     (write_error_response)
  );

endmodule
