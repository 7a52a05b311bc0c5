module voq_power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  real   from_ns;
  real   to_ns;
  string file;

  // Without a window the run goes on undisturbed. With one, it stops at the
  // window's end, as nothing after it is measured.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, voq_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP DONE %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule

bind voq_tb voq_power_dump u_power_dump ();
