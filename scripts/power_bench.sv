module power_activity;

  string path;

  initial begin
    if (!$value$plusargs("power_saif=%s", path)) begin
      $display("power_activity: no +power_saif=FILE given");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(0, pi0_veto_tb.dut);
  end

endmodule

bind pi0_veto_tb power_activity power_activity ();
