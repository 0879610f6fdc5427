// FFT bin buffer

module chnl_binbuf #(
  parameter int NUM_BINS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bist_clk,
  input  logic                        bist_rst_n,
  input  logic                        fft_valid,
  input  logic [$clog2(NUM_BINS)-1:0] fft_index,
  input  logic [1:0]                  fft_frame,
  input  logic [15:0]                 fft_re,
  input  logic [15:0]                 fft_im,
  output logic                        frame_start,
  output logic                        frame_done,
  output logic [1:0]                  frame_id,
  input  logic                        bin_rd_en,
  input  logic [$clog2(NUM_BINS):0]   bin_rd_addr,
  output logic [31:0]                 bin_rd_data,
  input  logic                        bist_mode,
  input  logic                        bist_op_valid,
  input  logic                        bist_op_write,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_clear,
  output logic                        bist_fail
);

  localparam int B = $clog2(NUM_BINS);

  function automatic logic [B-1:0] bit_reverse(input logic [B-1:0] value);
    for (int i = 0; i < B; i++) begin
      bit_reverse[i] = value[B-1-i];
    end
  endfunction

  logic         wr_en;
  logic [7:0]   wr_addr;
  logic [31:0]  wr_data;
  logic         wr_first;
  logic         wr_last;
  logic [1:0]   wr_frame;

  // Register the write next to the macro, bank from the frame LSB and bin in natural order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      wr_first <= 1'b0;
      wr_last <= 1'b0;
      wr_frame <= '0;
    end else begin
      wr_en <= fft_valid;
      wr_addr <= 8'({fft_frame[0], bit_reverse(fft_index)});
      wr_data <= {fft_im, fft_re};
      wr_first <= fft_valid && fft_index == '0;
      wr_last <= fft_valid && fft_index == '1;
      wr_frame <= fft_frame;
    end
  end

  // Flag the frame in the cycle after its first and last writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_done <= 1'b0;
      frame_id <= '0;
    end else begin
      frame_start <= wr_first;
      frame_done <= wr_last;
      frame_id <= wr_frame;
    end
  end

  chnl_sram_tp256x32 bin_ram (
    .clk          (clk),
    .bist_clk     (bist_clk),
    .bist_rst_n   (bist_rst_n),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (bin_rd_en),
    .rd_addr      (8'(bin_rd_addr)),
    .rd_data      (bin_rd_data),
    .bist_mode    (bist_mode),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
