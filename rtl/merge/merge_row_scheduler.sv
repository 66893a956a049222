// Row grants, one per cycle, for the oldest burst with rows left.
module merge_row_scheduler
  import hymettus_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       burst_valid,
  input  logic [1:0] burst_camera,
  input  logic [3:0] burst_beats,      // awlen[3:0]
  output logic       burst_pop,
  input  logic [1:0] rows_released,    // staging rows read out this cycle
  output logic [3:0] row_grant,        // port registers
  output logic       steer_valid,      // row of this camera is in the input register
  output logic [1:0] steer_camera
);

  logic       grant;
  logic       grant_last;
  logic [3:0] granted;
  logic [9:0] free_rows;
  logic       grant_valid_q;
  logic [1:0] grant_camera_q;
  logic [ROW_LATENCY:1] delay_valid;
  logic [ROW_LATENCY:1][1:0] delay_camera;

  // GRANT
  // Staging is reserved per row at the grant, so rows in flight are already counted.
  assign grant = burst_valid && (free_rows != '0);
  assign grant_last = grant && (granted == burst_beats);
  assign burst_pop = grant_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      free_rows <= 10'(STAGING_ROWS);
      grant_valid_q <= 1'b0;
      grant_camera_q <= '0;
      row_grant <= '0;
    end else begin
      if (grant_last) begin
        granted <= '0;
      end else if (grant) begin
        granted <= granted + 4'd1;
      end
      free_rows <= free_rows - 10'(grant) + 10'(rows_released);
      grant_valid_q <= grant;
      grant_camera_q <= burst_camera;
      for (int camera = 0; camera < 4; camera++) begin
        row_grant[camera] <= grant_valid_q && (grant_camera_q == 2'(camera));
      end
    end
  end

  // ROW STEERING
  // The camera answers a grant at a fixed latency, so the grant schedule delayed by
  // ROW_LATENCY names the camera whose row is in the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_camera <= '0;
    end else begin
      delay_valid[1] <= grant_valid_q;
      delay_camera[1] <= grant_camera_q;
      for (int stage = 2; stage <= ROW_LATENCY; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
        delay_camera[stage] <= delay_camera[stage-1];
      end
    end
  end

  assign steer_valid = delay_valid[ROW_LATENCY];
  assign steer_camera = delay_camera[ROW_LATENCY];

  // CHECKS
  logic checks_on;

  assertion_enable u_assertion_enable (
    .clock     (clk),
    .reset_n   (rst_n),
    .checks_on (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (free_rows <= 10'(STAGING_ROWS)) else $error("staging row count above capacity");
    end
  end

endmodule
