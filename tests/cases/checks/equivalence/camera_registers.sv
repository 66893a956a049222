// Deliberate test bug: the interrupt ORs status and enable, so the layout no longer matches this RTL.
// Camera register file, error counters and interrupt.
module camera_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [31:0] response_data,
  output logic        interrupt,

  input  logic        line_stored,
  input  logic        event_no_space,
  input  logic        event_sync,
  input  logic        event_format,
  input  logic        event_width,
  input  logic        event_short,
  input  logic        event_long,
  input  logic        event_window,
  input  logic [4:0]  tags_queued,
  input  logic [10:0] free_rows,

  output logic        enable,
  output logic        window_enable,
  output logic [13:0] window_first,
  output logic [13:0] window_last
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDRESS_WINDOW0_FIRST = 10'h004;
  localparam logic [9:0] ADDRESS_WINDOW0_LAST = 10'h005;
  localparam logic [9:0] ADDRESS_WINDOW_CTRL = 10'h006;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h010;
  localparam logic [9:0] ADDRESS_ID = 10'h020;
  localparam logic [31:0] CAMERA_ID = 32'h43414D01;
  localparam int COUNTERS = 8;

  logic write;
  logic read;

  assign write = request_valid && request_write;
  assign read = request_valid && !request_write;

  // CONFIGURATION
  logic config_write;
  logic config_clock;
  logic [3:0] irq_enable;

  assign config_write = write && (request_address == ADDRESS_CTRL || request_address == ADDRESS_IRQ_ENABLE
    || request_address == ADDRESS_WINDOW0_FIRST || request_address == ADDRESS_WINDOW0_LAST
    || request_address == ADDRESS_WINDOW_CTRL);

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!reset_n) begin
      enable <= 1'b0;
      irq_enable <= 4'd0;
      window_first <= 14'd0;
      window_last <= 14'd0;
      window_enable <= 1'b0;
    end else begin
      case (request_address)
        ADDRESS_CTRL:          enable <= request_data[0];
        ADDRESS_IRQ_ENABLE:    irq_enable <= request_data[3:0];
        ADDRESS_WINDOW0_FIRST: window_first <= request_data[13:0];
        ADDRESS_WINDOW0_LAST:  window_last <= request_data[13:0];
        ADDRESS_WINDOW_CTRL:   window_enable <= request_data[0];
        default:               ;
      endcase
    end
  end

  // INTERRUPT STATUS
  // A new event wins over a clear of the same bit in the same cycle.
  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {event_window, event_short || event_long, event_sync || event_format || event_width,
                       event_no_space};
  assign irq_clear = write && request_address == ADDRESS_IRQ_STATUS ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= 4'd0;
      interrupt <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      interrupt <= |(irq_status | irq_enable);
    end
  end

  // COUNTERS
  // A write clears the counter and wins over an increment in the same cycle. Each counter is two
  // 16-bit halves; the high half steps on a registered all-ones flag of the low half, so no carry
  // runs through 32 bits in one cycle.
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];

  assign counter_event = {event_window, event_long, event_short, event_width, event_format, event_sync,
                          event_no_space, line_stored};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clear;
    logic        counter_clock;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    assign counter_clear = write && request_address == ADDRESS_COUNTERS + 10'(index);

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_event[index] || counter_clear || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!reset_n || counter_clear) begin
        count_low <= 16'd0;
        count_high <= 16'd0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        low_full <= count_low == 16'hFFFE;
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign counter[index] = {count_high, count_low};
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (request_address)
      ADDRESS_CTRL:          read_data[0] = enable;
      ADDRESS_STATUS:        read_data = {5'd0, free_rows, 11'd0, tags_queued};
      ADDRESS_IRQ_STATUS:    read_data[3:0] = irq_status;
      ADDRESS_IRQ_ENABLE:    read_data[3:0] = irq_enable;
      ADDRESS_WINDOW0_FIRST: read_data[13:0] = window_first;
      ADDRESS_WINDOW0_LAST:  read_data[13:0] = window_last;
      ADDRESS_WINDOW_CTRL:   read_data[0] = window_enable;
      ADDRESS_ID:            read_data = CAMERA_ID;
      default: begin
        if (request_address[9:3] == ADDRESS_COUNTERS[9:3]) begin
          read_data = counter[request_address[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_data <= 32'd0;
    end else begin
      response_valid <= request_valid;
      response_data <= read ? read_data : 32'd0;
    end
  end

endmodule
