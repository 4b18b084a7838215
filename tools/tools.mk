# Gallarate-FDE tool commands

# Synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# Layout
# Every stage script runs in a fresh session with a fixed thread count, and the session exits at its end.
LAYOUT_RUN = laypnr -exit -no_splash -threads $(THREADS)

# Equivalence
EQUIV_REFERENCE = gatesyn ref --threads $(THREADS)
EQUIV_RUN = eqcheck
EQUIV_JOB_TEMPLATE = tools/eqcheck_job.yaml

# Versions
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version
