// FFT 8-point twiddle multiplier

module chnl_fft_twiddle8_mult #(
  parameter int NUM_BINS = 32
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
  localparam int LATENCY = 3;

  // W(1, 8) has 11585 in both parts, so the odd exponents need one constant.
  localparam logic signed [15:0] DIAGONAL = 16'sd11585;

  // Find the exponent r k, k = 0, 2, 1, 3 by quarter, r being index bit 0
  logic [1:0] exponent;

  always_comb begin
    case (in_index[2:1])
      2'd0: exponent = 2'd0;
      2'd1: exponent = {in_index[0], 1'b0};
      2'd2: exponent = {1'b0, in_index[0]};
      default: exponent = {in_index[0], in_index[0]};
    endcase
  end

  // Form the operands, so that every exponent takes one product per part
  // W(1, 8) and W(3, 8) turn each part into the diagonal times a sum or
  // difference of I and Q. W(2, 8) gives (Q, -I), which still saturates
  // for I = -32768.
  logic signed [17:0] data_re;
  logic signed [17:0] data_im;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;

  assign data_re = 18'(signed'(in_re));
  assign data_im = 18'(signed'(in_im));

  always_comb begin
    case (exponent)
      2'd0: begin
        operand_re = data_re;
        operand_im = data_im;
      end
      2'd1: begin
        operand_re = data_re + data_im;
        operand_im = data_im - data_re;
      end
      2'd2: begin
        operand_re = data_im;
        operand_im = -data_re;
      end
      default: begin
        operand_re = data_im - data_re;
        operand_im = -data_re - data_im;
      end
    endcase
  end

  logic signed [17:0] operand_re_q;
  logic signed [17:0] operand_im_q;
  logic scale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_re_q <= '0;
      operand_im_q <= '0;
      scale_q <= 1'b0;
    end else begin
      operand_re_q <= operand_re;
      operand_im_q <= operand_im;
      scale_q <= exponent[0];
    end
  end

  // Multiply odd exponents by the diagonal and round by 14 bits
  function automatic logic signed [17:0] diagonal(input logic signed [17:0] value);
    logic signed [33:0] product;
    product = 34'(value) * 34'(DIAGONAL) + 34'sd8192;
    return 18'(product >>> 14);
  endfunction

  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_re <= '0;
      rounded_im <= '0;
    end else begin
      rounded_re <= scale_q ? diagonal(operand_re_q) : operand_re_q;
      rounded_im <= scale_q ? diagonal(operand_im_q) : operand_im_q;
    end
  end

  // Saturate
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= saturate(rounded_re);
      out_im <= saturate(rounded_im);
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
