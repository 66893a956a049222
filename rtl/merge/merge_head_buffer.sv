// Head buffer of one camera: the tags it has sent, oldest at the head.
module merge_head_buffer
  import hymettus_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       tag_valid,       // port, no register in front
  input  logic [TAG_BITS-1:0]        tag_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic                       head_settled,    // head was in the buffer in the previous cycle
  output logic [47:0]                head_time,
  output logic [31:0]                head_encoder,
  output logic [LENGTH_BITS-1:0]     head_length,
  output logic [EPOCH_BITS-1:0]      head_epoch,
  output logic [TAG_STATUS_BITS-1:0] head_status,
  output logic [31:0]                second_time,
  output logic [LENGTH_BITS-1:0]     second_length,
  output logic [EPOCH_BITS-1:0]      second_epoch,
  output logic                       credit
);

  localparam int FIELD_BITS = 48 + 32 + LENGTH_BITS + EPOCH_BITS + TAG_STATUS_BITS;
  localparam int POINTER_BITS = $clog2(HEAD_DEPTH);

  logic [FIELD_BITS-1:0]   incoming;
  logic [FIELD_BITS-1:0]   entry [HEAD_DEPTH];
  logic [FIELD_BITS-1:0]   head;
  logic [FIELD_BITS-1:0]   second;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    unused_time_high;
  logic [TAG_STATUS_BITS-1:0] second_status;
  logic [31:0]             second_encoder;
  logic [15:0]             second_time_high;
  logic                    unused_second_fields;

  // TAG FIELDS KEPT
  // Host time above bit 47 is neither compared nor sent, so it is not stored.
  assign incoming = {tag_data[TAG_STATUS_LSB +: TAG_STATUS_BITS],
                     tag_data[TAG_EPOCH_LSB +: EPOCH_BITS],
                     tag_data[TAG_LENGTH_LSB +: LENGTH_BITS],
                     tag_data[TAG_ENCODER_LSB +: 32],
                     tag_data[TAG_TIME_LSB +: 48]};

  assign unused_time_high = ^tag_data[TAG_TIME_LSB + 48 +: 16];

  // ENTRIES
  for (genvar index = 0; index < HEAD_DEPTH; index++) begin : g_entry
    logic gated_clk;
    logic load;

    assign load = tag_valid && (write_pointer == POINTER_BITS'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [FIELD_BITS-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= incoming;
    end

    assign entry[index] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_pointer <= POINTER_BITS'(1);
      count <= '0;
      head_settled <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (tag_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= second_pointer;
        second_pointer <= second_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(tag_valid) - (POINTER_BITS + 1)'(pop);
      // The pick compares the second entry ahead, so only a tag that becomes the head in the
      // edge it is written has not been compared yet.
      head_settled <= !(tag_valid && ((count == '0) || ((count == (POINTER_BITS + 1)'(1)) && pop)));
      credit <= pop;
    end
  end

  // HEAD AND SECOND ENTRY
  assign head = entry[read_pointer];
  assign head_valid = (count != '0);
  assign {head_status, head_epoch, head_length, head_encoder, head_time} = head;

  // Only what the compares need is read from the second entry.
  assign second = entry[second_pointer];
  assign {second_status, second_epoch, second_length, second_encoder, second_time_high, second_time} = second;
  assign unused_second_fields = ^{second_status, second_encoder, second_time_high};

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(tag_valid && !pop && (count == (POINTER_BITS + 1)'(HEAD_DEPTH))))
        else $error("tag received with no free head entry");
      assert (!(pop && (count == '0)))
        else $error("pop of an empty head buffer");
    end
  end

endmodule
