// Reset X check testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD    = 7.272ns;
  localparam realtime TCK_PERIOD    = 50ns;
  localparam int  RST_CYCLES    = 4;
  localparam int  TRST_CYCLES   = 2;
  localparam int  CHECK_CYCLES  = 400;
  localparam int  CONTROL_COUNT = 11;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;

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
  wire  [7:0]  scan_out;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  function automatic string control_name(input int index);
    case (index)
      0:       return "s_cfg_tready";
      1:       return "m_tone_tvalid";
      2:       return "m_tone_tlast";
      3:       return "m_tone_tuser";
      4:       return "tdo";
      5:       return "bsr_select";
      6:       return "bsr_capture";
      7:       return "bsr_shift";
      8:       return "bsr_update";
      9:       return "bsr_mode";
      default: return "scan_out";
    endcase
  endfunction

  function automatic int control_width(input int index);
    case (index)
      3:       return 3;
      10:      return 8;
      default: return 1;
    endcase
  endfunction

  logic [7:0] values [CONTROL_COUNT];
  logic [7:0] first_value [CONTROL_COUNT];
  int         unknown [CONTROL_COUNT];
  real        first_seen [CONTROL_COUNT];
  int         failed = 0;
  string      bits;

  always_comb begin
    values[0]  = {7'd0, s_cfg_tready};
    values[1]  = {7'd0, m_tone_tvalid};
    values[2]  = {7'd0, m_tone_tlast};
    values[3]  = {5'd0, m_tone_tuser};
    values[4]  = {7'd0, tdo};
    values[5]  = {7'd0, bsr_select};
    values[6]  = {7'd0, bsr_capture};
    values[7]  = {7'd0, bsr_shift};
    values[8]  = {7'd0, bsr_update};
    values[9]  = {7'd0, bsr_mode};
    values[10] = scan_out;
  end

  // Assert both resets for their minimum lengths away from the clock edges,
  // then check the control outputs once a clk cycle
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    trst_n = 1'b0;
    $display("At %0t: rst_n and trst_n asserted, test_mode 0, scan_en 0", $realtime);
    fork
      begin
        #(RST_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        $display("At %0t: rst_n released after %0d clk cycles", $realtime, RST_CYCLES);
      end
      begin
        #(TRST_CYCLES * TCK_PERIOD);
        trst_n = 1'b1;
        $display("At %0t: trst_n released after %0d tck cycles", $realtime, TRST_CYCLES);
      end
    join

    $display("Checking %0d control outputs for %0d clk cycles", CONTROL_COUNT, CHECK_CYCLES);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int index = 0; index < CONTROL_COUNT; index++)
        if ($isunknown(values[index])) begin
          if (unknown[index] == 0) begin
            first_seen[index] = $realtime;
            first_value[index] = values[index];
          end
          unknown[index]++;
        end
    end

    for (int index = 0; index < CONTROL_COUNT; index++)
      if (unknown[index] > 0) begin
        failed++;
        bits = $sformatf("%b", first_value[index]);
        $display("ERROR: %s unknown in %0d of %0d cycles, first at %.3f ns as %s", control_name(index),
                 unknown[index], CHECK_CYCLES, first_seen[index], bits.substr(8 - control_width(index), 7));
      end
    if (failed == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
