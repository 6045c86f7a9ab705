// Ends the run at the close of the power window when +activity_end_ns=TIME is given.
`timescale 1ns/1ps

module power_activity;

  realtime end_ns;

  initial begin
    if ($value$plusargs("activity_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("ACTIVITY END %0.3f", $realtime);
      $finish;
    end
  end

endmodule

bind iau_tb power_activity u_power_activity ();
