# TOOLS
GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy
OPENROAD := openroad

# SYNTHESIS
# The script takes its sources, libraries and outputs from the environment.
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# LAYOUT
# $(call LAYOUT_STAGE,script,log) runs one stage script and exits.
LAYOUT_STAGE = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# CLOCK TREE
# $(call CTS_SKEW_BOUND,ns) gives the layout tool's own clock tree option
# that bounds skew, which its tree builder otherwise spends on timing.
CTS_SKEW_BOUND = -max_skew $(1)

# PICTURES
# The layout tool draws nothing, so pictures come from OpenROAD's own renderer.
RENDER = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# EQUIVALENCE
# tools/equivalence.sh TOP NETLIST FOLDER "RTL" "REMOVED PORTS" "CONSTANT INPUTS" STAGES
# writes the RTL as the checker's reference and proves the netlist against it.
EQUIVALENCE = tools/equivalence.sh
