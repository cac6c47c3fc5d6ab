`timescale 1ns/1ps

// The testbench writes no files, so this top around it dumps the waveform of dut
// for one window and stops the run at its end.
module idle_power_top;

  rpc_tb bench ();

  // steady window of the workload run, where the bench measures its rates
  localparam int LOADED_LINES = 2 * 1024;

  int moves;
  bit window_open;
  bit window_done;

  always @(posedge bench.clk_core) begin
    moves = bench.u_ref.moved_way + bench.u_ref.moved_fabric;
    if (!window_open && !window_done && moves >= LOADED_LINES / 4) begin
      window_open = 1;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
    end else if (window_open && moves >= 3 * LOADED_LINES / 4) begin
      window_open = 0;
      window_done = 1;
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
    end
  end

  // waveform of one window
  real dump_start_ns;
  real dump_end_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", dump_start_ns) || !$value$plusargs("dump_end_ns=%f", dump_end_ns)) begin
        $display("DUMP FAIL: +dump_start_ns and +dump_end_ns are needed with +dump_file");
        $finish;
      end
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_end_ns - dump_start_ns);
      $dumpflush;
      $display("DUMP END %0d", longint'($realtime));
      $finish;
    end
  end

endmodule
