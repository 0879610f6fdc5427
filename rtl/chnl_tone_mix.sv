// Tone mixer

module chnl_tone_mix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] bin,
  input  logic [15:0] sine,
  input  logic [15:0] cosine,
  output logic [31:0] mixed
);

  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7fff;
    end else if (value < -34'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;
  logic        [15:0] sine_q;
  logic        [15:0] cosine_q;

  // Register the bin and the oscillator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_i <= '0;
      bin_q <= '0;
      sine_q <= '0;
      cosine_q <= '0;
    end else begin
      bin_i <= bin[15:0];
      bin_q <= bin[31:16];
      sine_q <= sine;
      cosine_q <= cosine;
    end
  end

  // Form the four products
  logic [33:0] ic_sum;
  logic [33:0] ic_carry;
  logic [33:0] qs_sum;
  logic [33:0] qs_carry;
  logic [33:0] qc_sum;
  logic [33:0] qc_carry;
  logic [33:0] is_sum;
  logic [33:0] is_carry;

  // The I product carries the rounding constant. The Q product also carries
  // the 2 that turns the inverted subtrahend rows into a true difference.
  chnl_tone_mul #(
    .WIDTH  (34),
    .OFFSET (16384)
  ) u_mul_ic (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (bin_i),
    .factor (cosine_q),
    .sum    (ic_sum),
    .carry  (ic_carry)
  );

  chnl_tone_mul #(
    .WIDTH  (34),
    .OFFSET (0)
  ) u_mul_qs (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (bin_q),
    .factor (sine_q),
    .sum    (qs_sum),
    .carry  (qs_carry)
  );

  chnl_tone_mul #(
    .WIDTH  (34),
    .OFFSET (16386)
  ) u_mul_qc (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (bin_q),
    .factor (cosine_q),
    .sum    (qc_sum),
    .carry  (qc_carry)
  );

  chnl_tone_mul #(
    .WIDTH  (34),
    .OFFSET (0)
  ) u_mul_is (
    .clk    (clk),
    .rst_n  (rst_n),
    .data   (bin_i),
    .factor (sine_q),
    .sum    (is_sum),
    .carry  (is_carry)
  );

  // Sum and round
  logic [33:0] total_i;
  logic [33:0] total_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  chnl_tone_sum #(
    .WIDTH (34)
  ) u_sum_i (
    .a   (ic_sum),
    .b   (ic_carry),
    .c   (qs_sum),
    .d   (qs_carry),
    .sum (total_i)
  );

  chnl_tone_sum #(
    .WIDTH (34)
  ) u_sum_q (
    .a   (qc_sum),
    .b   (qc_carry),
    .c   (~is_sum),
    .d   (~is_carry),
    .sum (total_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // Scale and limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed <= '0;
    end else begin
      mixed <= {sat16(sum_q >>> 15), sat16(sum_i >>> 15)};
    end
  end

endmodule
