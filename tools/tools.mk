# Tool commands

# Synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
RUN_SYNTHESIS = $(SYNTHESIS) $(SYNTH_SCRIPT)

# Layout, with the thread count pinned
LAYOUT := laypnr
RUN_LAYOUT = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# Clock tree limits beyond OpenROAD's options: the builder aims at 60 ps of slew at the registers, and without a
# skew bound it spends skew on timing, which moves port registers off the mean arrival
TREE_OPTIONS := -max_slew 60 -max_skew 30
export TREE_OPTIONS

# The trees behind the clock gates are clustered by place alone: timed clustering split lane gates of 22 registers into
# eleven leaves of two
GATED_TREE_OPTIONS := -no_timing
export GATED_TREE_OPTIONS

# The timing views time a gate whose inputs carry one net input by input, as sign-off's timer does. By default
# laypnr switches such inputs together, which made the views ask up to 10 ps more setup on the stream controls. The
# layout stages keep the default: with the setting there, the tree builder made the clk tree 21 ps longer at SS and
# four scan enable buffers missed sign-off's slew limit.
VIEW_TIMING := set_joint_inputs 0
export VIEW_TIMING

# Simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Log lines that mean a constraint matched nothing or could not be applied
SYNTH_LOG_FAULTS := 'Warning: \[SDC-002\]'
LAYOUT_LOG_FAULTS := 'STA-[0-9]+\] .* not found' 'STA-[0-9]+\] .* does nothing' '^\[ERROR'
