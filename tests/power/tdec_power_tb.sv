// ============================================================================
// tdec_power_tb.sv
// Workload bench with a value dump of one window
// ============================================================================
`timescale 1ns / 1ps

module tdec_power_tb;

  tdec_tb bench ();

  // Dump window
  realtime dump_start_ns;
  realtime dump_end_ns;
  string   dump_file;

  // The dump opens at the start of the window and the run stops at its end,
  // because a VCD cannot be closed and reopened within one Verilator run.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      dump_start_ns = 0.0;
      dump_end_ns   = 0.0;
      void'($value$plusargs("dump_start_ns=%f", dump_start_ns));
      void'($value$plusargs("dump_end_ns=%f", dump_end_ns));
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_end_ns - dump_start_ns);
      $dumpflush;
      $display("DUMP CLOSED %0d", longint'($realtime));
      $finish(0);
    end
  end

endmodule
