# SYNTHESIS
SYNTH_CMD = gatesyn tools/synth.tcl

# LAYOUT
PNR_CMD = laypnr -exit -no_splash -threads $(FLOW_THREADS)
export FLOW_HOOKS = $(CURDIR)/tools/laypnr

# The open OpenROAD build draws the pictures, since the router's own build has no GUI.
PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# PRESENCE
TOOL_CHECK = for tool in gatesyn laypnr poppy eqcheck openroad signoff; do \
  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# HOOKS
TOOL_HOOKS := $(wildcard tools/laypnr/*.tcl)

# SIMULATION
# An optional RTL root (a folder holding a copy of rtl/) runs the same checks on that copy.
FOURSTATE_CMD = tools/sim/fourstate.sh
# A bench built once as a program, for runs repeated over many seeds.
SWEEP_BUILD_CMD = tools/sim/sweep_build.sh

# EQUIVALENCE
# The reference is the RTL as the synthesis tool reads it; the job holds the check's settings.
EQUIV_REF_CMD = gatesyn ref
EQUIV_JOB_CMD = tools/eqcheck/job.sh
EQUIV_CMD = eqcheck --config
# The checker's exit status for a difference that it has shown, which a must-fail proof expects.
EQUIV_DIFFERENCE_EXIT = 1
