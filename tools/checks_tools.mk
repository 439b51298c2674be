# Tool commands of the project checks

CHECK_THREADS ?= 4

# Report power with the layout tool
RUN_CHECK_LAYOUT = $(LAYOUT) -threads $(CHECK_THREADS) -no_splash -exit

# Simulate the scan shift of a netlist in four states, to which the script adds the file list and plusargs
RUN_SCAN_SIMULATION = $(SIMULATOR) sim -nospecify --threads $(CHECK_THREADS) --top scan_shift_tb -f

# Compile the bench with a netlist into a program that writes SAIF: $(call build_power_simulation,DIR,FILE_LIST)
build_power_simulation = $(SIMULATOR) verilate --binary --timing -j $(CHECK_THREADS) --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --top power_dump --Mdir $(1) -o power_dump -f $(2)
POWER_RUN_OPTIONS := +verilator+rand+reset+2

# Run the bench on RTL in four states, to which the script adds the plusargs: $(call run_four_state,FILE_LIST)
run_four_state = $(SIMULATOR) sim --threads $(CHECK_THREADS) --top four_state_tb -f $(1)

# Run the bench with the clock gate watch on RTL in four states, to which the script adds the plusargs:
# $(call run_gate_activity,FILE_LIST)
run_gate_activity = $(SIMULATOR) sim --threads $(CHECK_THREADS) --top gate_activity_tb -f $(1)
