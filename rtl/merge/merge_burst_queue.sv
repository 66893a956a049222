// Bursts from generation to write response: W beat counts, RING_DONE and error reports.
module merge_burst_queue #(
  parameter int ENTRIES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [1:0]       push_camera,
  input  logic [7:0]       push_beats,
  input  logic             push_line_end,
  input  logic [3:0]       push_last_bytes,
  input  logic [23:0]      push_end_offset,
  output logic             space,              // room for a push in the next cycle
  output logic             data_valid,         // burst whose W beats are due
  output logic [7:0]       data_beats,
  output logic             data_line_end,
  output logic [3:0]       data_last_bytes,
  input  logic             data_pop,
  input  logic             bvalid,             // ports
  input  logic [1:0]       bresp,
  output logic             bready,
  output logic             response,           // a write response taken
  input  logic [3:0]       ring_clear,
  output logic [3:0][23:0] ring_done,
  output logic [3:0]       line_done,
  output logic             error,
  output logic [1:0]       error_camera,
  output logic [1:0]       error_response
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int ENTRY_BITS = 2 + 8 + 1 + 4 + 24;

  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [POINTER_BITS:0] push_pointer;
  logic [POINTER_BITS:0] data_pointer;
  logic [POINTER_BITS:0] response_pointer;
  logic [POINTER_BITS:0] used;
  logic [1:0]            data_camera_unused;
  logic [23:0]           data_end_offset_unused;
  logic [1:0]            response_camera;
  logic [7:0]            response_beats_unused;
  logic                  response_line_end;
  logic [3:0]            response_last_bytes_unused;
  logic [23:0]           response_end_offset;
  logic                  bvalid_q;
  logic [1:0]            bresp_q;

  // ENTRIES
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (push_pointer[POINTER_BITS-1:0] == POINTER_BITS'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= {push_camera, push_beats, push_line_end, push_last_bytes, push_end_offset};
    end

    assign entry[index] = value;
  end

  assign used = push_pointer - response_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      data_pointer <= '0;
      space <= 1'b0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (data_pop) begin
        data_pointer <= data_pointer + 1'b1;
      end
      // The flag is seen one cycle late, so this cycle's push is counted in.
      space <= ((used + (POINTER_BITS + 1)'(push)) < (POINTER_BITS + 1)'(ENTRIES));
    end
  end

  // W SIDE
  assign data_valid = (data_pointer != push_pointer);
  assign {data_camera_unused, data_beats, data_line_end, data_last_bytes, data_end_offset_unused}
    = entry[data_pointer[POINTER_BITS-1:0]];

  // WRITE RESPONSES
  // bready is high from the first cycle after reset, so every sampled bvalid is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= '0;
    end else begin
      bready <= 1'b1;
      bvalid_q <= bvalid && bready;
      bresp_q <= bresp;
    end
  end

  assign response = bvalid_q;
  assign {response_camera, response_beats_unused, response_line_end, response_last_bytes_unused,
          response_end_offset} = entry[response_pointer[POINTER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pointer <= '0;
      ring_done <= '0;
      line_done <= '0;
      error <= 1'b0;
      error_camera <= '0;
      error_response <= '0;
    end else begin
      if (bvalid_q) begin
        response_pointer <= response_pointer + 1'b1;
      end
      for (int camera = 0; camera < 4; camera++) begin
        if (ring_clear[camera]) begin
          ring_done[camera] <= '0;
        end else if (bvalid_q && response_line_end && (response_camera == 2'(camera))) begin
          ring_done[camera] <= response_end_offset;
        end
        line_done[camera] <= bvalid_q && response_line_end && (response_camera == 2'(camera));
      end
      error <= bvalid_q && (bresp_q != 2'b00);
      error_camera <= response_camera;
      error_response <= bresp_q;
    end
  end

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(bvalid_q && (response_pointer == data_pointer)))
        else $error("write response for a burst whose data is not sent");
      assert (!(push && (used == (POINTER_BITS + 1)'(ENTRIES)))) else $error("burst queue overflow");
    end
  end

endmodule
