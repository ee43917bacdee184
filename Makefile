# Asilahi-SCP build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build

include tools/tools.mk

.DEFAULT_GOAL := all
all: scp_port-report
.PHONY: all

# Cells kept out of synthesis and layout
# The platform bars its densest cells (xp) to ease routing. Scan
# flip-flops come only by swap, DFFHQx4 and DFFLQx4 have no scan twin,
# clock gates are the only latches, and flip-flops are never SLVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx* *DFF*_ASAP7_75t_SL

# Libraries of each corner, for reports and views of saved layouts
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)

# Routed timing report of a level
# In detail at SS with the level's live constraints, then by path group in
# every mode at both corners, on the wires that the first session extracts.
# routed_report(database, report folder, level, slow libraries, fast libraries)
define routed_report
	@REPORT_DB=$(1) REPORT_FILE=$(2)/routed.txt REPORT_PARASITICS=extracted REPORT_DETAIL=1 \
	  REPORT_SDC=constraints/$(3)/$(3).sdc REPORT_LIBS='$(4)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(run_router) flow/scripts/placed_report.tcl > $(2)/routed.log 2>&1
	@for corner in slow fast; do \
	  for mode in 200g 100g shift; do \
	    REPORT_DB=$(1) REPORT_FILE=$(2)/routed_$${corner}_$$mode.txt \
	      REPORT_PARASITICS=extracted REPORT_SPEF=$(2)/routed.spef \
	      REPORT_SDC=constraints/$(3)/$(3)_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	      REPORT_LIBS="$$( [ $$corner = slow ] && echo '$(4)' || echo '$(5)' )" \
	      $(run_router) flow/scripts/placed_report.tcl > $(2)/routed_$${corner}_$$mode.log 2>&1 || exit 1; \
	  done; \
	done
endef

# Stage keys
# A stage reruns when the hash of its inputs' content changes, not their
# dates. Each key also holds the key of the stage before it.
# update_key(key file, input files, settings)
define update_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key: $(notdir $(1)) changed"; fi
endef

FORCE:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# scp_port

PORT := $(BUILD)/scp_port
PORT_RTL ?= $(shell cat rtl/scp_port.f)
PORT_SDC := constraints/scp_port/scp_port.sdc
PORT_MODE_SDC := $(wildcard constraints/scp_port/scp_port_*.sdc)
PORT_CONFIG := flow/scp_port/config.mk
PORT_ORFS_RESULTS := $(PORT)/orfs/results/asap7/scp_port/base
PORT_ORFS_REPORTS := $(PORT)/orfs/reports/asap7/scp_port/base
PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(PORT_CONFIG) \
  WORK_HOME=$(CURDIR)/$(PORT)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(PORT)/synth/scp_port.v $(FLOW_TOOLS)

$(PORT)/keys/synth: FORCE
	$(call update_key,$@,rtl/scp_port.f $(PORT_RTL) $(PORT_SDC) tools/synth.tcl tools/tools.mk,$(DONT_USE) $(SYNTH_CLOCK_GATE))

$(PORT)/keys/floorplan: $(PORT)/keys/synth FORCE
	$(call update_key,$@,$< $(PORT_CONFIG) flow/scp_port/floorplan.tcl flow/scp_port/pdn.tcl flow/scripts/scan_swap.tcl,$(DONT_USE))

$(PORT)/keys/place: $(PORT)/keys/floorplan FORCE
	$(call update_key,$@,$< flow/scp_port/pins.tcl flow/scp_port/pin_density.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl,)

$(PORT)/keys/report: $(PORT)/keys/place FORCE
	$(call update_key,$@,$< $(PORT_MODE_SDC) flow/scripts/placed_report.tcl,$(SLOW_LIBS))

$(PORT)/keys/cts: $(PORT)/keys/place FORCE
	$(call update_key,$@,$< flow/scp_port/clock_tree.tcl flow/scripts/post_cts.tcl,)

$(PORT)/keys/route: $(PORT)/keys/cts FORCE
	$(call update_key,$@,$<,)

$(PORT)/keys/final: $(PORT)/keys/route FORCE
	$(call update_key,$@,$<,)

$(PORT)/keys/routed_report: $(PORT)/keys/final FORCE
	$(call update_key,$@,$< $(PORT_MODE_SDC) flow/scripts/placed_report.tcl flow/scripts/clock_report.tcl,$(SLOW_LIBS) $(FAST_LIBS))

