# Command lines of the team's synthesis and layout tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
LAYOUT_THREADS ?= 8

# netlist, report folder, constraints, sources
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# stage script, log
layout = $(LAYPNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1

# synchronizer list, work folder, sources
list_synchronizers = $(GATESYN) tools/synchronizers.tcl $(1) $(2) $(3) > $(2)/synchronizers.log 2>&1

layout_version = $(LAYPNR) -version
synthesis_version = $(GATESYN) --version

# the team's commands, which CI requires on the machine
team_commands = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)
