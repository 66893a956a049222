// Reset synchronizers and registered reset tree for the core, cfg and ts domains.
module top_reset_tree (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       ts_clk,
  input  logic       core_rst_n,
  input  logic       ts_rst_n,
  output logic [3:0] camera_reset_n,
  output logic       merge_reset_n,
  output logic       core_reset_n,
  output logic       cfg_reset_n,
  output logic       ts_control_reset_n,
  output logic       ts_counter_reset_n
);

  logic core_synchronized_n;
  logic cfg_synchronized_n;
  logic ts_synchronized_n;

  // SYNCHRONIZERS
  reset_synchronizer u_core_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_synchronized_n)
  );

  reset_synchronizer u_cfg_sync (
    .clk         (cfg_clk),
    .reset_pin_n (core_rst_n),
    .reset_n     (cfg_synchronized_n)
  );

  reset_synchronizer u_ts_sync (
    .clk         (ts_clk),
    .reset_pin_n (ts_rst_n),
    .reset_n     (ts_synchronized_n)
  );

  // CORE TREE
  always_ff @(posedge core_clk) begin
    camera_reset_n <= {4{core_synchronized_n}};
    merge_reset_n <= core_synchronized_n;
    core_reset_n <= core_synchronized_n;
  end

  // CFG TREE
  always_ff @(posedge cfg_clk) begin
    cfg_reset_n <= cfg_synchronized_n;
  end

  // TS TREE
  // The counter leaves and enters reset one ts cycle after the control
  // flops, so time_valid falls before the counter clears.
  always_ff @(posedge ts_clk) begin
    ts_control_reset_n <= ts_synchronized_n;
    ts_counter_reset_n <= ts_control_reset_n;
  end

endmodule
