// FFT twiddle multiplier

module chnl_fft_twiddle_mult #(
  parameter int NUM_BINS = 32,
  parameter int POINTS   = 32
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
  localparam int QUARTER_BITS = $clog2(POINTS / 4);
  localparam int STRIDE_BITS = $clog2(NUM_BINS / POINTS);
  localparam int LATENCY = 3;

  logic [QUARTER_BITS-1:0] offset;
  logic [1:0] quarter;
  logic [B-1:0] exponent;
  logic [B-1:0] addr;

  // Form the exponent r k with k = 0, 2, 1, 3 by quarter
  assign offset = in_index[QUARTER_BITS-1:0];
  assign quarter = in_index[QUARTER_BITS+1:QUARTER_BITS];

  always_comb begin
    case (quarter)
      2'd0: exponent = '0;
      2'd1: exponent = B'(offset) << 1;
      2'd2: exponent = B'(offset);
      default: exponent = B'(offset) + (B'(offset) << 1);
    endcase
  end

  // Scale the exponent to the full-size table
  assign addr = exponent << STRIDE_BITS;

  // Fetch the twiddle
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  chnl_fft_twiddle #(
    .NUM_BINS(NUM_BINS)
  ) u_rom (
    .addr      (addr),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im)
  );

  // Recode W_I and W_Q into radix-4 Booth digits
  logic [16:0] wi_bits;
  logic [16:0] wq_bits;
  logic [7:0] wi_one_next;
  logic [7:0] wi_two_next;
  logic [7:0] wi_neg_next;
  logic [7:0] wq_one_next;
  logic [7:0] wq_two_next;
  logic [7:0] wq_neg_next;

  assign wi_bits = {twiddle_re, 1'b0};
  assign wq_bits = {twiddle_im, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      wi_one_next[j] = wi_bits[2*j+1] ^ wi_bits[2*j];
      wi_two_next[j] = wi_bits[2*j+2] ? !wi_bits[2*j+1] && !wi_bits[2*j] : wi_bits[2*j+1] && wi_bits[2*j];
      wi_neg_next[j] = wi_bits[2*j+2];
      wq_one_next[j] = wq_bits[2*j+1] ^ wq_bits[2*j];
      wq_two_next[j] = wq_bits[2*j+2] ? !wq_bits[2*j+1] && !wq_bits[2*j] : wq_bits[2*j+1] && wq_bits[2*j];
      wq_neg_next[j] = wq_bits[2*j+2];
    end
  end

  // Register the digits beside the data
  logic [15:0] data_re;
  logic [15:0] data_im;
  logic [7:0] wi_one;
  logic [7:0] wi_two;
  logic [7:0] wi_neg;
  logic [7:0] wq_one;
  logic [7:0] wq_two;
  logic [7:0] wq_neg;
  logic [7:0] wq_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_re <= '0;
      data_im <= '0;
      wi_one <= '0;
      wi_two <= '0;
      wi_neg <= '0;
      wq_one <= '0;
      wq_two <= '0;
      wq_neg <= '0;
      wq_pos <= '0;
    end else begin
      data_re <= in_re;
      data_im <= in_im;
      wi_one <= wi_one_next;
      wi_two <= wi_two_next;
      wi_neg <= wi_neg_next;
      wq_one <= wq_one_next;
      wq_two <= wq_two_next;
      wq_neg <= wq_neg_next;
      wq_pos <= ~wq_neg_next;
    end
  end

  // Select one Booth row, sign bit inverted so that the rows need no sign extension
  function automatic logic [17:0] booth_row(input logic [15:0] value, input logic one, input logic two, input logic neg);
    logic [17:0] magnitude;
    magnitude = one ? {{2{value[15]}}, value} : two ? {value[15], value, 1'b0} : 18'd0;
    booth_row = magnitude ^ {18{neg}};
    booth_row[17] = !booth_row[17];
  endfunction

  // Every inverted sign bit offsets its row by -2^(17+2j). The offsets of
  // both products and the rounding half go into one constant row, and the
  // sum is exact modulo 2^32.
  localparam logic [31:0] ROW_OFFSET = 32'h0002_0000 * 32'h0000_5555 * 32'd2;
  localparam logic [31:0] ROUNDING = 32'd8192 - ROW_OFFSET;

  // Place the rows, each with the negate bit of the digit below it
  // The real part subtracts Q W_Q, so its W_Q rows take the negated digits
  // (wq_pos). The two top negate bits are added into bits 14 and 15 of the
  // constant row, which are zero.
  logic [16:0][31:0] real_rows;
  logic [16:0][31:0] imag_rows;

  always_comb begin
    real_rows[0] = 32'(booth_row(data_re, wi_one[0], wi_two[0], wi_neg[0]));
    real_rows[8] = 32'(booth_row(data_im, wq_one[0], wq_two[0], wq_pos[0]));
    imag_rows[0] = 32'(booth_row(data_re, wq_one[0], wq_two[0], wq_neg[0]));
    imag_rows[8] = 32'(booth_row(data_im, wi_one[0], wi_two[0], wi_neg[0]));
    for (int j = 1; j < 8; j++) begin
      real_rows[j] = 32'({booth_row(data_re, wi_one[j], wi_two[j], wi_neg[j]), 1'b0, wi_neg[j-1]}) << (2*j - 2);
      real_rows[8+j] = 32'({booth_row(data_im, wq_one[j], wq_two[j], wq_pos[j]), 1'b0, wq_pos[j-1]}) << (2*j - 2);
      imag_rows[j] = 32'({booth_row(data_re, wq_one[j], wq_two[j], wq_neg[j]), 1'b0, wq_neg[j-1]}) << (2*j - 2);
      imag_rows[8+j] = 32'({booth_row(data_im, wi_one[j], wi_two[j], wi_neg[j]), 1'b0, wi_neg[j-1]}) << (2*j - 2);
    end
    real_rows[16] = ROUNDING | {16'd0, wi_neg[7] && wq_pos[7], wi_neg[7] ^ wq_pos[7], 14'd0};
    imag_rows[16] = ROUNDING | {16'd0, wq_neg[7] && wi_neg[7], wq_neg[7] ^ wi_neg[7], 14'd0};
  end

  // Reduce the rows to three, to be added in the next cycle
  logic [2:0][31:0] real_partial;
  logic [2:0][31:0] imag_partial;

  chnl_fft_adder_tree #(
    .ROWS   (17),
    .RESULTS(3),
    .WIDTH  (32)
  ) u_real_tree (
    .rows   (real_rows),
    .results(real_partial)
  );

  chnl_fft_adder_tree #(
    .ROWS   (17),
    .RESULTS(3),
    .WIDTH  (32)
  ) u_imag_tree (
    .rows   (imag_rows),
    .results(imag_partial)
  );

  logic [2:0][31:0] real_partial_q;
  logic [2:0][31:0] imag_partial_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_partial_q <= '0;
      imag_partial_q <= '0;
    end else begin
      real_partial_q <= real_partial;
      imag_partial_q <= imag_partial;
    end
  end

  // Add the partial rows, drop 14 bits and saturate
  function automatic logic [15:0] resolve(input logic [2:0][31:0] partial);
    logic signed [17:0] rounded;
    rounded = 18'((partial[0] + partial[1] + partial[2]) >> 14);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= resolve(real_partial_q);
      out_im <= resolve(imag_partial_q);
    end
  end

  // Carry the tag alongside the arithmetic
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0][B-1:0] index_pipe;
  logic [LATENCY-1:0][1:0] frame_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      index_pipe <= '0;
      frame_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      index_pipe <= {index_pipe[LATENCY-2:0], in_index};
      frame_pipe <= {frame_pipe[LATENCY-2:0], in_frame};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_index = index_pipe[LATENCY-1];
  assign out_frame = frame_pipe[LATENCY-1];

endmodule
