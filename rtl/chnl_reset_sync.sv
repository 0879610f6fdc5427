// Reset synchronizer

module chnl_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic clear,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  // assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else if (clear) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // bypass for scan
  assign rst_n_out = test_mode ? arst_n : stage_2;

endmodule
