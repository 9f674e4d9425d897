// Records every output port of the testbench's rat at each rising edge of its clock.
`timescale 1ns / 1ps

module port_trace_top;

  rat_tb bench ();

  // TRACE FILES
  // +port_trace=PREFIX names PREFIX.clk and PREFIX.pclk, one line per rising edge in hexadecimal.
  string prefix;
  int core_file;
  int apb_file;
  int core_cycles = 0;
  int apb_cycles = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", prefix))
      $fatal(1, "port_trace_top needs +port_trace=PREFIX");
    core_file = $fopen({prefix, ".clk"}, "w");
    apb_file = $fopen({prefix, ".pclk"}, "w");
    if (core_file == 0 || apb_file == 0)
      $fatal(1, "cannot open the trace files %s.clk and %s.pclk", prefix, prefix);
  end

  // CORE PORTS
  // The bench drives its inputs with nonblocking assignments, so every port still holds the value
  // of the cycle that ends at this edge.
  always @(posedge bench.dut.clk) begin
    $fwrite(core_file, "%h %h %h %h\n", bench.dut.dec_ready, bench.dut.dsp_valid, bench.dut.dsp_op,
            bench.dut.scan_out);
    core_cycles++;
  end

  // APB PORTS
  always @(posedge bench.dut.pclk) begin
    $fwrite(apb_file, "%h %h %h\n", bench.dut.apb_prdata, bench.dut.apb_pready, bench.dut.apb_pslverr);
    apb_cycles++;
  end

  // RUN END
  // The bench judges the ports at the falling edge, so a failing check ends the run before the next
  // rising edge could record the port that it caught. The stop line keeps the ports as they stand.
  // A trace without its end line comes from a run that stopped before the bench finished.
  final begin
    $fwrite(core_file, "stop %h %h %h %h\n", bench.dut.dec_ready, bench.dut.dsp_valid, bench.dut.dsp_op,
            bench.dut.scan_out);
    $fwrite(apb_file, "stop %h %h %h\n", bench.dut.apb_prdata, bench.dut.apb_pready, bench.dut.apb_pslverr);
    $fwrite(core_file, "end %0d\n", core_cycles);
    $fwrite(apb_file, "end %0d\n", apb_cycles);
    $fclose(core_file);
    $fclose(apb_file);
  end

endmodule
