# layout: OpenROAD's commands and the ORFS flow, run by laypnr
OPENROAD_EXE := $(shell command -v laypnr)

# synthesis: gatesyn runs tools/synth.tcl (TOP FILE_LIST SDC OUT_DIR)
SYNTH_CMD := gatesyn $(abspath tools/synth.tcl)
SYNTH_REF_CMD := gatesyn ref

# simulation
SIM_CMD := poppy sim

# equivalence: tools/eqcheck.sh GOLDEN NETLIST TOP OUT_DIR
EQUIV_CMD := $(abspath tools/eqcheck.sh)
