// Same-set collisions between sources at issue gaps of one to three cycles.
// Each case gives its ops an issue cycle relative to the case start.
task automatic replay_cases();
  calibrate_issue();

  // snoop invalidate right behind a core allocation
  for (int gap = 1; gap <= 4; gap++) begin
    case_begin($sformatf("core READ_EXCL then SNP_INVAL at gap %0d", gap));
    case_core(0, OP_READ_EXCL, 0, 60 + gap, 0, 0);
    case_snoop(SNP_INVAL, 0, 60 + gap, 0, gap);
    case_snoop(SNP_PROBE, 0, 60 + gap, 0, gap + 8);
    case_end();
  end

  // core write right behind a snoop that takes the line to S
  for (int gap = 1; gap <= 4; gap++) begin
    case_begin($sformatf("core READ_EXCL, SNP_SHARED, core WRITE at gap %0d", gap));
    case_core(1, OP_READ_EXCL, 1, 70 + gap, 1, 0);
    case_snoop(SNP_SHARED, 1, 70 + gap, 1, 12);
    case_core(1, OP_WRITE, 1, 70 + gap, 1, 12 + gap);
    case_snoop(SNP_PROBE, 1, 70 + gap, 1, 30);
    case_end();
  end

  // two cores allocating the same set, victim chosen by the later one
  for (int gap = 1; gap <= 3; gap++) begin
    case_begin($sformatf("cores 2 and 3 allocate one set at gap %0d", gap));
    case_core(2, OP_READ, 2, 80 + gap, 0, 0);
    case_core(3, OP_READ_EXCL, 2, 80 + gap, 1, gap);
    case_core(2, OP_READ, 2, 80 + gap, 2, 2 * gap);
    case_core(3, OP_PROBE, 2, 80 + gap, 0, 20);
    case_end();
  end

  // snoop on a line while a core flushes it
  for (int gap = 1; gap <= 3; gap++) begin
    case_begin($sformatf("core FLUSH and SNP_SHARED at gap %0d", gap));
    case_core(0, OP_READ_EXCL, 3, 90 + gap, 4, 0);
    case_snoop(SNP_SHARED, 3, 90 + gap, 4, 12);
    case_core(0, OP_FLUSH, 3, 90 + gap, 4, 12 + gap);
    case_core(0, OP_PROBE, 3, 90 + gap, 4, 30);
    case_end();
  end
endtask

// CLOCK PERIOD
// The bench falls back to the 120 MHz period when a run names none. The
// project's own builds of the bench (PERIOD_REPORT) refuse a run without
// one and print the period for make to check. Sign-off's runs always name
// it, and their bench is built without this block.
`ifdef PERIOD_REPORT
initial begin
  if (!$test$plusargs("period_ns=")) begin
    $display("no clock period given (+period_ns=NS)");
    $display("BENCH FAIL");
    $finish;
  end
  @(posedge clk);
  $display("clock period %0.3f ns", period_ns);
end
`endif
