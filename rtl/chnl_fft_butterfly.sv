// FFT delay-feedback butterfly

module chnl_fft_butterfly #(
  parameter int NUM_BINS = 32,
  parameter int SPAN     = 16,
  parameter bit ROTATE   = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [$clog2(NUM_BINS)-1:0] in_index,
  input  logic [1:0]                  in_frame,
  input  logic [15:0]                 in_re,
  input  logic [15:0]                 in_im,
  output logic                        out_valid,
  output logic [$clog2(NUM_BINS)-1:0] out_index,
  output logic [1:0]                  out_frame,
  output logic [15:0]                 out_re,
  output logic [15:0]                 out_im
);

  localparam int B = $clog2(NUM_BINS);
  localparam int SPAN_BIT = $clog2(SPAN);
  // The rotate select sits one bit above the span select, which is out of
  // range for the widest stage. Stages without rotation point it at the span
  // bit instead and never use it.
  localparam int ROTATE_BIT = ROTATE ? SPAN_BIT + 1 : SPAN_BIT;

  // Round half up by one bit and saturate
  function automatic logic [15:0] halve(input logic signed [17:0] value);
    logic signed [17:0] rounded;
    rounded = (value + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [SPAN-1:0][31:0] delay_line;
  logic signed [17:0] head_re;
  logic signed [17:0] head_im;
  logic signed [17:0] tail_re;
  logic signed [17:0] tail_im;
  logic second;
  logic rotate;
  logic [15:0] sum_re;
  logic [15:0] sum_im;
  logic [15:0] diff_re;
  logic [15:0] diff_im;
  logic [31:0] feed;
  logic primed;
  logic same_frame;

  // Select the pair half
  assign second = in_index[SPAN_BIT];
  assign rotate = ROTATE && in_index[ROTATE_BIT];

  // Apply -j exactly to the second input of the upper quarter
  assign head_re = rotate ? 18'(signed'(in_im)) : 18'(signed'(in_re));
  assign head_im = rotate ? -18'(signed'(in_re)) : 18'(signed'(in_im));

  // Add and subtract against the delay line
  assign tail_re = 18'(signed'(delay_line[SPAN-1][15:0]));
  assign tail_im = 18'(signed'(delay_line[SPAN-1][31:16]));
  assign sum_re = halve(tail_re + head_re);
  assign sum_im = halve(tail_im + head_im);
  assign diff_re = halve(tail_re - head_re);
  assign diff_im = halve(tail_im - head_im);

  // Store the input in the first half and the difference in the second
  assign feed = second ? {diff_im, diff_re} : {in_im, in_re};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else begin
      delay_line[0] <= feed;
      for (int i = 1; i < SPAN; i++) begin
        delay_line[i] <= delay_line[i-1];
      end
    end
  end

  // Track the element leaving the stage, SPAN places behind the input
  assign same_frame = in_index >= B'(SPAN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (in_valid && same_frame) begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_frame <= '0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_valid <= in_valid && (primed || same_frame);
      out_index <= in_index - B'(SPAN);
      out_frame <= same_frame ? in_frame : in_frame - 2'd1;
      out_re <= second ? sum_re : delay_line[SPAN-1][15:0];
      out_im <= second ? sum_im : delay_line[SPAN-1][31:16];
    end
  end

endmodule
