module power_dump;

  string path;

  eqc_tb bench ();

  initial begin
    if (!$value$plusargs("vcd=%s", path)) begin
      $fatal(1, "+vcd must name the dump file");
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
