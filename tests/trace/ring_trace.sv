// Trace of the ring steps, compiled as a second top beside the testbench, which it leaves
// unchanged. It dumps only what scripts/ring_waits.py reads: the ring pins, the resets, both
// handshakes' ready, the sequencer's step, the configuration's commit and each engine's F stage.
// +trace=FILE names the VCD.
module ring_trace;
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "ring_trace.vcd";
    $dumpfile(path);
    $dumpvars(0, kohala_ob_tb.rst_n, kohala_ob_tb.ring_rst_n, kohala_ob_tb.ring_shift,
              kohala_ob_tb.ring_update, kohala_ob_tb.ord_ready, kohala_ob_tb.rpt_ready,
              kohala_ob_tb.sequencer.step, kohala_ob_tb.dut.u_config.capture,
              kohala_ob_tb.dut.u_match0.f_valid, kohala_ob_tb.dut.u_match1.f_valid);
  end
endmodule
