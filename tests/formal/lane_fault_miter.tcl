yosys -import

# BANK COPY
# Each copy is flattened with its SRAMs cut out: their outputs become inputs
# of the copy and their inputs outputs, named after the lane and the pin.
proc elaborate_bank {name files} {
  design -reset
  read_liberty -lib $::env(SRAM_LIBERTY)
  read_verilog -formal $::env(CLOCK_GATE_MODEL)
  read_slang --top l2t_bank --threads 1 --ignore-assertions {*}$files
  hierarchy -check -top l2t_bank
  procs
  flatten
  expose -evert t:RM_IHPSG13_2P_512x32_c2_bm_bist
  yosys cd l2t_bank
  foreach lane {0 1 2} {
    foreach pin {A_DOUT A_MEN A_REN A_ADDR B_MEN B_WEN B_ADDR B_DIN} {
      renames "g_lane\[$lane\].u_lane.u_sram.u_mem.$pin" sram${lane}_$pin
    }
  }
  delete -port w:g_lane*
  yosys cd ..
  renames l2t_bank $name
  design -stash $name
}

elaborate_bank l2t_bank_reference $::env(REFERENCE_RTL)
elaborate_bank l2t_bank_faulty $::env(FAULTY_RTL)

# MITER
design -reset
design -copy-from l2t_bank_reference l2t_bank_reference
design -copy-from l2t_bank_faulty l2t_bank_faulty
read_verilog -sv $::env(MITER)
hierarchy -check -top l2t_bank_miter
procs
flatten
opt_clean

# OBSERVED OUTPUTS
if {$::env(OBSERVE) eq "walk_ready"} {
  delete -output w:port_differs w:sram_differs
} else {
  delete -output w:walk_ready_differs
}
opt_clean
check -assert

# ONE GLOBAL CLOCK
# Every flop and clock gate latch steps on the global clock, and clk, the
# resets and every other input may change at each step. Every flop starts at 0.
clk2fflogic
setundef -init -zero
opt -fast
stat
techmap
opt -fast
aigmap
write_aiger -zinit -map $::env(MITER_MAP) $::env(MITER_AIGER)
