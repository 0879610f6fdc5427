// Akebia-CHNL readout channel

module chnl_top #(
  parameter int          NUM_BINS     = 32,
  parameter logic [31:0] IDCODE_VALUE = 32'h1A4EC001
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] s_adc_tdata,
  input  logic        s_adc_tvalid,

  input  logic [31:0] s_cfg_tdata,
  input  logic        s_cfg_tvalid,
  input  logic        s_cfg_tlast,
  output logic        s_cfg_tready,

  output logic [31:0] m_tone_tdata,
  output logic [2:0]  m_tone_tuser,
  output logic        m_tone_tlast,
  output logic        m_tone_tvalid,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  output logic        bsr_select,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_mode,
  input  logic        bsr_tdo,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BIN_BITS = $clog2(NUM_BINS);

  // Resets
  logic clk_rst_n;
  logic datapath_rst_n;
  logic bist_hold;
  logic bist_status;

  chnl_reset_sync u_clk_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  // BIST holds the datapath in reset through the synchronous clear
  chnl_reset_sync u_datapath_reset (
    .clk       (clk),
    .arst_n    (clk_rst_n),
    .clear     (bist_hold),
    .test_mode (test_mode),
    .rst_n_out (datapath_rst_n)
  );

  // BIST bus
  logic [9:0] bist_mode;
  logic       bist_op_valid;
  logic       bist_op_write;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;
  logic [9:0] bist_fail;
  logic       bist_clk;

  // Converter input
  logic                adc_valid;
  logic [23:0]         adc_data;
  logic [BIN_BITS-1:0] adc_branch;
  logic [1:0]          adc_frame;
  logic                running;
  logic                gap_flag;

  chnl_adc_in #(
    .NUM_BINS (NUM_BINS)
  ) u_adc_in (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .s_adc_tdata  (s_adc_tdata),
    .s_adc_tvalid (s_adc_tvalid),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .adc_branch   (adc_branch),
    .adc_frame    (adc_frame),
    .running      (running),
    .gap_flag     (gap_flag)
  );

  // Gated clock for the filter bank pipeline and the FFT
  // Both wait for sample 0 and then run in every cycle until reset, so the
  // gate opens with running. Before sample 0 their inputs and registers hold
  // zeros, and the bank select that the pipeline would sample is not used
  // until a valid sample carries it.
  logic stream_clk;

  chnl_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (running),
    .test_mode (test_mode),
    .gclk      (stream_clk)
  );

  // Filter bank
  logic                tap_wr_en;
  logic [5:0]          tap_wr_addr;
  logic [63:0]         tap_wr_data;
  logic                tap_swap;
  logic                tap_swap_done;
  logic                pfb_valid;
  logic [BIN_BITS-1:0] pfb_branch;
  logic [1:0]          pfb_frame;
  logic [15:0]         pfb_re;
  logic [15:0]         pfb_im;

  chnl_pfb #(
    .NUM_BINS (NUM_BINS)
  ) u_pfb (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .stream_clk    (stream_clk),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .adc_branch    (adc_branch),
    .adc_frame     (adc_frame),
    .running       (running),
    .tap_wr_en     (tap_wr_en),
    .tap_wr_addr   (tap_wr_addr),
    .tap_wr_data   (tap_wr_data),
    .tap_swap      (tap_swap),
    .tap_swap_done (tap_swap_done),
    .pfb_valid     (pfb_valid),
    .pfb_branch    (pfb_branch),
    .pfb_frame     (pfb_frame),
    .pfb_re        (pfb_re),
    .pfb_im        (pfb_im),
    .bist_clk      (bist_clk),
    .bist_rst_n    (clk_rst_n),
    .bist_mode     (bist_mode[5:0]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[5:0])
  );

  // FFT
  logic                fft_valid;
  logic [BIN_BITS-1:0] fft_index;
  logic [1:0]          fft_frame;
  logic [15:0]         fft_re;
  logic [15:0]         fft_im;

  chnl_fft #(
    .NUM_BINS (NUM_BINS)
  ) u_fft (
    .clk        (stream_clk),
    .rst_n      (datapath_rst_n),
    .pfb_valid  (pfb_valid),
    .pfb_branch (pfb_branch),
    .pfb_frame  (pfb_frame),
    .pfb_re     (pfb_re),
    .pfb_im     (pfb_im),
    .fft_valid  (fft_valid),
    .fft_index  (fft_index),
    .fft_frame  (fft_frame),
    .fft_re     (fft_re),
    .fft_im     (fft_im)
  );

  // Bin buffer
  logic              frame_start;
  logic              frame_done;
  logic [1:0]        frame_id;
  logic              bin_rd_en;
  logic [BIN_BITS:0] bin_rd_addr;
  logic [31:0]       bin_rd_data;

  chnl_binbuf #(
    .NUM_BINS (NUM_BINS)
  ) u_binbuf (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .fft_valid     (fft_valid),
    .fft_index     (fft_index),
    .fft_frame     (fft_frame),
    .fft_re        (fft_re),
    .fft_im        (fft_im),
    .frame_start   (frame_start),
    .frame_done    (frame_done),
    .frame_id      (frame_id),
    .bin_rd_en     (bin_rd_en),
    .bin_rd_addr   (bin_rd_addr),
    .bin_rd_data   (bin_rd_data),
    .bist_clk      (bist_clk),
    .bist_rst_n    (clk_rst_n),
    .bist_mode     (bist_mode[6]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[6])
  );

  // Tone engine
  logic         tone_wr_req;
  logic [1:0]   tone_wr_kind;
  logic [7:0]   tone_wr_addr;
  logic [127:0] tone_wr_data;
  logic         tone_wr_ack;
  logic         tone_valid;
  logic [31:0]  tone_data;
  logic [2:0]   tone_user;
  logic         tone_last;

  chnl_tone #(
    .NUM_BINS (NUM_BINS)
  ) u_tone (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .test_mode     (test_mode),
    .frame_start   (frame_start),
    .frame_done    (frame_done),
    .frame_id      (frame_id),
    .bin_rd_en     (bin_rd_en),
    .bin_rd_addr   (bin_rd_addr),
    .bin_rd_data   (bin_rd_data),
    .tone_wr_req   (tone_wr_req),
    .tone_wr_kind  (tone_wr_kind),
    .tone_wr_addr  (tone_wr_addr),
    .tone_wr_data  (tone_wr_data),
    .tone_wr_ack   (tone_wr_ack),
    .tone_valid    (tone_valid),
    .tone_data     (tone_data),
    .tone_user     (tone_user),
    .tone_last     (tone_last),
    .bist_clk      (bist_clk),
    .bist_rst_n    (clk_rst_n),
    .bist_mode     (bist_mode[9:7]),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9:7])
  );

  // Output
  chnl_out u_out (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .tone_valid    (tone_valid),
    .tone_data     (tone_data),
    .tone_user     (tone_user),
    .tone_last     (tone_last),
    .m_tone_tdata  (m_tone_tdata),
    .m_tone_tuser  (m_tone_tuser),
    .m_tone_tlast  (m_tone_tlast),
    .m_tone_tvalid (m_tone_tvalid)
  );

  // Configuration
  logic cfg_error;

  chnl_cfg u_cfg (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .test_mode     (test_mode),
    .s_cfg_tdata   (s_cfg_tdata),
    .s_cfg_tvalid  (s_cfg_tvalid),
    .s_cfg_tlast   (s_cfg_tlast),
    .s_cfg_tready  (s_cfg_tready),
    .tap_wr_en     (tap_wr_en),
    .tap_wr_addr   (tap_wr_addr),
    .tap_wr_data   (tap_wr_data),
    .tap_swap      (tap_swap),
    .tap_swap_done (tap_swap_done),
    .tone_wr_req   (tone_wr_req),
    .tone_wr_kind  (tone_wr_kind),
    .tone_wr_addr  (tone_wr_addr),
    .tone_wr_data  (tone_wr_data),
    .tone_wr_ack   (tone_wr_ack),
    .cfg_error     (cfg_error)
  );

  // Memory BIST
  logic       mbist_run;
  logic [9:0] mbist_sel;
  logic       mbist_busy;
  logic       mbist_done;
  logic [9:0] mbist_fail;

  chnl_mbist u_mbist (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .mbist_run     (mbist_run),
    .mbist_sel     (mbist_sel),
    .bist_fail     (bist_fail),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .bist_hold     (bist_hold),
    .bist_status   (bist_status),
    .bist_clk      (bist_clk),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear)
  );

  // TAP
  chnl_tap #(
    .IDCODE_VALUE (IDCODE_VALUE),
    .NUM_BINS     (NUM_BINS)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .bsr_select  (bsr_select),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .bsr_mode    (bsr_mode),
    .bsr_tdo     (bsr_tdo),
    .mbist_run   (mbist_run),
    .mbist_sel   (mbist_sel),
    .mbist_busy  (mbist_busy),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .gap_flag    (gap_flag),
    .cfg_error   (cfg_error),
    .running     (running),
    .bist_mode   (bist_status)
  );

  // Scan outputs
  // The flow stitches each chain between scan_in and this gate, so the RTL
  // holds an empty chain. scan_en is used only by the scan flops it adds.
  assign scan_out = scan_in & {8{test_mode}};

endmodule
