// Activity of the sustained workload
`timescale 1ns/1ps

module txd_power_tb;

  txd_top_tb tb ();

  // Dump the switching of the design over the bench's throughput window alone, so that the reset, the
  // cache warm-up and the drain after it do not dilute the activity.
  string saif_file;
  longint start_ps;
  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      saif_file = "txd_top.saif";
    wait (tb.window_start >= 0);
    wait (tb.cycle >= tb.window_start);
    $display("power: dumping %s from cycle %0d at %0t", saif_file, tb.cycle, $time);
    start_ps = longint'($realtime * 1000.0);
    $dumpfile(saif_file);
    $dumpvars(0, tb.dut);
    wait (tb.cycle >= tb.window_end);
    $dumpflush;
    $display("power: window of %0d cycles ends at %0t with %0d texels", tb.window_end - tb.window_start, $time,
      tb.window_texels);
    $display("POWER WINDOW %0d %0d", start_ps, longint'($realtime * 1000.0));
    $finish;
  end

endmodule
