// Dumps the design for power analysis when +activity_vcd=FILE is given.
module power_activity;

  string file;

  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, iau_tb.dut);
    end
  end

endmodule

bind iau_tb power_activity u_power_activity ();
