# scp_top make targets

-include tools/top.mk

TOP := $(BUILD)/scp_top
TOP_RTL ?= $(shell cat rtl/scp_top.f)
TOP_SDC := constraints/scp_top/scp_top.sdc
TOP_MODE_SDC := $(wildcard constraints/scp_top/scp_top_*.sdc)
TOP_CONFIG := flow/scp_top/config.mk
TOP_ORFS_RESULTS := $(TOP)/orfs/results/asap7/scp_top/base
TOP_ORFS_REPORTS := $(TOP)/orfs/reports/asap7/scp_top/base
TOP_MEMORY_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Partition views
# The partitions are macros at the top, with the abstract and the timing
# views that the partition's own flow writes.
TOP_PORT_VIEWS ?= $(BUILD)/scp_port/views
TOP_PORT_FILES := $(addprefix $(TOP_PORT_VIEWS)/,scp_port.lef scp_port_slow.lib scp_port_fast.lib)
TOP_SLOW_LIBS = $(SLOW_LIBS) $(TOP_MEMORY_LIB) $(abspath $(TOP_PORT_VIEWS))/scp_port_slow.lib
TOP_FAST_LIBS = $(FAST_LIBS) $(TOP_MEMORY_LIB) $(abspath $(TOP_PORT_VIEWS))/scp_port_fast.lib
TOP_PORT_GDS := $(BUILD)/scp_port/scp_port_final.gds

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP)/synth/scp_top.v SCP_PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) $(FLOW_TOOLS)

# Synthesis reads the partition's slow timing view, so the views come first
$(TOP)/keys/synth: $(TOP_PORT_VIEWS)/scp_port.lef FORCE
	$(call update_key,$@,rtl/scp_top.f $(TOP_RTL) rtl/port/scp_port.sv $(TOP_SDC) $(TOP_PORT_VIEWS)/scp_port_slow.lib \
  tools/synth.tcl tools/tools.mk,$(DONT_USE) $(SYNTH_CLOCK_GATE))

$(TOP)/keys/floorplan: $(TOP)/keys/synth FORCE
	$(call update_key,$@,$< $(TOP_CONFIG) $(TOP_PORT_FILES) flow/scp_top/floorplan.tcl flow/scp_top/pdn.tcl flow/scripts/scan_swap.tcl $(wildcard tools/top.mk),$(DONT_USE))

$(TOP)/keys/place: $(TOP)/keys/floorplan FORCE
	$(call update_key,$@,$< flow/scp_top/global_place_post.tcl flow/scp_top/resize_pre.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl,)

$(TOP)/keys/cts: $(TOP)/keys/place FORCE
	$(call update_key,$@,$< flow/scp_top/clock_tree.tcl flow/scp_top/post_cts.tcl $(wildcard tools/top.mk),)

$(TOP)/keys/report: $(TOP)/keys/place FORCE
	$(call update_key,$@,$< $(TOP_MODE_SDC) flow/scripts/placed_report.tcl,)

$(TOP)/keys/clock: $(TOP)/keys/cts FORCE
	$(call update_key,$@,$< flow/scp_top/clock_report.tcl $(TOP_PORT_VIEWS)/scp_port_typical.lib,$(TOP_PORT_INSERTION))

$(TOP)/keys/route: $(TOP)/keys/cts FORCE
	$(call update_key,$@,$< $(TOP_MODE_SDC) flow/scripts/route_eco.tcl flow/scripts/port_balance.tcl flow/scripts/port_paths.tcl \
  flow/scripts/signoff_extract.tcl scripts/port_balance.py flow/scripts/best_round.py,)

$(TOP)/keys/final: $(TOP)/keys/route FORCE
	$(call update_key,$@,$< $(TOP_PORT_GDS),)

$(TOP)/keys/routed_report: $(TOP)/keys/final FORCE
	$(call update_key,$@,$< $(TOP_MODE_SDC) flow/scripts/placed_report.tcl,$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS))

$(TOP)/keys/routed_picture: $(TOP)/keys/final FORCE
	$(call update_key,$@,$< flow/scp_top/picture.tcl,)

$(TOP)/keys/early: $(TOP)/keys/report FORCE
	$(call update_key,$@,$< signoff/scp_top.toml signoff/scp_top.limits.toml designs/scp_top.json,)

$(TOP)/keys/picture: $(TOP)/keys/report FORCE
	$(call update_key,$@,$< flow/scp_top/picture.tcl,)

# Synthesize the top with the partitions as black boxes
$(TOP)/rtl.f: $(TOP)/keys/synth
	@printf '%s\n' $(abspath $(TOP_RTL) rtl/port/scp_port.sv) > $@

