// 64 x 64 single-port memory wrapper

module chnl_sram_sp64x64 (
  input  logic        clk,

  // function
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,

  // BIST
  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  logic        bist_mode,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        func_enable;
  logic        macro_bist_en;
  logic        macro_bist_write;
  logic        macro_bist_read;
  logic [5:0]  macro_bist_addr;
  logic [7:0]  macro_bist_data;
  logic [63:0] macro_bist_din;
  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] macro_dout;

  chnl_mbist_collar #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_collar (
    .clk              (bist_clk),
    .bist_rst_n       (bist_rst_n),
    .bist_mode        (bist_mode),
    .bist_op_valid    (bist_op_valid),
    .bist_op_write    (bist_op_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail),
    .read_data        (rd_data),
    .func_enable      (func_enable),
    .macro_bist_en    (macro_bist_en),
    .macro_bist_write (macro_bist_write),
    .macro_bist_read  (macro_bist_read),
    .macro_bist_addr  (macro_bist_addr),
    .macro_bist_data  (macro_bist_data)
  );

  assign macro_men      = func_enable & (rd_en | wr_en);
  assign macro_bist_men = macro_bist_write | macro_bist_read;

  // Spread each data flop over its byte of BIST_DIN
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      macro_bist_din[i] = macro_bist_data[i / 8];
    end
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (wr_en ? wr_addr : rd_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_write),
    .A_BIST_REN  (macro_bist_read),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture read data, hold it otherwise
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (func_enable & rd_en) | macro_bist_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_dout;
    end
  end

  // check requests
  logic any_enable;
  logic enable_before;
  logic bist_en_before;

  assign any_enable = macro_men | macro_bist_men;

  always_ff @(posedge clk) begin
    enable_before  <= any_enable;
    bist_en_before <= macro_bist_en;
  end

  always @(posedge clk) begin
    if (bist_rst_n) begin
      assert (!(rd_en && wr_en))
        else $error("read and write in one cycle");
      assert (macro_bist_en == bist_en_before || (!any_enable && !enable_before))
        else $error("memory enabled next to a BIST_EN edge");
    end
  end

endmodule
