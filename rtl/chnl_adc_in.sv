// Converter input register

module chnl_adc_in #(
  parameter int NUM_BINS = 32,
  localparam int B = $clog2(NUM_BINS)
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [23:0]  s_adc_tdata,
  input  logic         s_adc_tvalid,

  output logic         adc_valid,
  output logic [23:0]  adc_data,
  output logic [B-1:0] adc_branch,
  output logic [1:0]   adc_frame,
  output logic         running,
  output logic         gap_flag
);

  logic take;
  logic last_branch;

  // Start on the first valid sample, then take one every cycle
  assign take = running | s_adc_tvalid;
  assign last_branch = &adc_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      adc_data <= '0;
    end else if (take) begin
      running <= 1'b1;
      adc_data <= s_adc_tvalid ? s_adc_tdata : '0;
    end
  end

  assign adc_valid = running;

  // Count branches and frames from sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_branch <= '0;
      adc_frame <= '0;
    end else if (running) begin
      adc_branch <= adc_branch + 1'b1;
      if (last_branch) begin
        adc_frame <= adc_frame + 1'b1;
      end
    end
  end

  // Flag a missing sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_flag <= 1'b0;
    end else if (running && !s_adc_tvalid) begin
      gap_flag <= 1'b1;
    end
  end

endmodule
