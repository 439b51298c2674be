# Tool commands

# Synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
RUN_SYNTHESIS = $(SYNTHESIS) $(SYNTH_SCRIPT)

# Layout, with the thread count pinned
LAYOUT := laypnr
RUN_LAYOUT = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# Simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Log lines that mean a constraint matched nothing or could not be applied
SYNTH_LOG_FAULTS := 'Warning: \[SDC-002\]'
LAYOUT_LOG_FAULTS := 'STA-[0-9]+\] .* not found' 'STA-[0-9]+\] .* does nothing' '^\[ERROR'
