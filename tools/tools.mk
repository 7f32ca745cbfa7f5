# Command lines of the synthesis, place-and-route, simulation and equivalence tools.
# flow/flow.mk and the top-level Makefile include this file and use only the
# variables below.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: a Tcl script that reads its settings from the environment
SYNTH_SCRIPT ?= $(TOOLS_DIR)/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_EFFORT ?= medium
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS ?= 4

# place and route: the stock flow runs on this executable
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE)

# simulation and equivalence
SIM_RUN = $(SIM_EXE) sim
EQUIV_RUN = $(EQUIV_EXE) --config
