// Activity dump of the slice under its bench

`timescale 1ns / 1ps

module l2x_power_dump;

  l2x_slice_tb bench ();

  // Dump the slice alone. The bench writes no files, so the dump is taken
  // from here.
  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "activity.vcd";
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
