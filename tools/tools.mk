# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(OUT)/1_synth.run.json tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's command line and Tcl. Its own settings for a stage stand in tools/hooks/NAME.tcl.
STAGE_HOOKS = $(CURDIR)/tools/hooks
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# SIMULATION
# Four-state simulation of the testbench; a run's plusargs follow the command.
SIMULATE = poppy sim --top scmb_tb --seed 1
