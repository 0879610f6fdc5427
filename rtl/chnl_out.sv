// Tone output register

module chnl_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tone_valid,
  input  logic [31:0] tone_data,
  input  logic [2:0]  tone_user,
  input  logic        tone_last,
  output logic        m_tone_tvalid,
  output logic [31:0] m_tone_tdata,
  output logic [2:0]  m_tone_tuser,
  output logic        m_tone_tlast
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tone_tvalid <= 1'b0;
      m_tone_tdata <= '0;
      m_tone_tuser <= '0;
      m_tone_tlast <= 1'b0;
    end else begin
      m_tone_tvalid <= tone_valid;
      m_tone_tlast <= tone_valid && tone_last;
      if (tone_valid) begin
        m_tone_tdata <= tone_data;
        m_tone_tuser <= tone_user;
      end
    end
  end

endmodule
