PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_THREADS ?= 4

# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -h FLOW-040

# LAYOUT
# Every step is one run of the placer and router; an error in the script ends it with a failure.
LAYOUT = laypnr -exit

# EQUIVALENCE
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck
EQUIVALENCE_JOB = tools/equivalence.sh

# TIMING
# OpenSTA, which reads the block's timing models as the timer of a top's sign-off would.
STA = sta -no_init -threads 4 -exit

# Lines of a layout log that show a constraint naming no object.
UNMATCHED_CONSTRAINT = tools/unmatched_constraints.sh

# Settings of the placer that OpenROAD lacks, sourced by flow/rc.tcl.
LAYOUT_HOOK ?= tools/layout_hook.tcl
export LAYOUT_HOOK
