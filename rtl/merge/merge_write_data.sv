// W beats from the staging prefetch window, cut into the bursts already generated.
module merge_write_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic [127:0] row_data,
  output logic         row_pop,
  input  logic         burst_valid,
  input  logic [3:0]   burst_beats,        // awlen[3:0]
  input  logic         burst_line_end,
  input  logic [3:0]   burst_last_bytes,
  output logic         burst_pop,
  input  logic         data_space,         // W buffer can take one more
  output logic         data_push,
  output logic [144:0] data_payload        // wdata, wstrb, wlast
);

  logic [3:0]  beat;
  logic        last;
  logic [15:0] strobe;

  assign data_push = row_valid && burst_valid && data_space;
  assign last = (beat == burst_beats);
  assign row_pop = data_push;
  assign burst_pop = data_push && last;

  // Only the last beat of a line is partial; a length that is a multiple of 16 fills it.
  always_comb begin
    strobe = '1;
    if (last && burst_line_end && (burst_last_bytes != '0)) begin
      strobe = (16'd1 << burst_last_bytes) - 16'd1;
    end
  end

  assign data_payload = {row_data, strobe, last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (data_push) begin
      beat <= last ? '0 : beat + 4'd1;
    end
  end

endmodule
