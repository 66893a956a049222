// Hymettus-MFA top: four camera partitions, the merge partition and the top's own logic.
module hymettus
  import hymettus_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   core_rst_n,
  input  logic                   ts_clk,
  input  logic                   ts_rst_n,

  // CAMERA LINKS
  input  logic [31:0]            link0_tdata,
  input  logic [3:0]             link0_tkeep,
  input  logic                   link0_tuser,
  input  logic                   link0_tlast,
  input  logic                   link0_tvalid,
  output logic                   link0_tready,
  input  logic [31:0]            link1_tdata,
  input  logic [3:0]             link1_tkeep,
  input  logic                   link1_tuser,
  input  logic                   link1_tlast,
  input  logic                   link1_tvalid,
  output logic                   link1_tready,
  input  logic [31:0]            link2_tdata,
  input  logic [3:0]             link2_tkeep,
  input  logic                   link2_tuser,
  input  logic                   link2_tlast,
  input  logic                   link2_tvalid,
  output logic                   link2_tready,
  input  logic [31:0]            link3_tdata,
  input  logic [3:0]             link3_tkeep,
  input  logic                   link3_tuser,
  input  logic                   link3_tlast,
  input  logic                   link3_tvalid,
  output logic                   link3_tready,

  // AXI4 WRITE MASTER
  output logic [3:0]             m_axi_awid,
  output logic [63:0]            m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic [2:0]             m_axi_awsize,
  output logic [1:0]             m_axi_awburst,
  output logic                   m_axi_awlock,
  output logic [3:0]             m_axi_awcache,
  output logic [2:0]             m_axi_awprot,
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [127:0]           m_axi_wdata,
  output logic [15:0]            m_axi_wstrb,
  output logic                   m_axi_wlast,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  input  logic [3:0]             m_axi_bid,
  input  logic [1:0]             m_axi_bresp,
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready,

  // DESCRIPTOR STREAM
  output logic [127:0]           desc_tdata,
  output logic                   desc_tvalid,
  input  logic                   desc_tready,

  // AXI4-LITE SLAVE
  input  logic [15:0]            s_axil_awaddr,
  input  logic [2:0]             s_axil_awprot,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [15:0]            s_axil_araddr,
  input  logic [2:0]             s_axil_arprot,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // ENCODER AND INTERRUPT
  input  logic                   encoder_a,
  input  logic                   encoder_b,
  input  logic                   encoder_index,
  output logic                   irq,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CAMERAS = 4;
  localparam int LINKS = CAMERAS + 1;              // register links, merge last
  localparam int MERGE_SCAN_LSB = CAMERAS * CAMERA_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = MERGE_SCAN_LSB + MERGE_SCAN_CHAINS;
  localparam int AW_WIDTH = 4 + 64 + 8 + 3 + 2 + 1 + 4 + 3;
  localparam int W_WIDTH = 128 + 16 + 1;

  // RESETS
  logic [CAMERAS-1:0] camera_reset_n;
  logic               merge_reset_n;
  logic               core_reset_n;
  logic               cfg_reset_n;
  logic               ts_control_reset_n;
  logic               ts_counter_reset_n;

  // LINK PINS AS ARRAYS
  logic [31:0]        pin_tdata [CAMERAS];
  logic [3:0]         pin_tkeep [CAMERAS];
  logic [CAMERAS-1:0] pin_tuser;
  logic [CAMERAS-1:0] pin_tlast;
  logic [CAMERAS-1:0] pin_tvalid;
  logic [CAMERAS-1:0] pin_tready;

  // CAMERA PORTS
  logic [31:0]        camera_tdata [CAMERAS];
  logic [3:0]         camera_tkeep [CAMERAS];
  logic [CAMERAS-1:0] camera_tuser;
  logic [CAMERAS-1:0] camera_tlast;
  logic [CAMERAS-1:0] camera_tvalid;
  logic [CAMERAS-1:0] camera_tready;
  logic [CAMERAS-1:0] camera_tag_valid;
  logic [119:0]       camera_tag_data [CAMERAS];
  logic [CAMERAS-1:0] camera_tag_credit;
  logic [CAMERAS-1:0] camera_row_grant;
  logic [CAMERAS-1:0] camera_row_valid;
  logic [127:0]       camera_row_data [CAMERAS];
  logic [CAMERAS-1:0] camera_interrupt;

  // MERGE CAMERA PORTS
  logic [CAMERAS-1:0] merge_tag_valid;
  logic [119:0]       merge_tag_data [CAMERAS];
  logic [CAMERAS-1:0] merge_tag_credit;
  logic [CAMERAS-1:0] merge_row_grant;
  logic [CAMERAS-1:0] merge_row_valid;
  logic [127:0]       merge_row_data [CAMERAS];
  logic               merge_interrupt;

  // MERGE HOST PORTS
  logic [AW_WIDTH-1:0] merge_aw;
  logic                merge_awvalid;
  logic                merge_awready;
  logic [W_WIDTH-1:0]  merge_w;
  logic                merge_wvalid;
  logic                merge_wready;
  logic [3:0]          merge_bid;
  logic [1:0]          merge_bresp;
  logic                merge_bvalid;
  logic                merge_bready;
  logic [127:0]        merge_desc_tdata;
  logic                merge_desc_tvalid;
  logic                merge_desc_tready;

  // REGISTER LINKS
  logic [LINKS-1:0]    reg_valid;
  logic [LINKS-1:0]    reg_write;
  logic [9:0]          reg_addr [LINKS];
  logic [31:0]         reg_wdata [LINKS];
  logic [LINKS-1:0]    reg_rvalid;
  logic [31:0]         reg_rdata [LINKS];
  logic [LINKS-1:0]    link_request_toggle;
  logic [LINKS-1:0]    link_response_toggle;
  logic [31:0]         link_response_data [LINKS];
  logic                local_valid;
  logic                access_write;
  logic [9:0]          access_address;
  logic [31:0]         access_wdata;
  logic [31:0]         local_rdata;
  logic [LINKS-1:0]    partition_interrupt;

  // HOST TIME
  logic [63:0]           host_time;
  logic                  time_valid;
  logic [EPOCH_BITS-1:0] time_epoch;
  logic [63:0]           time_gray;
  logic                  time_valid_ts;
  logic                  time_load_pending;
  logic [63:0]           time_load_register;
  logic                  time_load_write;
  logic                  time_request_toggle;
  logic                  time_armed;
  logic [63:0]           time_load_value;
  logic                  time_acknowledge_toggle;

  // ENCODER
  logic [31:0]         encoder_count;
  logic [1:0]          encoder_status;
  logic [2:0]          encoder_control;
  logic                encoder_command_toggle;
  logic                encoder_clear_count;
  logic [1:0]          encoder_status_clear;

  // Scan chains of the top's own flops are stitched after placement. The
  // slave takes full-word accesses only, so byte lanes and protection are
  // not looked at.
  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_in[SCAN_CHAINS-1:TOP_SCAN_LSB], s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_awprot, s_axil_arprot, s_axil_wstrb};

  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_LSB] = '0;

  // RESET TREE
  top_reset_tree u_reset_tree (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .ts_clk             (ts_clk),
    .core_rst_n         (core_rst_n),
    .ts_rst_n           (ts_rst_n),
    .camera_reset_n     (camera_reset_n),
    .merge_reset_n      (merge_reset_n),
    .core_reset_n       (core_reset_n),
    .cfg_reset_n        (cfg_reset_n),
    .ts_control_reset_n (ts_control_reset_n),
    .ts_counter_reset_n (ts_counter_reset_n)
  );

  // LINK PIN MAPPING
  assign pin_tdata[0] = link0_tdata;
  assign pin_tdata[1] = link1_tdata;
  assign pin_tdata[2] = link2_tdata;
  assign pin_tdata[3] = link3_tdata;
  assign pin_tkeep[0] = link0_tkeep;
  assign pin_tkeep[1] = link1_tkeep;
  assign pin_tkeep[2] = link2_tkeep;
  assign pin_tkeep[3] = link3_tkeep;
  assign pin_tuser = {link3_tuser, link2_tuser, link1_tuser, link0_tuser};
  assign pin_tlast = {link3_tlast, link2_tlast, link1_tlast, link0_tlast};
  assign pin_tvalid = {link3_tvalid, link2_tvalid, link1_tvalid, link0_tvalid};
  assign link0_tready = pin_tready[0];
  assign link1_tready = pin_tready[1];
  assign link2_tready = pin_tready[2];
  assign link3_tready = pin_tready[3];

  // CAMERAS
  for (genvar camera_index = 0; camera_index < CAMERAS; camera_index++) begin : g_camera
    top_link_slice u_link_slice (
      .core_clk      (core_clk),
      .reset_n       (core_reset_n),
      .pin_tdata     (pin_tdata[camera_index]),
      .pin_tkeep     (pin_tkeep[camera_index]),
      .pin_tuser     (pin_tuser[camera_index]),
      .pin_tlast     (pin_tlast[camera_index]),
      .pin_tvalid    (pin_tvalid[camera_index]),
      .pin_tready    (pin_tready[camera_index]),
      .camera_tdata  (camera_tdata[camera_index]),
      .camera_tkeep  (camera_tkeep[camera_index]),
      .camera_tuser  (camera_tuser[camera_index]),
      .camera_tlast  (camera_tlast[camera_index]),
      .camera_tvalid (camera_tvalid[camera_index]),
      .camera_tready (camera_tready[camera_index])
    );

    top_midpoint u_midpoint (
      .core_clk          (core_clk),
      .reset_n           (core_reset_n),
      .camera_tag_valid  (camera_tag_valid[camera_index]),
      .camera_tag_data   (camera_tag_data[camera_index]),
      .camera_tag_credit (camera_tag_credit[camera_index]),
      .camera_row_grant  (camera_row_grant[camera_index]),
      .camera_row_valid  (camera_row_valid[camera_index]),
      .camera_row_data   (camera_row_data[camera_index]),
      .merge_tag_valid   (merge_tag_valid[camera_index]),
      .merge_tag_data    (merge_tag_data[camera_index]),
      .merge_tag_credit  (merge_tag_credit[camera_index]),
      .merge_row_grant   (merge_row_grant[camera_index]),
      .merge_row_valid   (merge_row_valid[camera_index]),
      .merge_row_data    (merge_row_data[camera_index])
    );
  end

  camera u_camera0 (
    .core_clk      (core_clk),
    .rst_n         (camera_reset_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*CAMERA_SCAN_CHAINS +: CAMERA_SCAN_CHAINS]),
    .scan_out      (scan_out[0*CAMERA_SCAN_CHAINS +: CAMERA_SCAN_CHAINS]),
    .link_tdata    (camera_tdata[0]),
    .link_tkeep    (camera_tkeep[0]),
    .link_tuser    (camera_tuser[0]),
    .link_tlast    (camera_tlast[0]),
    .link_tvalid   (camera_tvalid[0]),
    .link_tready   (camera_tready[0]),
    .host_time     (host_time),
    .time_valid    (time_valid),
    .time_epoch    (time_epoch),
    .encoder_count (encoder_count),
    .tag_valid     (camera_tag_valid[0]),
    .tag_data      (camera_tag_data[0]),
    .tag_credit    (camera_tag_credit[0]),
    .row_grant     (camera_row_grant[0]),
    .row_valid     (camera_row_valid[0]),
    .row_data      (camera_row_data[0]),
    .reg_valid     (reg_valid[0]),
    .reg_write     (reg_write[0]),
    .reg_addr      (reg_addr[0]),
    .reg_wdata     (reg_wdata[0]),
    .reg_rvalid    (reg_rvalid[0]),
    .reg_rdata     (reg_rdata[0]),
    .interrupt     (camera_interrupt[0])
  );

  camera u_camera1 (
    .core_clk      (core_clk),
    .rst_n         (camera_reset_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*CAMERA_SCAN_CHAINS +: CAMERA_SCAN_CHAINS]),
    .scan_out      (scan_out[1*CAMERA_SCAN_CHAINS +: CAMERA_SCAN_CHAINS]),
    .link_tdata    (camera_tdata[1]),
    .link_tkeep    (camera_tkeep[1]),
    .link_tuser    (camera_tuser[1]),
    .link_tlast    (camera_tlast[1]),
    .link_tvalid   (camera_tvalid[1]),
    .link_tready   (camera_tready[1]),
    .host_time     (host_time),
    .time_valid    (time_valid),
    .time_epoch    (time_epoch),
    .encoder_count (encoder_count),
    .tag_valid     (camera_tag_valid[1]),
    .tag_data      (camera_tag_data[1]),
    .tag_credit    (camera_tag_credit[1]),
    .row_grant     (camera_row_grant[1]),
    .row_valid     (camera_row_valid[1]),
    .row_data      (camera_row_data[1]),
    .reg_valid     (reg_valid[1]),
    .reg_write     (reg_write[1]),
    .reg_addr      (reg_addr[1]),
    .reg_wdata     (reg_wdata[1]),
    .reg_rvalid    (reg_rvalid[1]),
    .reg_rdata     (reg_rdata[1]),
    .interrupt     (camera_interrupt[1])
  );

  camera u_camera2 (
    .core_clk      (core_clk),
    .rst_n         (camera_reset_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*CAMERA_SCAN_CHAINS +: CAMERA_SCAN_CHAINS]),
    .scan_out      (scan_out[2*CAMERA_SCAN_CHAINS +: CAMERA_SCAN_CHAINS]),
    .link_tdata    (camera_tdata[2]),
    .link_tkeep    (camera_tkeep[2]),
    .link_tuser    (camera_tuser[2]),
    .link_tlast    (camera_tlast[2]),
    .link_tvalid   (camera_tvalid[2]),
    .link_tready   (camera_tready[2]),
    .host_time     (host_time),
    .time_valid    (time_valid),
    .time_epoch    (time_epoch),
    .encoder_count (encoder_count),
    .tag_valid     (camera_tag_valid[2]),
    .tag_data      (camera_tag_data[2]),
    .tag_credit    (camera_tag_credit[2]),
    .row_grant     (camera_row_grant[2]),
    .row_valid     (camera_row_valid[2]),
    .row_data      (camera_row_data[2]),
    .reg_valid     (reg_valid[2]),
    .reg_write     (reg_write[2]),
    .reg_addr      (reg_addr[2]),
    .reg_wdata     (reg_wdata[2]),
    .reg_rvalid    (reg_rvalid[2]),
    .reg_rdata     (reg_rdata[2]),
    .interrupt     (camera_interrupt[2])
  );

  camera u_camera3 (
    .core_clk      (core_clk),
    .rst_n         (camera_reset_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*CAMERA_SCAN_CHAINS +: CAMERA_SCAN_CHAINS]),
    .scan_out      (scan_out[3*CAMERA_SCAN_CHAINS +: CAMERA_SCAN_CHAINS]),
    .link_tdata    (camera_tdata[3]),
    .link_tkeep    (camera_tkeep[3]),
    .link_tuser    (camera_tuser[3]),
    .link_tlast    (camera_tlast[3]),
    .link_tvalid   (camera_tvalid[3]),
    .link_tready   (camera_tready[3]),
    .host_time     (host_time),
    .time_valid    (time_valid),
    .time_epoch    (time_epoch),
    .encoder_count (encoder_count),
    .tag_valid     (camera_tag_valid[3]),
    .tag_data      (camera_tag_data[3]),
    .tag_credit    (camera_tag_credit[3]),
    .row_grant     (camera_row_grant[3]),
    .row_valid     (camera_row_valid[3]),
    .row_data      (camera_row_data[3]),
    .reg_valid     (reg_valid[3]),
    .reg_write     (reg_write[3]),
    .reg_addr      (reg_addr[3]),
    .reg_wdata     (reg_wdata[3]),
    .reg_rvalid    (reg_rvalid[3]),
    .reg_rdata     (reg_rdata[3]),
    .interrupt     (camera_interrupt[3])
  );

  // MERGE
  merge u_merge (
    .core_clk         (core_clk),
    .rst_n            (merge_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[MERGE_SCAN_LSB +: MERGE_SCAN_CHAINS]),
    .scan_out         (scan_out[MERGE_SCAN_LSB +: MERGE_SCAN_CHAINS]),
    .host_time        (host_time[31:0]),
    .time_epoch       (time_epoch),
    .cam0_tag_valid   (merge_tag_valid[0]),
    .cam0_tag_data    (merge_tag_data[0]),
    .cam0_tag_credit  (merge_tag_credit[0]),
    .cam0_row_grant   (merge_row_grant[0]),
    .cam0_row_valid   (merge_row_valid[0]),
    .cam0_row_data    (merge_row_data[0]),
    .cam1_tag_valid   (merge_tag_valid[1]),
    .cam1_tag_data    (merge_tag_data[1]),
    .cam1_tag_credit  (merge_tag_credit[1]),
    .cam1_row_grant   (merge_row_grant[1]),
    .cam1_row_valid   (merge_row_valid[1]),
    .cam1_row_data    (merge_row_data[1]),
    .cam2_tag_valid   (merge_tag_valid[2]),
    .cam2_tag_data    (merge_tag_data[2]),
    .cam2_tag_credit  (merge_tag_credit[2]),
    .cam2_row_grant   (merge_row_grant[2]),
    .cam2_row_valid   (merge_row_valid[2]),
    .cam2_row_data    (merge_row_data[2]),
    .cam3_tag_valid   (merge_tag_valid[3]),
    .cam3_tag_data    (merge_tag_data[3]),
    .cam3_tag_credit  (merge_tag_credit[3]),
    .cam3_row_grant   (merge_row_grant[3]),
    .cam3_row_valid   (merge_row_valid[3]),
    .cam3_row_data    (merge_row_data[3]),
    .reg_valid        (reg_valid[4]),
    .reg_write        (reg_write[4]),
    .reg_addr         (reg_addr[4]),
    .reg_wdata        (reg_wdata[4]),
    .reg_rvalid       (reg_rvalid[4]),
    .reg_rdata        (reg_rdata[4]),
    .interrupt        (merge_interrupt),
    .m_axi_awid       (merge_aw[88:85]),
    .m_axi_awaddr     (merge_aw[84:21]),
    .m_axi_awlen      (merge_aw[20:13]),
    .m_axi_awsize     (merge_aw[12:10]),
    .m_axi_awburst    (merge_aw[9:8]),
    .m_axi_awlock     (merge_aw[7]),
    .m_axi_awcache    (merge_aw[6:3]),
    .m_axi_awprot     (merge_aw[2:0]),
    .m_axi_awvalid    (merge_awvalid),
    .m_axi_awready    (merge_awready),
    .m_axi_wdata      (merge_w[144:17]),
    .m_axi_wstrb      (merge_w[16:1]),
    .m_axi_wlast      (merge_w[0]),
    .m_axi_wvalid     (merge_wvalid),
    .m_axi_wready     (merge_wready),
    .m_axi_bid        (merge_bid),
    .m_axi_bresp      (merge_bresp),
    .m_axi_bvalid     (merge_bvalid),
    .m_axi_bready     (merge_bready),
    .desc_tdata       (merge_desc_tdata),
    .desc_tvalid      (merge_desc_tvalid),
    .desc_tready      (merge_desc_tready)
  );

  // SOUTH HOST SLICES
  top_skid_buffer #(
    .WIDTH (AW_WIDTH)
  ) u_aw_slice (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (merge_awvalid),
    .in_data   (merge_aw),
    .in_ready  (merge_awready),
    .out_valid (m_axi_awvalid),
    .out_data  ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot}),
    .out_ready (m_axi_awready)
  );

  top_skid_buffer #(
    .WIDTH (W_WIDTH)
  ) u_w_slice (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (merge_wvalid),
    .in_data   (merge_w),
    .in_ready  (merge_wready),
    .out_valid (m_axi_wvalid),
    .out_data  ({m_axi_wdata, m_axi_wstrb, m_axi_wlast}),
    .out_ready (m_axi_wready)
  );

  top_response_slice u_b_slice (
    .core_clk     (core_clk),
    .reset_n      (core_reset_n),
    .pin_bid      (m_axi_bid),
    .pin_bresp    (m_axi_bresp),
    .pin_bvalid   (m_axi_bvalid),
    .pin_bready   (m_axi_bready),
    .merge_bid    (merge_bid),
    .merge_bresp  (merge_bresp),
    .merge_bvalid (merge_bvalid),
    .merge_bready (merge_bready)
  );

  top_skid_buffer #(
    .WIDTH (128)
  ) u_desc_slice (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (merge_desc_tvalid),
    .in_data   (merge_desc_tdata),
    .in_ready  (merge_desc_tready),
    .out_valid (desc_tvalid),
    .out_data  (desc_tdata),
    .out_ready (desc_tready)
  );

  // AXI4-LITE SLAVE AND REGISTER FILE
  top_axil_slave u_axil_slave (
    .cfg_clk              (cfg_clk),
    .reset_n              (cfg_reset_n),
    .s_axil_awaddr        (s_axil_awaddr[15:2]),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr[15:2]),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .local_valid          (local_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .local_rdata          (local_rdata),
    .link_request_toggle  (link_request_toggle),
    .link_response_toggle (link_response_toggle),
    .link_response_data   (link_response_data)
  );

  top_registers u_registers (
    .cfg_clk                (cfg_clk),
    .reset_n                (cfg_reset_n),
    .scan_en                (scan_en),
    .access_valid           (local_valid),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_wdata           (access_wdata),
    .read_data              (local_rdata),
    .partition_interrupt    (partition_interrupt),
    .host_time              (host_time),
    .time_valid             (time_valid),
    .time_epoch             (time_epoch),
    .time_load_pending      (time_load_pending),
    .time_load_register     (time_load_register),
    .time_load_write        (time_load_write),
    .encoder_count          (encoder_count),
    .encoder_status         (encoder_status),
    .encoder_control        (encoder_control),
    .encoder_command_toggle (encoder_command_toggle),
    .encoder_clear_count    (encoder_clear_count),
    .encoder_status_clear   (encoder_status_clear),
    .irq                    (irq)
  );

  // REGISTER LINKS
  for (genvar link_index = 0; link_index < LINKS; link_index++) begin : g_register_link
    top_register_link u_register_link (
      .core_clk        (core_clk),
      .reset_n         (core_reset_n),
      .scan_en         (scan_en),
      .request_toggle  (link_request_toggle[link_index]),
      .request_write   (access_write),
      .request_address (access_address),
      .request_wdata   (access_wdata),
      .response_toggle (link_response_toggle[link_index]),
      .response_data   (link_response_data[link_index]),
      .reg_valid       (reg_valid[link_index]),
      .reg_write       (reg_write[link_index]),
      .reg_addr        (reg_addr[link_index]),
      .reg_wdata       (reg_wdata[link_index]),
      .reg_rvalid      (reg_rvalid[link_index]),
      .reg_rdata       (reg_rdata[link_index])
    );
  end

  // PARTITION INTERRUPTS
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      partition_interrupt <= '0;
    end else begin
      partition_interrupt <= {merge_interrupt, camera_interrupt};
    end
  end

  // HOST TIME
  top_time_request u_time_request (
    .cfg_clk            (cfg_clk),
    .reset_n            (cfg_reset_n),
    .scan_en            (scan_en),
    .load_write         (time_load_write),
    .load_register      (time_load_register),
    .acknowledge_toggle (time_acknowledge_toggle),
    .load_pending       (time_load_pending),
    .request_toggle     (time_request_toggle),
    .armed              (time_armed),
    .load_value         (time_load_value)
  );

  top_time_counter u_time_counter (
    .ts_clk             (ts_clk),
    .control_reset_n    (ts_control_reset_n),
    .counter_reset_n    (ts_counter_reset_n),
    .request_toggle     (time_request_toggle),
    .armed              (time_armed),
    .load_value         (time_load_value),
    .acknowledge_toggle (time_acknowledge_toggle),
    .time_gray          (time_gray),
    .time_valid         (time_valid_ts)
  );

  top_time_receiver u_time_receiver (
    .core_clk      (core_clk),
    .reset_n       (core_reset_n),
    .time_gray     (time_gray),
    .time_valid_ts (time_valid_ts),
    .host_time     (host_time),
    .time_valid    (time_valid),
    .time_epoch    (time_epoch)
  );

  // ENCODER
  top_encoder u_encoder (
    .core_clk             (core_clk),
    .reset_n              (core_reset_n),
    .encoder_a            (encoder_a),
    .encoder_b            (encoder_b),
    .encoder_index        (encoder_index),
    .control              (encoder_control),
    .command_toggle       (encoder_command_toggle),
    .command_clear_count  (encoder_clear_count),
    .command_status_clear (encoder_status_clear),
    .count                (encoder_count),
    .status               (encoder_status)
  );

endmodule