$(TOP)/synth/scp_top.v: $(TOP)/keys/synth $(TOP)/rtl.f
	$(call synthesize,scp_top,$(CURDIR)/$(TOP)/rtl.f,$(CURDIR)/$(TOP_SDC),$(CURDIR)/$(TOP)/synth,$(TOP_MEMORY_LIB) $(abspath $(TOP_PORT_VIEWS))/scp_port_slow.lib,scp_port)
	@cat $(TOP)/synth/cells.txt

# Floorplan, place and build the clock tree
$(TOP)/stamps/floorplan: $(TOP)/keys/floorplan $(TOP)/synth/scp_top.v
	@mkdir -p $(TOP_ORFS_RESULTS) $(@D)
	cp $(TOP)/synth/scp_top.v $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_ORFS_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	@touch $@

$(TOP)/stamps/place: $(TOP)/keys/place $(TOP)/stamps/floorplan
	$(TOP_ORFS) do-place
	@touch $@

$(TOP)/stamps/cts: $(TOP)/keys/cts $(TOP)/stamps/place
	$(TOP_ORFS) do-cts
	@touch $@

# Route globally, then in detail, keep the best round of the fabric port
# balance, and fill the rows
# A later round of the balance can be worse than an earlier one, as the
# last round's hold cells trade setup for hold, so the best is kept.
$(TOP)/stamps/route: $(TOP)/keys/route $(TOP)/stamps/cts
	@echo "routing: scp_top"
	@$(TOP_ORFS) do-5_1_grt do-5_2_route > $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	@grep -h "overflow\|Total wire length\|Number of violations" $(TOP)/route.log | tail -6
	@grep -h "^port_balance: round" $(TOP)/route.log | tail -5
	@python3 flow/scripts/best_round.py $(TOP_ORFS_REPORTS)/port_balance.txt --results $(TOP_ORFS_RESULTS) \
	  | tee -a $(TOP)/route.log | tail -1; test $${PIPESTATUS[0]} -eq 0
	@$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc >> $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	@rm -f $(TOP_ORFS_RESULTS)/balance/*.odb $(TOP_ORFS_RESULTS)/balance/*.def $(TOP_ORFS_RESULTS)/balance/*.spef
	@touch $@

# Write the final database, DEF and netlist, and merge the GDS with the partition's
$(TOP)/scp_top_final.def: $(TOP)/keys/final $(TOP)/stamps/route $(TOP_PORT_GDS)
	@echo "final: scp_top DEF, netlist and GDS"
	@$(TOP_ORFS) do-finish do-gds > $(TOP)/final.log 2>&1 || { tail -30 $(TOP)/final.log; exit 1; }
	@cp $(TOP_ORFS_RESULTS)/6_final.gds $(TOP)/scp_top_final.gds
	@cp $(TOP_ORFS_RESULTS)/6_final.v $(TOP)/scp_top_final.v
	@cp $(TOP_ORFS_RESULTS)/6_final.def $@
	@ls -l $(TOP)/scp_top_final.*

# Report routed timing with extracted wires, in detail at SS with the mux
# live, and by path group in every mode at both corners
$(TOP)/reports/routed.txt: $(TOP)/keys/routed_report $(TOP)/scp_top_final.def
	@echo "report: routed timing of scp_top at SS and FF, in every mode"
	@mkdir -p $(@D)
	$(call routed_report,$(TOP_ORFS_RESULTS)/6_final.odb,$(TOP)/reports,scp_top,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))
	@cat $@
	@for corner in slow fast; do for mode in 200g 100g shift; do \
	  echo "$$corner, mode $$mode"; cat $(TOP)/reports/routed_$${corner}_$$mode.txt; done; done

$(TOP)/scp_top_routed.png: $(TOP)/keys/routed_picture $(TOP)/scp_top_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/scp_top_final.def PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE_LEFS='$(abspath $(TOP_PORT_VIEWS))/scp_port.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef' \
	  openroad -no_splash -exit flow/scp_top/picture.tcl > $(TOP)/routed_picture.log 2>&1

# Report placed timing at the slow corner and write the DEF
$(TOP)/scp_top_placed.def: $(TOP)/keys/report $(TOP)/stamps/place
	@echo "report: placed timing of scp_top at SS, live and in every mode"
	@mkdir -p $(TOP)/reports
	@REPORT_DB=$(TOP_ORFS_RESULTS)/3_place.odb REPORT_DEF=$@ REPORT_FILE=$(TOP)/reports/placed.txt \
	  REPORT_SDC=$(TOP_SDC) REPORT_LIBS='$(TOP_SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(run_router) flow/scripts/placed_report.tcl > $(TOP)/reports/placed.log 2>&1
	@for mode in 200g 100g shift; do \
	  REPORT_DB=$(TOP_ORFS_RESULTS)/3_place.odb REPORT_FILE=$(TOP)/reports/placed_$$mode.txt \
	    REPORT_SDC=constraints/scp_top/scp_top_$$mode.sdc REPORT_LIBS='$(TOP_SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(run_router) flow/scripts/placed_report.tcl > $(TOP)/reports/placed_$$mode.log 2>&1 || exit 1; \
	done
	@cat $(TOP)/reports/placed.txt
	@for mode in 200g 100g shift; do echo "mode $$mode"; cat $(TOP)/reports/placed_$$mode.txt; done

$(TOP)/scp_top_placed.png: $(TOP)/keys/picture $(TOP)/scp_top_placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/scp_top_placed.def PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PICTURE_LEFS='$(abspath $(TOP_PORT_VIEWS))/scp_port.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef' \
	  openroad -no_splash -exit flow/scp_top/picture.tcl

# Report clock insertion and skew behind the tree at each corner
# The partition's own core_clk insertion to its earliest and latest
# register (ps) was measured on the routed partition with extracted wires.
TOP_PORT_INSERTION := slow 208.5 268.4 typical 163.3 212.4 fast 140.0 184.8
TOP_CORNER_LIBS_slow = $(SLOW_LIBS)
TOP_CORNER_LIBS_typical = $(TYPICAL_LIBS)
TOP_CORNER_LIBS_fast = $(FAST_LIBS)

$(TOP)/reports/clock.txt: $(TOP)/keys/clock $(TOP)/stamps/cts
	@mkdir -p $(TOP)/reports
	@rm -f $@
	@set -- $(TOP_PORT_INSERTION); while [ $$# -ge 3 ]; do \
	  corner=$$1; inside="$$2 $$3"; shift 3; \
	  case $$corner in slow) libs='$(TOP_CORNER_LIBS_slow)';; typical) libs='$(TOP_CORNER_LIBS_typical)';; fast) libs='$(TOP_CORNER_LIBS_fast)';; esac; \
	  REPORT_DB=$(TOP_ORFS_RESULTS)/4_cts.odb REPORT_FILE=$@ REPORT_SDC=constraints/scp_top/scp_top_200g.sdc \
	    REPORT_CORNER=$$corner PORT_INSERTION_PS="$$inside" PLATFORM_DIR=$(PLATFORM_DIR) \
	    REPORT_LIBS="$$libs $(TOP_MEMORY_LIB) $(abspath $(TOP_PORT_VIEWS))/scp_port_$$corner.lib" \
	    $(run_router) flow/scp_top/clock_report.tcl > $(TOP)/reports/clock_$$corner.log 2>&1 || exit 1; \
	done
	@cat $@

scp_top-synth: $(TOP)/synth/scp_top.v
scp_top-floorplan: $(TOP)/stamps/floorplan
scp_top-place: $(TOP)/stamps/place
scp_top-cts: $(TOP)/stamps/cts
scp_top-report: $(TOP)/scp_top_placed.def
scp_top-picture: $(TOP)/scp_top_placed.png
scp_top-clock: $(TOP)/reports/clock.txt
scp_top-route: $(TOP)/stamps/route
scp_top-final: $(TOP)/scp_top_final.def
scp_top-routed-report: $(TOP)/reports/routed.txt
scp_top-routed-picture: $(TOP)/scp_top_routed.png

# Check the top's constraints and taps on the placed DEF
$(TOP)/stamps/early: $(TOP)/keys/early $(TOP)/scp_top_placed.def
	signoff run signoff/scp_top.toml --early $(TOP)/scp_top_placed.def --out $(BUILD)/signoff-top-early
	@touch $@

scp_top-early: $(TOP)/stamps/early

# Write the supply feed points of the sign-off from the routed M7 straps
scp_top-feed: $(TOP)/scp_top_final.def
	python3 scripts/power_feed.py $(TOP)/scp_top_final.def signoff/scp_top.feed.toml

scp_top-clean:
	rm -rf $(addprefix $(TOP)/,keys stamps synth orfs reports rtl.f scp_top_placed.def scp_top_placed.png scp_top_final.* scp_top_routed.png)

.PHONY: scp_top-synth scp_top-floorplan scp_top-place scp_top-cts scp_top-report scp_top-picture scp_top-clock scp_top-early scp_top-clean
.PHONY: scp_top-route scp_top-final scp_top-routed-report scp_top-routed-picture scp_top-feed