$(PORT)/keys/views: $(PORT)/keys/final FORCE
	$(call update_key,$@,$< flow/scripts/views.tcl,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

$(PORT)/keys/picture: $(PORT)/keys/report FORCE
	$(call update_key,$@,$< flow/scripts/picture.tcl,)

$(PORT)/keys/routed_picture: $(PORT)/keys/final FORCE
	$(call update_key,$@,$< flow/scripts/picture.tcl,)

$(PORT)/rtl.f: $(PORT)/keys/synth
	@printf '%s\n' $(abspath $(PORT_RTL)) > $@

$(PORT)/synth/scp_port.v: $(PORT)/keys/synth $(PORT)/rtl.f
	$(call synthesize,scp_port,$(CURDIR)/$(PORT)/rtl.f,$(CURDIR)/$(PORT_SDC),$(CURDIR)/$(PORT)/synth,,)
	@cat $(PORT)/synth/cells.txt

$(PORT)/stamps/floorplan: $(PORT)/keys/floorplan $(PORT)/synth/scp_port.v
	@echo "floorplan: scp_port, log in $(PORT)/orfs/logs"
	@mkdir -p $(PORT_ORFS_RESULTS) $(@D)
	@cp $(PORT)/synth/scp_port.v $(PORT_ORFS_RESULTS)/1_2_yosys.v
	@cp $(PORT_SDC) $(PORT_ORFS_RESULTS)/1_2_yosys.sdc
	@$(PORT_ORFS) do-1_synth do-floorplan > $(PORT)/floorplan.log 2>&1 || { tail -30 $(PORT)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^scan_swap:" $(PORT)/floorplan.log
	@touch $@

$(PORT)/stamps/place: $(PORT)/keys/place $(PORT)/stamps/floorplan
	@echo "placement: scp_port"
	@$(PORT_ORFS) do-place > $(PORT)/place.log 2>&1 || { tail -30 $(PORT)/place.log; exit 1; }
	@grep -h "^scan_stitch:\|^pins:" $(PORT)/place.log
	@touch $@

$(PORT)/scp_port_placed.def: $(PORT)/keys/report $(PORT)/stamps/place
	@echo "report: placed timing of scp_port at SS, in every mode"
	@mkdir -p $(PORT)/reports
	@REPORT_DB=$(PORT_ORFS_RESULTS)/3_place.odb REPORT_DEF=$@ REPORT_FILE=$(PORT)/reports/placed.txt \
	  REPORT_SDC=$(PORT_SDC) REPORT_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_PINS=$(PORT_ORFS_REPORTS)/pin_density.txt \
	  $(run_router) flow/scripts/placed_report.tcl > $(PORT)/reports/placed.log 2>&1
	@for mode in 200g 100g shift; do \
	  REPORT_DB=$(PORT_ORFS_RESULTS)/3_place.odb REPORT_FILE=$(PORT)/reports/placed_$$mode.txt \
	    REPORT_SDC=constraints/scp_port/scp_port_$$mode.sdc REPORT_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(run_router) flow/scripts/placed_report.tcl > $(PORT)/reports/placed_$$mode.log 2>&1 || exit 1; \
	done
	@cat $(PORT)/reports/placed.txt
	@for mode in 200g 100g shift; do echo "mode $$mode"; cat $(PORT)/reports/placed_$$mode.txt; done

$(PORT)/scp_port_placed.png: $(PORT)/keys/picture $(PORT)/scp_port_placed.def
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PORT)/scp_port_placed.def PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit flow/scripts/picture.tcl > $(PORT)/picture.log 2>&1

# Build the clock tree and repair timing behind it
$(PORT)/stamps/cts: $(PORT)/keys/cts $(PORT)/stamps/place
	@echo "clock tree: scp_port"
	@$(PORT_ORFS) do-cts > $(PORT)/cts.log 2>&1 || { tail -30 $(PORT)/cts.log; exit 1; }
	@grep -h "^clock_tree:\|^post_cts:" $(PORT)/cts.log
	@touch $@

# Report the tree at SS in each functional mode, on placement estimates
$(PORT)/reports/cts_clocks.txt: $(PORT)/stamps/cts flow/scripts/clock_report.tcl $(PORT_MODE_SDC)
	@mkdir -p $(@D)
	@rm -f $@
	@for mode in 200g 100g shift; do \
	  REPORT_DB=$(PORT_ORFS_RESULTS)/4_cts.odb REPORT_FILE=$@ REPORT_SDC_DIR=constraints/scp_port REPORT_MODE=$$mode \
	    REPORT_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(run_router) flow/scripts/clock_report.tcl > $(PORT)/reports/cts_clocks_$$mode.log 2>&1 || exit 1; \
	done
	@cat $@

# Route globally, then in detail, and fill the rows
$(PORT)/stamps/route: $(PORT)/keys/route $(PORT)/stamps/cts
	@echo "routing: scp_port"
	@$(PORT_ORFS) do-route > $(PORT)/route.log 2>&1 || { tail -30 $(PORT)/route.log; exit 1; }
	@grep -h "overflow\|Total wire length\|Number of violations" $(PORT)/route.log | tail -6
	@touch $@

# Write the final database, DEF and netlist, and merge the GDS
$(PORT)/scp_port_final.def: $(PORT)/keys/final $(PORT)/stamps/route
	@echo "final: scp_port DEF, netlist and GDS"
	@$(PORT_ORFS) do-finish do-gds > $(PORT)/final.log 2>&1 || { tail -30 $(PORT)/final.log; exit 1; }
	@cp $(PORT_ORFS_RESULTS)/6_final.gds $(PORT)/scp_port_final.gds
	@cp $(PORT_ORFS_RESULTS)/6_final.v $(PORT)/scp_port_final.v
	@cp $(PORT_ORFS_RESULTS)/6_final.def $@
	@ls -l $(PORT)/scp_port_final.*

# Report routed timing with extracted wires, in detail at SS with the mux
# live, and by path group in every mode at both corners, with the trees
$(PORT)/reports/routed.txt: $(PORT)/keys/routed_report $(PORT)/scp_port_final.def
	@echo "report: routed timing of scp_port at SS, in every mode"
	@mkdir -p $(@D)
	$(call routed_report,$(PORT_ORFS_RESULTS)/6_final.odb,$(PORT)/reports,scp_port,$(SLOW_LIBS),$(FAST_LIBS))
	@rm -f $(PORT)/reports/routed_clocks.txt
	@for corner in slow fast; do \
	  for mode in 200g 100g shift; do \
	    REPORT_DB=$(PORT_ORFS_RESULTS)/6_final.odb REPORT_FILE=$(PORT)/reports/routed_clocks.txt \
	      REPORT_SPEF=$(PORT)/reports/routed.spef REPORT_SDC_DIR=constraints/scp_port REPORT_MODE=$$mode \
	      REPORT_LIBS="$$( [ $$corner = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)' )" PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(run_router) flow/scripts/clock_report.tcl > $(PORT)/reports/routed_clocks_$${corner}_$$mode.log 2>&1 || exit 1; \
	  done; \
	done
	@cat $@
	@for corner in slow fast; do for mode in 200g 100g shift; do \
	  echo "$$corner, mode $$mode"; cat $(PORT)/reports/routed_$${corner}_$$mode.txt; done; done
	@cat $(PORT)/reports/routed_clocks.txt

$(PORT)/scp_port_routed.png: $(PORT)/keys/routed_picture $(PORT)/scp_port_final.def
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PORT)/scp_port_final.def PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit flow/scripts/picture.tcl > $(PORT)/routed_picture.log 2>&1

