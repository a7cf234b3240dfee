// Flags any SRAM port enable that is not low while the chains shift.
module sram_enable_monitor #(
  parameter int COPIES = 3,
  parameter string NAME = "scan"
) (
  input  logic              scan_clk,
  input  logic [COPIES-1:0] write_enable,
  input  logic [COPIES-1:0] read_enable,
  input  logic              done,
  output logic              fault
);

  int write_faults;
  int read_faults;
  int edges;

  initial begin
    fault = 1'b0;
    write_faults = 0;
    read_faults = 0;
    edges = 0;
  end

  // ENABLES AT EVERY SRAM CLOCK EDGE
  always @(posedge scan_clk) begin
    if (!done) begin
      edges++;
      for (int copy = 0; copy < COPIES; copy++) begin
        if (write_enable[copy] !== 1'b0) begin
          write_faults++;
          fault = 1'b1;
          if (write_faults <= 5)
            $display("%s: B_MEN of SRAM %0d is %b at %0t", NAME, copy, write_enable[copy], $time);
        end
        if (read_enable[copy] !== 1'b0) begin
          read_faults++;
          fault = 1'b1;
          if (read_faults <= 5)
            $display("%s: A_MEN of SRAM %0d is %b at %0t", NAME, copy, read_enable[copy], $time);
        end
      end
    end
  end

  // RISING WRITE ENABLE BETWEEN EDGES
  always @(write_enable) begin
    if (!done && $time > 0 && write_enable !== '0) begin
      write_faults++;
      fault = 1'b1;
      if (write_faults <= 5)
        $display("%s: B_MEN changed to %b at %0t", NAME, write_enable, $time);
    end
  end

  final
    $display("%s: SRAM enables checked at %0d clock edges on %0d SRAMs: %0d B_MEN faults, %0d A_MEN faults",
             NAME, edges, COPIES, write_faults, read_faults);

endmodule
