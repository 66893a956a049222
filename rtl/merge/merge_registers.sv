// Merge register block on the register link.
module merge_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reg_valid,        // ports
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_rvalid,
  output logic [31:0]      reg_rdata,
  output logic             interrupt,
  output logic             enable,
  output logic [3:0]       cache,
  output logic [2:0]       protection,
  output logic [3:0][51:0] ring_base,
  output logic [3:0][23:0] ring_size,
  output logic [3:0][23:0] ring_read,
  output logic [3:0]       ring_clear,
  input  logic [3:0][23:0] ring_write,
  input  logic [3:0][23:0] ring_done,
  input  logic [3:0]       line_done,
  input  logic [5:0]       bursts_outstanding,
  input  logic [8:0]       descriptors_queued,
  input  logic             error,
  input  logic [1:0]       error_camera,
  input  logic [1:0]       error_response
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDRESS_AXI_ATTR = 10'h004;
  localparam logic [9:0] ADDRESS_ERROR_INFO = 10'h005;
  localparam logic [9:0] ADDRESS_ID = 10'h020;
  localparam logic [31:0] IDENTITY = 32'h4D52_4703;

  logic        valid_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic        write_strobe;
  logic        irq_status;
  logic        irq_enable;
  logic [1:0]  error_info_camera;
  logic [1:0]  error_info_response;
  logic        clear_error;
  logic [3:0][19:0] base_low;
  logic [3:0][31:0] base_high;
  logic [3:0][15:0] size_rows;
  logic [3:0][31:0] lines_written;
  logic [31:0] read_value;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
    end else begin
      valid_q <= reg_valid;
      write_q <= reg_write;
      address_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign write_strobe = valid_q && write_q;

  // CONTROL WORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      irq_enable <= 1'b0;
      cache <= 4'h3;
      protection <= 3'h0;
    end else if (write_strobe) begin
      if (address_q == ADDRESS_CTRL) begin
        enable <= wdata_q[0];
      end
      if (address_q == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= wdata_q[0];
      end
      if (address_q == ADDRESS_AXI_ATTR) begin
        cache <= wdata_q[3:0];
        protection <= wdata_q[6:4];
      end
    end
  end

  // WRITE ERROR STATUS
  // A new error in the cycle of a clear wins and becomes the first error reported.
  assign clear_error = write_strobe && (address_q == ADDRESS_IRQ_STATUS) && wdata_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 1'b0;
      error_info_camera <= '0;
      error_info_response <= '0;
      interrupt <= 1'b0;
    end else begin
      if (error) begin
        irq_status <= 1'b1;
        if (!irq_status || clear_error) begin
          error_info_camera <= error_camera;
          error_info_response <= error_response;
        end
      end else if (clear_error) begin
        irq_status <= 1'b0;
        error_info_camera <= '0;
        error_info_response <= '0;
      end
      interrupt <= irq_status && irq_enable;
    end
  end

  // RING WORDS
  for (genvar camera = 0; camera < 4; camera++) begin : g_ring
    localparam logic [9:0] BASE = 10'h040 + 10'(16 * camera);
    logic [3:0] load;
    logic [3:0] gated_clk;

    assign load[0] = write_strobe && (address_q == BASE + 10'd0);
    assign load[1] = write_strobe && (address_q == BASE + 10'd1);
    assign load[2] = write_strobe && (address_q == BASE + 10'd2);
    assign load[3] = write_strobe && (address_q == BASE + 10'd3);
    assign ring_clear[camera] = load[0] || load[1] || load[2];

    for (genvar word = 0; word < 4; word++) begin : g_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (load[word] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[word])
      );
    end

    logic [19:0] base_low_value;
    logic [31:0] base_high_value;
    logic [15:0] size_value;
    logic [23:0] read_word;

    always_ff @(posedge gated_clk[0]) begin
      base_low_value <= rst_n ? wdata_q[31:12] : '0;
    end

    always_ff @(posedge gated_clk[1]) begin
      base_high_value <= rst_n ? wdata_q : '0;
    end

    always_ff @(posedge gated_clk[2]) begin
      size_value <= rst_n ? wdata_q[23:8] : '0;
    end

    always_ff @(posedge gated_clk[3]) begin
      read_word <= rst_n ? wdata_q[23:0] : '0;
    end

    assign base_low[camera] = base_low_value;
    assign base_high[camera] = base_high_value;
    assign size_rows[camera] = size_value;
    assign ring_read[camera] = read_word;

    assign ring_base[camera] = {base_high[camera], base_low[camera]};
    assign ring_size[camera] = {size_rows[camera], 8'h00};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lines_written[camera] <= '0;
      end else if (write_strobe && (address_q == BASE + 10'd6)) begin
        lines_written[camera] <= '0;
      end else if (line_done[camera]) begin
        lines_written[camera] <= lines_written[camera] + 32'd1;
      end
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (address_q)
      ADDRESS_CTRL:       read_value = {31'd0, enable};
      ADDRESS_STATUS:     read_value = {15'd0, descriptors_queued, 2'd0, bursts_outstanding};
      ADDRESS_IRQ_STATUS: read_value = {31'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {31'd0, irq_enable};
      ADDRESS_AXI_ATTR:   read_value = {25'd0, protection, cache};
      ADDRESS_ERROR_INFO: read_value = {26'd0, error_info_response, 2'd0, error_info_camera};
      ADDRESS_ID:         read_value = IDENTITY;
      default: begin
        for (int camera = 0; camera < 4; camera++) begin
          if (address_q[9:4] == 6'(4 + camera)) begin
            case (address_q[3:0])
              4'd0: read_value = {base_low[camera], 12'd0};
              4'd1: read_value = base_high[camera];
              4'd2: read_value = {8'd0, ring_size[camera]};
              4'd3: read_value = {8'd0, ring_read[camera]};
              4'd4: read_value = {8'd0, ring_write[camera]};
              4'd5: read_value = {8'd0, ring_done[camera]};
              4'd6: read_value = lines_written[camera];
              default: read_value = '0;
            endcase
          end
        end
      end
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_rvalid <= valid_q;
      reg_rdata <= (valid_q && !write_q) ? read_value : '0;
    end
  end

endmodule
