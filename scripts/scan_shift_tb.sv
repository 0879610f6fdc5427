// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  CLK_CHAINS   = 7;
  localparam int  EXTRA_BITS   = 64;
  localparam int  REPORT_LIMIT = 8;
  localparam realtime START        = 100ns;

  // Each tester cycle applies scan_in at its start, strobes scan_out, then
  // pulses the clock high and low again, so a falling-edge flop at the head
  // of a chain costs one cycle like any other flop.
  localparam realtime CLK_PERIOD = 40ns;
  localparam realtime CLK_RISE   = 15ns;
  localparam realtime CLK_FALL   = 35ns;
  localparam realtime TCK_PERIOD = 50ns;
  localparam realtime TCK_RISE   = 20ns;
  localparam realtime TCK_FALL   = 45ns;
  localparam realtime STROBE     = 10ns;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         s_cfg_tready;
  wire  [31:0] m_tone_tdata;
  wire  [2:0]  m_tone_tuser;
  wire         m_tone_tlast;
  wire         m_tone_tvalid;
  wire         tdo;
  wire         bsr_select;
  wire         bsr_capture;
  wire         bsr_shift;
  wire         bsr_update;
  wire         bsr_mode;

  chnl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_adc_tdata   (24'd0),
    .s_adc_tvalid  (1'b0),
    .s_cfg_tdata   (32'd0),
    .s_cfg_tvalid  (1'b0),
    .s_cfg_tlast   (1'b0),
    .s_cfg_tready  (s_cfg_tready),
    .m_tone_tdata  (m_tone_tdata),
    .m_tone_tuser  (m_tone_tuser),
    .m_tone_tlast  (m_tone_tlast),
    .m_tone_tvalid (m_tone_tvalid),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .bsr_select    (bsr_select),
    .bsr_capture   (bsr_capture),
    .bsr_shift     (bsr_shift),
    .bsr_update    (bsr_update),
    .bsr_mode      (bsr_mode),
    .bsr_tdo       (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths from the stitch report
  int lengths [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  bit done [CHAINS];
  bit shifting = 1'b0;
  int control_errors = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // Clocks
  initial begin
    #(START);
    forever begin
      #(CLK_RISE) clk = 1'b1;
      #(CLK_FALL - CLK_RISE) clk = 1'b0;
      #(CLK_PERIOD - CLK_FALL);
    end
  end

  initial begin
    #(START);
    forever begin
      #(TCK_RISE) tck = 1'b1;
      #(TCK_FALL - TCK_RISE) tck = 1'b0;
      #(TCK_PERIOD - TCK_FALL);
    end
  end

  // Shift a pseudo-random pattern through each chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    realtime     period;
    logic [31:0] sent;
    logic [31:0] expected;
    int          length;
    int          bits;
    logic        seen;

    initial begin
      period = chain < CLK_CHAINS ? CLK_PERIOD : TCK_PERIOD;
      sent = 32'h1f2e3d4c ^ (32'h9e3779b9 * (chain + 1));
      expected = sent;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("ERROR: no length for chain %0d (+length%0d=N)", chain, chain);
        errors[chain] = 1;
        done[chain] = 1'b1;
      end else begin
        lengths[chain] = length;
        bits = length + EXTRA_BITS;
        #(START);
        for (int cycle = 0; cycle < length + bits; cycle++) begin
          scan_in[chain] = sent[0];
          sent = xorshift(sent);
          #(STROBE);
          if (cycle >= length) begin
            seen = scan_out[chain];
            checked[chain]++;
            if (seen !== expected[0]) begin
              errors[chain]++;
              if (errors[chain] <= REPORT_LIMIT)
                $display("ERROR: chain %0d bit %0d (cycle %0d): expected %b, got %b",
                         chain, cycle - length, cycle, expected[0], seen);
            end
            expected = xorshift(expected);
          end
          #(period - STROBE);
        end
        done[chain] = 1'b1;
      end
    end
  end

  // Boundary register controls stay low throughout
  always @(bsr_select or bsr_capture or bsr_shift or bsr_update or bsr_mode or posedge clk)
    if (shifting && {bsr_select, bsr_capture, bsr_shift, bsr_update, bsr_mode} !== 5'b0) begin
      control_errors++;
      if (control_errors <= REPORT_LIMIT)
        $display("ERROR: at %0t bsr_select %b, bsr_capture %b, bsr_shift %b, bsr_update %b, bsr_mode %b",
                 $realtime, bsr_select, bsr_capture, bsr_shift, bsr_update, bsr_mode);
    end

  // Progress and verdict
  int failed = 0;
  int last_report = 0;
  bit all_done;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    #1ns;
    $display("Shifting %0d chains: clk period %0t, tck period %0t, test_mode 1, scan_en 1, resets high",
             CHAINS, CLK_PERIOD, TCK_PERIOD);
    #(START - 1ns);
    shifting = 1'b1;
    all_done = 1'b0;
    while (!all_done) begin
      #(CLK_PERIOD);
      if ($time / 1us >= last_report + 20) begin
        last_report = $time / 1us;
        $display("  %0d us simulated", last_report);
      end
      all_done = 1'b1;
      foreach (done[chain])
        all_done &= done[chain];
    end
    shifting = 1'b0;

    foreach (done[chain]) begin
      $display("Chain %0d: length %0d, %0d bits checked, %0d wrong", chain, lengths[chain],
               checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] == 0)
        failed++;
    end
    $display("Boundary register controls: %0d samples not low", control_errors);
    if (control_errors > 0)
      failed++;
    if (failed == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
