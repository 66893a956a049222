// Midpoint flops on the tag and row buses between one camera and the merge.
module top_midpoint (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         camera_tag_valid,
  input  logic [119:0] camera_tag_data,
  output logic         camera_tag_credit,
  output logic         camera_row_grant,
  input  logic         camera_row_valid,
  input  logic [127:0] camera_row_data,
  output logic         merge_tag_valid,
  output logic [119:0] merge_tag_data,
  input  logic         merge_tag_credit,
  input  logic         merge_row_grant,
  output logic         merge_row_valid,
  output logic [127:0] merge_row_data
);

  // DATA
  always_ff @(posedge core_clk) begin
    merge_tag_data <= camera_tag_data;
    merge_row_data <= camera_row_data;
  end

  // STROBES
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      merge_tag_valid <= 1'b0;
      merge_row_valid <= 1'b0;
      camera_tag_credit <= 1'b0;
      camera_row_grant <= 1'b0;
    end else begin
      merge_tag_valid <= camera_tag_valid;
      merge_row_valid <= camera_row_valid;
      camera_tag_credit <= merge_tag_credit;
      camera_row_grant <= merge_row_grant;
    end
  end

endmodule
