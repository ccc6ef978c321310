# layout: OpenROAD's commands and the ORFS flow, run by laypnr
OPENROAD_EXE := $(shell command -v laypnr)

# synthesis: gatesyn runs tools/synth.tcl (TOP FILE_LIST SDC OUT_DIR)
SYNTH_CMD := gatesyn $(abspath tools/synth.tcl)
SYNTH_REF_CMD := gatesyn ref

# simulation
SIM_CMD := poppy sim

# equivalence: tools/eqcheck.sh GOLDEN NETLIST TOP OUT_DIR
EQUIV_CMD := $(abspath tools/eqcheck.sh)

# equivalence of two RTL texts: tools/eqcheck_rtl.sh TOP GOLDEN_LIST CANDIDATE_LIST OUT_DIR
EQUIV_RTL_CMD := $(abspath tools/eqcheck_rtl.sh)

# start state of every register for the bench's runs: START is randomN (seed
# N), ones or zeros. The RTL's design runs in two states from it, from
# MODULE down; in a netlist the cells' sequential tables start at it.
sim_start_value = $(if $(filter ones,$(1)),1,$(if $(filter zeros,$(1)),0,$(patsubst random%,random:%,$(1))))
sim_start_rtl = --two-state=$(call sim_start_value,$(1)) --two-state-module $(2)
sim_start_netlist = -initreg $(call sim_start_value,$(1))
