// the testbench with a count of its records and of the cycles with a full output queue, which the
// release's and the patched RTL both have, for make eco-trial-bench
module eco_bench_monitor;

  dfb_tb bench ();

  longint cycles = 0;
  longint records = 0;
  longint last_record = 0;
  longint queue_full = 0;

  always @(posedge bench.dut.sclk) begin
    cycles++;
    if (bench.dut.det_valid === 1'b1 && bench.dut.det_ready === 1'b1) begin
      records++;
      last_record = cycles;
    end
    if (bench.dut.u_det_out.valid[3] === 1'b1)
      queue_full++;
  end

  final
    $display("eco_bench_monitor: %0d records, the last in cycle %0d, queue full for %0d cycles", records, last_record, queue_full);

endmodule
