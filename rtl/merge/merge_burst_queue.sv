// Bursts from generation to write response: row grants, W beat counts, RING_DONE and error reports.
module merge_burst_queue #(
  parameter int ENTRIES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [1:0]       push_camera,
  input  logic [3:0]       push_beats,         // awlen[3:0]
  input  logic             push_line_end,
  input  logic             push_long,          // burst of a long line
  input  logic [3:0]       push_last_bytes,
  output logic             space,              // room for a push in the next cycle
  output logic             grant_valid,        // burst whose rows are due
  output logic [1:0]       grant_camera,
  output logic [3:0]       grant_beats,
  input  logic             grant_pop,
  output logic             data_valid,         // burst whose W beats are due
  output logic [3:0]       data_beats,
  output logic             data_line_end,
  output logic             data_long,
  output logic [3:0]       data_last_bytes,
  input  logic             data_pop,
  input  logic             bvalid,             // ports
  input  logic [1:0]       bresp,
  output logic             bready,
  output logic             response,           // a write response taken
  input  logic [3:0][23:0] ring_size,
  input  logic [3:0]       ring_clear,
  output logic [3:0][23:0] ring_done,
  output logic [3:0]       line_done,
  output logic             error,
  output logic [1:0]       error_camera,
  output logic [1:0]       error_response
);

  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int ENTRY_BITS = 2 + 4 + 1 + 1 + 4;

  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [POINTER_BITS:0] push_pointer;
  logic [POINTER_BITS:0] grant_pointer;
  logic [POINTER_BITS:0] data_pointer;
  logic [POINTER_BITS:0] response_pointer;
  logic [POINTER_BITS:0] used;
  logic [5:0]            grant_fields_unused;
  logic [1:0]            data_camera_unused;
  logic [1:0]            response_camera;
  logic [3:0]            response_beats;
  logic                  response_line_end;
  logic                  response_long_unused;
  logic [3:0]            response_last_bytes_unused;
  logic [3:0][23:0]      response_offset;    // each camera's ring offset after its last response
  logic [24:0]           response_advanced;
  logic [23:0]           response_next;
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
      value <= {push_camera, push_beats, push_line_end, push_long, push_last_bytes};
    end

    assign entry[index] = value;
  end

  assign used = push_pointer - response_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      grant_pointer <= '0;
      data_pointer <= '0;
      space <= 1'b0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (grant_pop) begin
        grant_pointer <= grant_pointer + 1'b1;
      end
      if (data_pop) begin
        data_pointer <= data_pointer + 1'b1;
      end
      // The flag is seen one cycle late, so this cycle's push is counted in.
      space <= ((used + (POINTER_BITS + 1)'(push)) < (POINTER_BITS + 1)'(ENTRIES));
    end
  end

  // ROW SIDE
  // Rows are granted burst by burst in the order of the bursts, so the staging buffer holds them in W order.
  assign grant_valid = (grant_pointer != push_pointer);
  assign {grant_camera, grant_beats, grant_fields_unused} = entry[grant_pointer[POINTER_BITS-1:0]];

  // W SIDE
  assign data_valid = (data_pointer != push_pointer);
  assign {data_camera_unused, data_beats, data_line_end, data_long, data_last_bytes}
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
  assign {response_camera, response_beats, response_line_end, response_long_unused, response_last_bytes_unused}
    = entry[response_pointer[POINTER_BITS-1:0]];

  // A camera's bursts lie back to back in its ring and complete in order, so the offset after each response is the
  // last one advanced by the burst's beats. Ring registers change only while the camera is idle.
  assign response_advanced = {1'b0, response_offset[response_camera]} + 25'(response_beats) + 25'd1;
  assign response_next = (response_advanced >= {1'b0, ring_size[response_camera]}) ? '0 : response_advanced[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pointer <= '0;
      response_offset <= '0;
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
          response_offset[camera] <= '0;
          ring_done[camera] <= '0;
        end else if (bvalid_q && (response_camera == 2'(camera))) begin
          response_offset[camera] <= response_next;
          if (response_line_end) begin
            ring_done[camera] <= response_next;
          end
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
      assert (!(data_valid && (data_pointer == grant_pointer) && data_pop))
        else $error("W beats for a burst whose rows are not granted");
    end
  end

endmodule
