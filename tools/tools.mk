# Installed tools and their command lines

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Placement and routing
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit
PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# Simulation
SIM_TOOL := poppy

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_REFERENCE = $(SYNTH_TOOL) ref
EQUIV_RUN = $(EQUIV_TOOL) --config
EQUIV_JOB_TEMPLATE := tools/eqcheck/job.yaml.in

# Versions, for the run records
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Simulation command lines for the project's own checks
SIM_RUN = $(SIM_TOOL) sim --threads 4 --build-threads 4
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify

# Netlist run that dumps every signal of the design as VCD into file $(1)
SIM_NETLIST_WAVE_RUN = $(SIM_NETLIST_RUN) -vcd $(1)
