module idle_power_top;

  cps_tb tb ();

  // activity of every net and pin of the netlist, over the whole run
  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) begin
      $fatal(1, "idle_power_top: no +activity=FILE");
    end
    $dumpfile(file);
    $dumpvars(0, tb.dut);
  end

endmodule
