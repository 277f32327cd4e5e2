# Tool commands of the flow

# Tools
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis of one level, by the environment that the Makefile sets
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# One layout stage script, with the tool's own settings as hooks
LAYOUT_HOOKS := tools/hooks
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(NUM_THREADS)

# Equivalence of a level's last netlist with its RTL
EQUIV_JOB := tools/equivalence.py
EQUIVALENCE = $(PYTHON) $(EQUIV_JOB)

# Tool files that stages depend on
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(wildcard $(LAYOUT_HOOKS)/*.tcl)
