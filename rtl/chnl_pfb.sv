// Polyphase filter bank

module chnl_pfb #(
  parameter int NUM_BINS = 32,
  localparam int B = $clog2(NUM_BINS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_clk,

  input  logic         adc_valid,
  input  logic [23:0]  adc_data,
  input  logic [B-1:0] adc_branch,
  input  logic [1:0]   adc_frame,
  input  logic         running,

  input  logic         tap_wr_en,
  input  logic [5:0]   tap_wr_addr,
  input  logic [63:0]  tap_wr_data,
  input  logic         tap_swap,
  output logic         tap_swap_done,

  output logic         pfb_valid,
  output logic [B-1:0] pfb_branch,
  output logic [1:0]   pfb_frame,
  output logic [15:0]  pfb_re,
  output logic [15:0]  pfb_im,

  input  logic         bist_clk,
  input  logic         bist_rst_n,
  input  logic [5:0]   bist_mode,
  input  logic         bist_op_valid,
  input  logic         bist_op_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [5:0]   bist_fail
);

  // History and tap requests
  logic [5:0]  ram_addr;
  logic [3:0]  hist_wr_en;
  logic [3:0]  hist_rd_en;
  logic [63:0] hist_wr_data;
  logic [63:0] hist_rd_data [4];
  logic        tap_bank;
  logic [1:0]  tap_rd_en;
  logic [1:0]  tap_ram_wr_en;
  logic [63:0] tap_rd_data [2];

  assign ram_addr = 6'(adc_branch);
  assign hist_wr_data = {40'd0, adc_data};

  // Write this frame's column, read the other three
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hist_wr_en[c] = adc_valid && (adc_frame == 2'(c));
      hist_rd_en[c] = adc_valid && (adc_frame != 2'(c));
    end
  end

  // Read the active bank, write the shadow bank
  assign tap_rd_en[0] = adc_valid && !tap_bank;
  assign tap_rd_en[1] = adc_valid && tap_bank;
  assign tap_ram_wr_en[0] = tap_wr_en && tap_bank;
  assign tap_ram_wr_en[1] = tap_wr_en && !tap_bank;

  chnl_sram_sp64x64 hist_ram_0 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (hist_rd_en[0]),
    .rd_addr       (ram_addr),
    .rd_data       (hist_rd_data[0]),
    .wr_en         (hist_wr_en[0]),
    .wr_addr       (ram_addr),
    .wr_data       (hist_wr_data),
    .bist_mode     (bist_mode[0]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0])
  );

  chnl_sram_sp64x64 hist_ram_1 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (hist_rd_en[1]),
    .rd_addr       (ram_addr),
    .rd_data       (hist_rd_data[1]),
    .wr_en         (hist_wr_en[1]),
    .wr_addr       (ram_addr),
    .wr_data       (hist_wr_data),
    .bist_mode     (bist_mode[1]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1])
  );

  chnl_sram_sp64x64 hist_ram_2 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (hist_rd_en[2]),
    .rd_addr       (ram_addr),
    .rd_data       (hist_rd_data[2]),
    .wr_en         (hist_wr_en[2]),
    .wr_addr       (ram_addr),
    .wr_data       (hist_wr_data),
    .bist_mode     (bist_mode[2]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2])
  );

  chnl_sram_sp64x64 hist_ram_3 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (hist_rd_en[3]),
    .rd_addr       (ram_addr),
    .rd_data       (hist_rd_data[3]),
    .wr_en         (hist_wr_en[3]),
    .wr_addr       (ram_addr),
    .wr_data       (hist_wr_data),
    .bist_mode     (bist_mode[3]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3])
  );

  chnl_sram_sp64x64 tap_ram_0 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (tap_rd_en[0]),
    .rd_addr       (ram_addr),
    .rd_data       (tap_rd_data[0]),
    .wr_en         (tap_ram_wr_en[0]),
    .wr_addr       (tap_wr_addr),
    .wr_data       (tap_wr_data),
    .bist_mode     (bist_mode[4]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[4])
  );

  chnl_sram_sp64x64 tap_ram_1 (
    .clk           (clk),
    .bist_clk      (bist_clk),
    .bist_rst_n    (bist_rst_n),
    .rd_en         (tap_rd_en[1]),
    .rd_addr       (ram_addr),
    .rd_data       (tap_rd_data[1]),
    .wr_en         (tap_ram_wr_en[1]),
    .wr_addr       (tap_wr_addr),
    .wr_data       (tap_wr_data),
    .bist_mode     (bist_mode[5]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[5])
  );

  // Bank swap
  // The swap is taken in the cycle that reads the last branch, so branch 0
  // of the next frame already reads the new bank. Before sample 0 there is
  // no frame boundary to wait for.
  logic swap_pending;
  logic swap_arrived;
  logic swap_apply;

  assign swap_arrived = swap_pending || tap_swap;
  assign swap_apply = swap_arrived && (!running || (&adc_branch));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_bank <= 1'b0;
      swap_pending <= 1'b0;
      tap_swap_done <= 1'b0;
    end else begin
      tap_bank <= tap_bank ^ swap_apply;
      swap_pending <= swap_arrived && !swap_apply;
      tap_swap_done <= swap_apply;
    end
  end

  // Column-valid flags
  logic [3:0] column_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= column_valid | hist_wr_en;
    end
  end

  // Column select for taps 1 to 3, masked by the column-valid flags
  logic [3:0] column_select [1:3];

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        column_select[k][c] = column_valid[c] && (2'(adc_frame - 2'(k)) == 2'(c));
      end
    end
  end

  // Align control with the read data
  logic         rd1_valid;
  logic [B-1:0] rd1_branch;
  logic [1:0]   rd1_frame;
  logic [23:0]  rd1_sample;
  logic         rd1_bank;
  logic [3:0]   rd1_select [1:3];
  logic         rd2_valid;
  logic [B-1:0] rd2_branch;
  logic [1:0]   rd2_frame;
  logic [23:0]  rd2_sample;
  logic         rd2_bank;
  logic [3:0]   rd2_select [1:3];

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd1_branch <= '0;
      rd1_frame <= '0;
      rd1_sample <= '0;
      rd1_bank <= 1'b0;
      rd2_valid <= 1'b0;
      rd2_branch <= '0;
      rd2_frame <= '0;
      rd2_sample <= '0;
      rd2_bank <= 1'b0;
      for (int k = 1; k < 4; k++) begin
        rd1_select[k] <= '0;
        rd2_select[k] <= '0;
      end
    end else begin
      rd1_valid <= adc_valid;
      rd1_branch <= adc_branch;
      rd1_frame <= adc_frame;
      rd1_sample <= adc_data;
      rd1_bank <= tap_bank;
      rd2_valid <= rd1_valid;
      rd2_branch <= rd1_branch;
      rd2_frame <= rd1_frame;
      rd2_sample <= rd1_sample;
      rd2_bank <= rd1_bank;
      for (int k = 1; k < 4; k++) begin
        rd1_select[k] <= column_select[k];
        rd2_select[k] <= rd1_select[k];
      end
    end
  end

  // Pick the samples and taps
  logic [23:0] sample [4];
  logic [63:0] tap_word;

  always_comb begin
    sample[0] = rd2_sample;
    for (int k = 1; k < 4; k++) begin
      sample[k] = '0;
      for (int c = 0; c < 4; c++) begin
        sample[k] = sample[k] | (rd2_select[k][c] ? hist_rd_data[c][23:0] : 24'd0);
      end
    end
  end

  assign tap_word = rd2_bank ? tap_rd_data[1] : tap_rd_data[0];

  // Register the operands beside the macros
  logic [23:0]  op_sample [4];
  logic [15:0]  op_tap [4];
  logic         op_valid;
  logic [B-1:0] op_branch;
  logic [1:0]   op_frame;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        op_sample[k] <= '0;
        op_tap[k] <= '0;
      end
      op_valid <= 1'b0;
      op_branch <= '0;
      op_frame <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        op_sample[k] <= sample[k];
        op_tap[k] <= tap_word[16*k +: 16];
      end
      op_valid <= rd2_valid;
      op_branch <= rd2_branch;
      op_frame <= rd2_frame;
    end
  end

  // Partial products
  // Each 12 x 16 product is split at tap bit 8 into a signed high half and
  // an unsigned low half, so this stage holds only 12 x 9 multipliers.
  logic signed [19:0] part_high_re [4];
  logic signed [20:0] part_low_re  [4];
  logic signed [19:0] part_high_im [4];
  logic signed [20:0] part_low_im  [4];
  logic               part_valid;
  logic [B-1:0]       part_branch;
  logic [1:0]         part_frame;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        part_high_re[k] <= '0;
        part_low_re[k] <= '0;
        part_high_im[k] <= '0;
        part_low_im[k] <= '0;
      end
      part_valid <= 1'b0;
      part_branch <= '0;
      part_frame <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        part_high_re[k] <= $signed(op_sample[k][11:0]) * $signed(op_tap[k][15:8]);
        part_low_re[k] <= $signed(op_sample[k][11:0]) * $signed({1'b0, op_tap[k][7:0]});
        part_high_im[k] <= $signed(op_sample[k][23:12]) * $signed(op_tap[k][15:8]);
        part_low_im[k] <= $signed(op_sample[k][23:12]) * $signed({1'b0, op_tap[k][7:0]});
      end
      part_valid <= op_valid;
      part_branch <= op_branch;
      part_frame <= op_frame;
    end
  end

  // Sum the taps with the rounding constant
  localparam logic signed [29:0] ROUND = 30'sd2048;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] total_re;
  logic signed [29:0] total_im;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    total_re = ROUND;
    total_im = ROUND;
    for (int k = 0; k < 4; k++) begin
      total_re = total_re + (30'(part_high_re[k]) <<< 8) + 30'(part_low_re[k]);
      total_im = total_im + (30'(part_high_im[k]) <<< 8) + 30'(part_low_im[k]);
    end
  end

  // Drop the 12 fraction bits, the rounding constant is already in
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic               sum_valid;
  logic [B-1:0]       sum_branch;
  logic [1:0]         sum_frame;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_valid <= 1'b0;
      sum_branch <= '0;
      sum_frame <= '0;
    end else begin
      sum_re <= total_re[29:12];
      sum_im <= total_im[29:12];
      sum_valid <= part_valid;
      sum_branch <= part_branch;
      sum_frame <= part_frame;
    end
  end

  // Saturate
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      pfb_re <= '0;
      pfb_im <= '0;
      pfb_valid <= 1'b0;
      pfb_branch <= '0;
      pfb_frame <= '0;
    end else begin
      pfb_re <= saturate(sum_re);
      pfb_im <= saturate(sum_im);
      pfb_valid <= sum_valid;
      pfb_branch <= sum_branch;
      pfb_frame <= sum_frame;
    end
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // One request per port and cycle
  for (genvar c = 0; c < 4; c++) begin : g_hist_check
    assert property (@(posedge clk) !(hist_rd_en[c] && hist_wr_en[c]))
      else $error("hist_ram_%0d: read and write in one cycle", c);
  end

  for (genvar n = 0; n < 2; n++) begin : g_tap_check
    assert property (@(posedge clk) !(tap_rd_en[n] && tap_ram_wr_en[n]))
      else $error("tap_ram_%0d: read and write in one cycle", n);
  end

  // No tap write may overtake a pending swap
  assert property (@(posedge clk) !(tap_wr_en && swap_arrived))
    else $error("tap write while a bank swap is pending");

endmodule
