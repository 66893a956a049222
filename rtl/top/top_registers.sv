// Top register file on cfg_clk, with interrupt combining.
module top_registers
  import hymettus_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [9:0]            access_address,        // word address in the top window
  input  logic [31:0]           access_wdata,
  output logic [31:0]           read_data,
  input  logic [4:0]            partition_interrupt,   // core domain: merge, camera 3..0
  input  logic [63:0]           host_time,             // core domain
  input  logic                  time_valid,            // core domain
  input  logic [EPOCH_BITS-1:0] time_epoch,            // core domain
  input  logic                  time_load_pending,
  output logic [63:0]           time_load_register,
  output logic                  time_load_write,
  input  logic [31:0]           encoder_count,         // core domain
  input  logic [1:0]            encoder_status,        // core domain
  output logic [2:0]            encoder_control,
  output logic                  encoder_command_toggle,
  output logic                  encoder_clear_count,
  output logic [1:0]            encoder_status_clear,
  output logic                  irq
);

  // WORD ADDRESSES
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] IRQ_STATUS_ADDRESS = 10'h002;
  localparam logic [9:0] IRQ_ENABLE_ADDRESS = 10'h003;
  localparam logic [9:0] TIME_LOAD_LO_ADDRESS = 10'h004;
  localparam logic [9:0] TIME_LOAD_HI_ADDRESS = 10'h005;
  localparam logic [9:0] TIME_CTRL_ADDRESS = 10'h006;
  localparam logic [9:0] TIME_NOW_LO_ADDRESS = 10'h008;
  localparam logic [9:0] TIME_NOW_HI_ADDRESS = 10'h009;
  localparam logic [9:0] EPOCH_ADDRESS = 10'h00A;
  localparam logic [9:0] ENC_COUNT_ADDRESS = 10'h00C;
  localparam logic [9:0] ENC_CTRL_ADDRESS = 10'h00D;
  localparam logic [9:0] ENC_STATUS_ADDRESS = 10'h00E;
  localparam logic [9:0] ENC_IRQ_ENABLE_ADDRESS = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'h48594D01;
  localparam logic [2:0] ENC_CTRL_RESET = 3'b100;

  logic        write_strobe;
  logic        read_strobe;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_status;
  logic [1:0]  encoder_irq_enable;
  logic [31:0] time_load_low;
  logic [31:0] time_load_high;
  logic [31:0] time_now_high;
  logic        load_low_write;
  logic        load_high_write;
  logic        snapshot;
  logic        load_low_clk;
  logic        load_high_clk;
  logic        snapshot_clk;

  assign write_strobe = access_valid & access_write;
  assign read_strobe = access_valid & ~access_write;

  // SMALL CONTROL REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      irq_enable <= '0;
      encoder_control <= ENC_CTRL_RESET;
      encoder_irq_enable <= '0;
    end else if (write_strobe) begin
      if (access_address == IRQ_ENABLE_ADDRESS) begin
        irq_enable <= access_wdata[5:0];
      end
      if (access_address == ENC_CTRL_ADDRESS) begin
        encoder_control <= access_wdata[2:0];
      end
      if (access_address == ENC_IRQ_ENABLE_ADDRESS) begin
        encoder_irq_enable <= access_wdata[1:0];
      end
    end
  end

  // ENCODER COMMANDS
  // The held bits stay put until the next command, long after the core
  // side has turned the toggle into a one-cycle pulse.
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      encoder_command_toggle <= 1'b0;
      encoder_clear_count <= 1'b0;
      encoder_status_clear <= '0;
    end else if (write_strobe & (access_address == ENC_CTRL_ADDRESS) & access_wdata[8]) begin
      encoder_command_toggle <= ~encoder_command_toggle;
      encoder_clear_count <= 1'b1;
      encoder_status_clear <= '0;
    end else if (write_strobe & (access_address == ENC_STATUS_ADDRESS) & (|access_wdata[1:0])) begin
      encoder_command_toggle <= ~encoder_command_toggle;
      encoder_clear_count <= 1'b0;
      encoder_status_clear <= access_wdata[1:0];
    end
  end

  // TIME LOAD WORDS
  assign load_low_write = write_strobe & (access_address == TIME_LOAD_LO_ADDRESS);
  assign load_high_write = write_strobe & (access_address == TIME_LOAD_HI_ADDRESS);

  clock_gate u_load_low_gate (
    .clk         (cfg_clk),
    .enable      (load_low_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (load_low_clk)
  );

  always_ff @(posedge load_low_clk) begin
    if (!reset_n) begin
      time_load_low <= '0;
    end else begin
      time_load_low <= access_wdata;
    end
  end

  clock_gate u_load_high_gate (
    .clk         (cfg_clk),
    .enable      (load_high_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (load_high_clk)
  );

  always_ff @(posedge load_high_clk) begin
    if (!reset_n) begin
      time_load_high <= '0;
    end else begin
      time_load_high <= access_wdata;
    end
  end

  assign time_load_register = {time_load_high, time_load_low};
  assign time_load_write = write_strobe & (access_address == TIME_CTRL_ADDRESS) & access_wdata[0];

  // TIME_NOW SNAPSHOT
  // Reading TIME_NOW_LO keeps the high word of the same core-view sample.
  assign snapshot = read_strobe & (access_address == TIME_NOW_LO_ADDRESS);

  clock_gate u_snapshot_gate (
    .clk         (cfg_clk),
    .enable      (snapshot | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!reset_n) begin
      time_now_high <= '0;
    end else begin
      time_now_high <= host_time[63:32];
    end
  end

  // INTERRUPTS
  assign irq_status = {|(encoder_status & encoder_irq_enable), partition_interrupt};

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    case (access_address)
      ID_ADDRESS:             read_data = ID_VALUE;
      IRQ_STATUS_ADDRESS:     read_data[5:0] = irq_status;
      IRQ_ENABLE_ADDRESS:     read_data[5:0] = irq_enable;
      TIME_LOAD_LO_ADDRESS:   read_data = time_load_low;
      TIME_LOAD_HI_ADDRESS:   read_data = time_load_high;
      TIME_CTRL_ADDRESS:      read_data[1:0] = {time_valid, time_load_pending};
      TIME_NOW_LO_ADDRESS:    read_data = host_time[31:0];
      TIME_NOW_HI_ADDRESS:    read_data = time_now_high;
      EPOCH_ADDRESS:          read_data[EPOCH_BITS-1:0] = time_epoch;
      ENC_COUNT_ADDRESS:      read_data = encoder_count;
      ENC_CTRL_ADDRESS:       read_data[2:0] = encoder_control;
      ENC_STATUS_ADDRESS:     read_data[1:0] = encoder_status;
      ENC_IRQ_ENABLE_ADDRESS: read_data[1:0] = encoder_irq_enable;
      default:                read_data = '0;
    endcase
  end

endmodule