# Write the partition's abstract and timing views for the top
# Each corner is written from the routed database in a session of its own,
# with the tree built and extracted wires.
$(PORT)/views/scp_port.lef: $(PORT)/keys/views $(PORT)/scp_port_final.def
	@echo "views: scp_port abstract and timing models in $(@D)"
	@mkdir -p $(@D)
	@VIEW_DB=$(PORT_ORFS_RESULTS)/6_final.odb VIEW_SDC=$(PORT_SDC) VIEW_DIR=$(@D) VIEW_CORNER=slow VIEW_LEF=1 \
	  VIEW_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) $(run_router) flow/scripts/views.tcl > $(@D)/views_slow.log 2>&1
	@VIEW_DB=$(PORT_ORFS_RESULTS)/6_final.odb VIEW_SDC=$(PORT_SDC) VIEW_DIR=$(@D) VIEW_CORNER=typical \
	  VIEW_LIBS='$(TYPICAL_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) $(run_router) flow/scripts/views.tcl > $(@D)/views_typical.log 2>&1
	@VIEW_DB=$(PORT_ORFS_RESULTS)/6_final.odb VIEW_SDC=$(PORT_SDC) VIEW_DIR=$(@D) VIEW_CORNER=fast \
	  VIEW_LIBS='$(FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) $(run_router) flow/scripts/views.tcl > $(@D)/views_fast.log 2>&1
	@grep -h "^views:" $(@D)/views_*.log
	@ls -l $(@D)

scp_port-synth: $(PORT)/synth/scp_port.v
scp_port-floorplan: $(PORT)/stamps/floorplan
scp_port-place: $(PORT)/stamps/place
scp_port-report: $(PORT)/scp_port_placed.def
scp_port-picture: $(PORT)/scp_port_placed.png
scp_port-cts: $(PORT)/reports/cts_clocks.txt
scp_port-route: $(PORT)/stamps/route
scp_port-final: $(PORT)/scp_port_final.def
scp_port-routed-report: $(PORT)/reports/routed.txt
scp_port-routed-picture: $(PORT)/scp_port_routed.png
scp_port-views: $(PORT)/views/scp_port.lef

# Check the placed partition's constraints and taps
scp_port-early: $(PORT)/scp_port_placed.def
	signoff run signoff/scp_port.toml --early $(PORT)/scp_port_placed.def --out $(BUILD)/signoff-port-early

