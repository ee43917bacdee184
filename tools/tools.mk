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
FLOW_TOOLS := OPENROAD_EXE=$(ROUTER)
run_router = $(ROUTER) -no_splash -threads $(THREADS) -exit

# Versions
tool-versions:
	@$(SYNTHESIS) --version
	@$(ROUTER) -version
.PHONY: tool-versions
