// Line tag queue in flops, sent to the merge on credits.
module camera_tag_queue
  import hymettus_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                tag_allocate,
  input  logic                tag_release,
  input  logic [TAG_BITS-1:0] tag_fields,
  input  logic                line_commit,

  input  logic                tag_credit,
  output logic                tag_valid,
  output logic [TAG_BITS-1:0] tag_data,
  output logic                tag_pop,
  output logic [4:0]          tags_queued
);

  localparam int POINTER_BITS = $clog2(TAG_ENTRIES);

  logic [POINTER_BITS-1:0] allocate_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0]              credits;
  logic [TAG_BITS-1:0]     entry [TAG_ENTRIES];

  function automatic logic [POINTER_BITS-1:0] pointer_step(logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(TAG_ENTRIES - 1) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [POINTER_BITS-1:0] pointer_back(logic [POINTER_BITS-1:0] pointer);
    return pointer == '0 ? POINTER_BITS'(TAG_ENTRIES - 1) : pointer - 1'b1;
  endfunction

  assign tag_pop = tags_queued != 5'd0 && credits != 4'd0;

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocate_pointer <= '0;
      read_pointer <= '0;
      tags_queued <= 5'd0;
      credits <= 4'(HEAD_DEPTH);
    end else begin
      if (tag_allocate) begin
        allocate_pointer <= pointer_step(allocate_pointer);
      end else if (tag_release) begin
        allocate_pointer <= pointer_back(allocate_pointer);
      end
      if (tag_pop) begin
        read_pointer <= pointer_step(read_pointer);
      end
      tags_queued <= tags_queued + {4'd0, line_commit} - {4'd0, tag_pop};
      credits <= credits + {3'd0, tag_credit} - {3'd0, tag_pop};
    end
  end

  // ENTRIES
  for (genvar index = 0; index < TAG_ENTRIES; index++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tag_allocate && allocate_pointer == POINTER_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [TAG_BITS-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= tag_fields;
    end

    assign entry[index] = value;
  end

  // OUTPUT REGISTER
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (tag_pop || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= tag_pop;
    end
  end

  logic [TAG_BITS-1:0] head;

  always_comb begin
    head = '0;
    for (int index = 0; index < TAG_ENTRIES; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        head = entry[index];
      end
    end
  end

  always_ff @(posedge output_clock) begin
    if (!reset_n) begin
      tag_data <= '0;
    end else begin
      tag_data <= head;
    end
  end

endmodule