scp_port-clean:
	rm -rf $(PORT)

.PHONY: scp_port-synth scp_port-floorplan scp_port-place scp_port-report scp_port-picture scp_port-cts scp_port-route \
  scp_port-final scp_port-routed-report scp_port-routed-picture scp_port-views scp_port-early scp_port-clean

# ---------------------------------------------------------------------------
# scp_top

-include flow/scp_top/rules.mk
-include checks.mk

# ---------------------------------------------------------------------------
# Hand-off views of both levels
# The routed databases give the abstracts, the timing models at each corner
# (one session a corner, as for the partition's own views) and the SPEF;
# GDS, netlists and constraints are copies.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_TOP_LIBS = $(call corner_libs,$(1)) $(TOP_MEMORY_LIB) $(abspath $(TOP_PORT_VIEWS))/scp_port_$(2).lib

$(HANDOFF)/scp_port/scp_port.gds: $(PORT)/views/scp_port.lef $(PORT)/reports/routed.txt
	@echo "handoff: scp_port in $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(PORT)/scp_port_final.gds $@
	@cp $(PORT)/scp_port_final.v $(@D)/scp_port.v
	@cp $(PORT)/reports/routed.spef $(@D)/scp_port.spef
	@cp $(PORT)/views/scp_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT)/views/scp_port_$(corner).lib) $(@D)
	@cp $(PORT_SDC) $(PORT_MODE_SDC) $(@D)
	@ls $(@D)

$(HANDOFF)/scp_top/scp_top.gds: $(TOP)/reports/routed.txt $(addprefix $(PORT)/views/scp_port_,$(addsuffix .lib,$(HANDOFF_CORNERS))) flow/scripts/views.tcl
	@echo "handoff: scp_top in $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@VIEW_DB=$(TOP_ORFS_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) VIEW_DIR=$(@D) VIEW_CORNER=slow VIEW_LEF=1 \
	  VIEW_LIBS='$(call HANDOFF_TOP_LIBS,SS,slow)' PLATFORM_DIR=$(PLATFORM_DIR) $(run_router) flow/scripts/views.tcl > $(@D)/views_slow.log 2>&1
	@VIEW_DB=$(TOP_ORFS_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) VIEW_DIR=$(@D) VIEW_CORNER=typical \
	  VIEW_LIBS='$(call HANDOFF_TOP_LIBS,TT,typical)' PLATFORM_DIR=$(PLATFORM_DIR) $(run_router) flow/scripts/views.tcl > $(@D)/views_typical.log 2>&1
	@VIEW_DB=$(TOP_ORFS_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) VIEW_DIR=$(@D) VIEW_CORNER=fast \
	  VIEW_LIBS='$(call HANDOFF_TOP_LIBS,FF,fast)' PLATFORM_DIR=$(PLATFORM_DIR) $(run_router) flow/scripts/views.tcl > $(@D)/views_fast.log 2>&1
	@grep -h "^views:" $(@D)/views_*.log
	@rm $(HANDOFF)/views.spef
	@cp $(TOP)/scp_top_final.v $(@D)/scp_top.v
	@cp $(TOP)/reports/routed.spef $(@D)/scp_top.spef
	@cp $(TOP_SDC) $(filter-out %_flat.sdc,$(TOP_MODE_SDC)) $(@D)
	@cp $(TOP)/scp_top_final.gds $@
	@ls $(@D)

handoff: $(HANDOFF)/scp_port/scp_port.gds $(HANDOFF)/scp_top/scp_top.gds
.PHONY: handoff

# ---------------------------------------------------------------------------
# Continuous integration: benches, the flow to placement at both levels,
# early sign-off and the project's own checks

ci:
	@scripts/ci.sh
.PHONY: ci

# ---------------------------------------------------------------------------
# Sign-off of both levels
# Both levels are built to GDS, the sign-off command runs on each in turn,
# and then the project's own checks run. Every step runs even after a miss,
# and the target fails at the end unless each level gave SIGNOFF PASS and
# each check passed.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CHECKS := checks scp_port-equivalence-routed scp_top-equivalence-routed
SIGNOFF_FLAGS ?=

# Run the top's sign-off on fewer cores to keep it in memory. Its mutant
# proofs, timing sessions and DRC windows run side by side, and two proof
# processes once reached 46 GB together.
TOP_SIGNOFF_JOBS ?= 4

signoff: scp_port-final scp_port-views scp_port-routed-report scp_top-final scp_top-routed-report
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	for level in scp_port scp_top; do \
	  echo "signoff: $$level, report in $(SIGNOFF_OUT)/$$level"; \
	  jobs=$(THREADS); [ $$level = scp_top ] && jobs=$(TOP_SIGNOFF_JOBS); \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level -j $$jobs $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$$level.log || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory -k $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -3 $(SIGNOFF_OUT)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

.PHONY: signoff
