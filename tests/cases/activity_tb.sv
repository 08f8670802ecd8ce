`timescale 1ns/1ps

module activity_tb;
  longint full_start_ns;
  longint full_end_ns;
  longint idle_start_ns;
  longint idle_end_ns;
  string file_name;

  scafell_bb_tb bench ();

  // dump the design in the full-load and idle windows only
  initial begin
    if ($value$plusargs("vcd=%s", file_name) && $value$plusargs("full_start_ns=%d", full_start_ns)
        && $value$plusargs("full_end_ns=%d", full_end_ns) && $value$plusargs("idle_start_ns=%d", idle_start_ns)
        && $value$plusargs("idle_end_ns=%d", idle_end_ns)) begin
      #(full_start_ns * 1ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #((full_end_ns - full_start_ns) * 1ns);
      $dumpoff;
      #((idle_start_ns - full_end_ns) * 1ns);
      $dumpon;
      #((idle_end_ns - idle_start_ns) * 1ns);
      $dumpoff;
    end
  end
endmodule
