// Streaming FFT

module chnl_fft #(
  parameter int NUM_BINS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pfb_valid,
  input  logic [$clog2(NUM_BINS)-1:0] pfb_branch,
  input  logic [1:0]                  pfb_frame,
  input  logic [15:0]                 pfb_re,
  input  logic [15:0]                 pfb_im,
  output logic                        fft_valid,
  output logic [$clog2(NUM_BINS)-1:0] fft_index,
  output logic [1:0]                  fft_frame,
  output logic [15:0]                 fft_re,
  output logic [15:0]                 fft_im
);

  localparam int B = $clog2(NUM_BINS);

  logic         link_valid [B+1];
  logic [B-1:0] link_index [B+1];
  logic [1:0]   link_frame [B+1];
  logic [15:0]  link_re [B+1];
  logic [15:0]  link_im [B+1];

  // Register the filter bank output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid[0] <= 1'b0;
      link_index[0] <= '0;
      link_frame[0] <= '0;
      link_re[0] <= '0;
      link_im[0] <= '0;
    end else begin
      link_valid[0] <= pfb_valid;
      link_index[0] <= pfb_branch;
      link_frame[0] <= pfb_frame;
      link_re[0] <= pfb_re;
      link_im[0] <= pfb_im;
    end
  end

  // Chain the butterflies, with a twiddle after every pair but the last
  // The delay lines shift every cycle without a stall, so the input must not
  // pause once frame 0 has started. The 8-point twiddles take a constant
  // multiplier instead of the ROM.
  for (genvar s = 0; s < B; s++) begin : g_stage
    localparam int SPAN = NUM_BINS >> (s + 1);
    // The second butterfly of a pair spans D/2, so its twiddles have 2D points.
    localparam int POINTS = 4 * SPAN;
    localparam bit TWIDDLE = s % 2 == 1 && s + 1 < B;

    logic         bf_valid;
    logic [B-1:0] bf_index;
    logic [1:0]   bf_frame;
    logic [15:0]  bf_re;
    logic [15:0]  bf_im;

    chnl_fft_butterfly #(
      .NUM_BINS(NUM_BINS),
      .SPAN    (SPAN),
      .ROTATE  (s % 2 == 1)
    ) u_butterfly (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (link_valid[s]),
      .in_index (link_index[s]),
      .in_frame (link_frame[s]),
      .in_re    (link_re[s]),
      .in_im    (link_im[s]),
      .out_valid(bf_valid),
      .out_index(bf_index),
      .out_frame(bf_frame),
      .out_re   (bf_re),
      .out_im   (bf_im)
    );

    if (TWIDDLE && POINTS == 8) begin : g_twiddle8
      chnl_fft_twiddle8_mult #(
        .NUM_BINS(NUM_BINS)
      ) u_twiddle (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (bf_valid),
        .in_index (bf_index),
        .in_frame (bf_frame),
        .in_re    (bf_re),
        .in_im    (bf_im),
        .out_valid(link_valid[s+1]),
        .out_index(link_index[s+1]),
        .out_frame(link_frame[s+1]),
        .out_re   (link_re[s+1]),
        .out_im   (link_im[s+1])
      );
    end else if (TWIDDLE) begin : g_twiddle
      chnl_fft_twiddle_mult #(
        .NUM_BINS(NUM_BINS),
        .POINTS  (POINTS)
      ) u_twiddle (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (bf_valid),
        .in_index (bf_index),
        .in_frame (bf_frame),
        .in_re    (bf_re),
        .in_im    (bf_im),
        .out_valid(link_valid[s+1]),
        .out_index(link_index[s+1]),
        .out_frame(link_frame[s+1]),
        .out_re   (link_re[s+1]),
        .out_im   (link_im[s+1])
      );
    end else begin : g_direct
      assign link_valid[s+1] = bf_valid;
      assign link_index[s+1] = bf_index;
      assign link_frame[s+1] = bf_frame;
      assign link_re[s+1] = bf_re;
      assign link_im[s+1] = bf_im;
    end
  end

  assign fft_valid = link_valid[B];
  assign fft_index = link_index[B];
  assign fft_frame = link_frame[B];
  assign fft_re = link_re[B];
  assign fft_im = link_im[B];

endmodule
