// ------------------------------------------------------------------
// power_tb.sv  workload bench with switching activity traced
// ------------------------------------------------------------------

module power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  whipbird_tb bench ();

  // Activity file
  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) begin
      activity_file = "activity.saif";
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
