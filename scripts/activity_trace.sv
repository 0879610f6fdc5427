// Workload trace of the block

module activity_trace;

  chnl_tb chnl_tb ();

  string path;
  longint clk_edges = 0;

  // Dump the block from time zero
  initial begin
    if (!$value$plusargs("trace=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(0, chnl_tb.dut);
  end

  // Count the edges, so that a cut trace is seen
  always @(posedge chnl_tb.clk)
    clk_edges++;

  final
    $display("activity_trace: %0d clk edges", clk_edges);

endmodule
