# Tool commands
# Every command line of the team's tools stands here, so that the rest of the build
# names only steps: synthesis, layout, simulation and equivalence.

# Synthesis
# $(call synthesize,TOP,SDC,OUT_DIR,SOURCES) writes OUT_DIR/synth.v and its reports
SYNTH_TOOL := gatesyn
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4)

# Layout
# $(call layout,SCRIPT) runs one stage script from the project's root
LAYOUT_TOOL := laypnr
layout = $(LAYOUT_TOOL) -exit $(1)

# Equivalence
# The reference is the RTL as word-level cells, without the scan outputs, which the RTL ties
# low. The job runs from the real build folder with its inputs one folder below, because the
# checker refuses paths through a link and inputs in its working folder.
# $(call equiv_reference,TOP,OUT,LIBS,SOURCES)
# $(call equiv_job,TEMPLATE,OUT,LIBS)
# $(call equivalence,FOLDER) runs FOLDER/equiv/job.yaml
EQUIV_TOOL := eqcheck
equiv_reference = $(SYNTH_TOOL) ref --top $(1) --remove-port scan_out -o $(2) $(addprefix --lib ,$(3)) \
	$(addprefix -I ,$(sort $(dir $(4)))) $(4)
equiv_job = sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(3)))|" $(1) > $(2)
equivalence = (cd $$(readlink -f $(1)) && $(EQUIV_TOOL) --config equiv/job.yaml)
comma := ,
space := $(subst x,,x x)

# Simulation
include tools/sim.mk

# Check that every tool of the flow is installed
TOOL_COMMANDS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL)

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	    echo "tools: $$tool found"; \
	done
