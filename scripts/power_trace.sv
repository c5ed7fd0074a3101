// Activity trace of the workload run, for the flow's own power estimate
// (scripts/power_activity.py). Bound into the bench, which stays as it is:
// it writes the design's switching activity as SAIF from the start of the run.
module power_trace;
  string path;
  initial begin
    if (!$value$plusargs("power_saif=%s", path)) begin
      path = "workload.saif";
    end
    $dumpfile(path);
    $dumpvars(0, segmenter_tb.dut);
  end
endmodule

bind segmenter_tb power_trace u_power_trace ();
