THREADS ?= 4

# synthesis: a Tcl script, its settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: OpenROAD scripts under the router, with its own options behind
# the flow's procs
LAYOUT = laypnr -exit -no_splash -no_init -threads $(THREADS)
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# simulation
SIMULATE = poppy sim

# equivalence: tools/equivalence.sh FOLDER NETLIST STAGES REFERENCE
EQUIVALENCE = sh tools/equivalence.sh

# equivalence of a layout's netlist, with the scan ports and the chains:
# tools/final_equivalence.sh FOLDER NETLIST STAGES RTL...
FINAL_EQUIVALENCE = sh tools/final_equivalence.sh
