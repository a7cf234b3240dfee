# TIMING VIEWS
# OpenROAD's static timing engine writes the delays of a netlist as SDF.
STA := sta
WRITE_SDF = $(STA) -no_init -no_splash -exit scripts/write_path_sdf.tcl

# TIMED SIMULATION
# The simulator applies the SDF to the kit's cell models and keeps their
# timing checks, which it reports. Their notifiers rest, so that a flop whose
# setup or hold window is hit takes 0 or 1, as it settles in silicon, and not
# the unknown value that the models would give it. The SDF holds no typical
# values, so each corner names its own: the late ones at the slow corner and
# the early ones at the fast corner.
TIMED = +no_notifier
TIMED_slow = $(TIMED) -sdf_mtm max
TIMED_fast = $(TIMED) -sdf_mtm min
UNTIMED = -nospecify

# $(call sdf_applied,LOG) fails where the simulator left SDF entries unused.
sdf_applied = ! grep 'entries were not applied' $(1)

# $(call timing_checks,LOG) counts the timing checks that the simulator
# reported failed, by check and register.
timing_checks = grep 'timing check .* failed in ' $(1) \
    | sed -E 's/.*timing check (\$$[a-z]+) failed in [a-z0-9_]+\.dut\.([^ ]+) at tick.*/\1 \2/; s/\[[0-9]+\]/[i]/g' | sort | uniq -c
