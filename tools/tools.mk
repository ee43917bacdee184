# Tool commands for the make flow

# Synthesis
SYNTHESIS := gatesyn
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_L

# synthesize(top, file list, sdc, output folder, macro libraries, black boxes)
define synthesize
	@mkdir -p $(4)
	@echo "synthesis: $(1) into $(4)"
	@PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	  SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_DONT_USE='$(DONT_USE)' \
	  SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -40 $(4)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(4)/synth.log || true
endef

# Placement and routing
# The stock flow runs on the router's build of OpenROAD, which also reads
# the databases that it writes.
ROUTER := /usr/local/bin/laypnr

# Options of the router's own tree builder
# It keeps the gates of the clock network uncopied, so that the line clock
# mux stays as the constraints name it, and takes the skew and leaf slew
# limits of the layout settings, which it would otherwise spend on timing.
CTS_TOOL_ARGS := -no_gate_clones -max_skew $$(CLOCK_SKEW_LIMIT) -max_slew $$(CLOCK_SINK_SLEW)
FLOW_TOOLS := OPENROAD_EXE=$(ROUTER) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)'
run_router = $(ROUTER) -no_splash -threads $(THREADS) -exit

# Versions
tool-versions:
	@$(SYNTHESIS) --version
	@$(ROUTER) -version
.PHONY: tool-versions
