# command lines of synthesis, layout, simulation and equivalence checking
# every layout and release record was built at this count, and runs repeat exactly only at a fixed one
THREADS ?= 4

# synthesis: TOP FILELIST SDC OUTDIR, slow corner, LVT and SLVT
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# layout: one Tcl stage of flow/
LAYOUT = CDFA_LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -exit

# simulation: four-state, from a file list
SIM = poppy sim

# equivalence: a job file written beside the netlist
EQUIV = eqcheck --config
