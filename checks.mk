# Project checks

include tools/checks.mk

CHECKS := $(BUILD)/checks
SCAN := $(CHECKS)/scp_port/scan
PORT ?= $(BUILD)/scp_port
TOP ?= $(BUILD)/scp_top
TOP_MEMORY_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
PORT_CLOCKS := core_clk line_a_clk line_b_clk
TOP_CLOCKS := core_clk scan_clk $(foreach p,0 1 2 3 4 5 6 7,line_a_clk_$(p) line_b_clk_$(p))

checks: scp_port-equivalence scp_top-equivalence check-reset check-scan-port check-scan-top
check-bad-inputs: scp_port-equivalence-bad scp_top-equivalence-routed-bad check-reset-bad check-scan-port-bad check-scan-top-bad
.PHONY: checks check-bad-inputs

# Copy the RTL and apply a patch that breaks it
# patched_rtl(patch, scratch folder)
define patched_rtl
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r rtl $(2)/
	@patch -s -p1 -d $(2) < $(1)
	@for level in scp_port scp_top; do sed 's|^rtl/|$(2)/rtl/|' rtl/$$level.f > $(2)/rtl/$$level.f; done
	@echo "bad input: $(1) applied in $(2)"
endef

# ---------------------------------------------------------------------------
# Equivalence of each level's synthesized netlist to its RTL
# The top is compared with the partitions as black boxes and the memories
# at their pins.

scp_port-equivalence: $(PORT)/synth/scp_port.v
	@$(call equivalence,$(CHECKS)/scp_port/equivalence,scp_port,rtl/scp_port.f,$(PORT)/synth/scp_port.v,$(PORT)/synth/stages,$(SLOW_LIBS),,$(PORT_CLOCKS))

scp_top-equivalence: $(TOP)/synth/scp_top.v
	@$(call equivalence,$(CHECKS)/scp_top/equivalence,scp_top,rtl/scp_top.f,$(TOP)/synth/scp_top.v,$(TOP)/synth/stages,$(SLOW_LIBS) $(TOP_MEMORY_LIB),scp_port,$(TOP_CLOCKS))

# Compare the placed netlist too, with its chains stitched and scan held off
scp_port-equivalence-placed: $(SCAN)/scp_port_placed.v $(PORT)/synth/scp_port.v
	@$(call equivalence,$(CHECKS)/scp_port/equivalence_placed,scp_port,rtl/scp_port.f,$<,$(PORT)/synth/stages,$(SLOW_LIBS),,$(PORT_CLOCKS))

# Compare the netlist with RTL whose discard counter steps by two
# Only exit 1, a difference, counts here, because no answer (exit 2) proves nothing.
scp_port-equivalence-bad: $(PORT)/synth/scp_port.v
	$(call patched_rtl,tests/cases/faults/logic_changed.patch,$(CHECKS)/bad/equivalence)
	@status=0; $(call equivalence,$(CHECKS)/bad/equivalence/work,scp_port,$(CHECKS)/bad/equivalence/rtl/scp_port.f,$(PORT)/synth/scp_port.v,$(PORT)/synth/stages,$(SLOW_LIBS),,$(PORT_CLOCKS)) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "bad input: scp_port-equivalence failed as it should"; \
	  else echo "bad input: scp_port-equivalence gave exit $$status on changed RTL, not 1"; exit 1; fi

.PHONY: scp_port-equivalence scp_top-equivalence scp_port-equivalence-placed scp_port-equivalence-bad

# ---------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# Every register starts unknown. The bench asserts the resets before the
# first clock edge, holds them with the clocks running, releases them, opens
# the ports and fails on any control output that is unknown.

# reset_run(level, RTL file list, output folder[, case, plusargs])
# A case runs the same bench with its plusargs, under the name LEVEL_CASE.
define reset_run
	@mkdir -p $(3)
	@{ cat $(2); echo tests/models/asap7_cells.sv; echo tests/reset/$(1)_reset_tb.sv; echo $(5); } > $(3)/$(1)$(4).f
	@echo "reset: $(1)$(4), log in $(3)/$(1)$(4).log"
	@start=$$(date +%s); status=0; $(call simulate_rtl,$(3)/$(1)$(4).f,$(1)_reset_tb,$(3)/$(1)$(4).log) || status=$$?; \
	  grep -q "^reset: $(1) PASS" $(3)/$(1)$(4).log || [ $$status -ne 0 ] || status=1; \
	  echo $$status > $(3)/$(1)$(4).status; \
	  grep -h "^reset:\|ERROR" $(3)/$(1)$(4).log | head -24; \
	  echo "reset: $(1)$(4) exit $$status after $$(( $$(date +%s) - start )) s"
endef

check-reset: check-reset-port check-reset-top check-reset-idle check-line-reset

check-reset-port:
	$(call reset_run,scp_port,rtl/scp_port.f,$(CHECKS)/reset)
	@exit $$(cat $(CHECKS)/reset/scp_port.status)

check-reset-top:
	$(call reset_run,scp_top,rtl/scp_top.f,$(CHECKS)/reset)
	@exit $$(cat $(CHECKS)/reset/scp_top.status)

# The same from power-up with one line clock of each port idle
check-reset-idle:
	$(call reset_run,scp_port,rtl/scp_port.f,$(CHECKS)/reset,_idle_a,+idle=a)
	$(call reset_run,scp_port,rtl/scp_port.f,$(CHECKS)/reset,_idle_b,+idle=b)
	$(call reset_run,scp_top,rtl/scp_top.f,$(CHECKS)/reset,_idle,+idle_unused)
	@exit $$(cat $(CHECKS)/reset/scp_port_idle_a.status $(CHECKS)/reset/scp_port_idle_b.status $(CHECKS)/reset/scp_top_idle.status | sort -n | tail -1)

# Line resets at random phases of core_clk in mid-traffic. The partition
# bench runs inside a monitor that names the core domain's view of the line
# reset, because a zero-delay simulation does not show the race at the ports.
check-line-reset:
	@mkdir -p $(CHECKS)/line_reset
	@{ cat rtl/scp_port.f; echo tests/models/asap7_cells.sv; echo tb/scp_port/scp_port_memory.sv; \
	  echo tb/scp_port/scp_port_tb.sv; echo tests/reset/scp_port_line_reset_tb.sv; echo +test=line_reset_phase; \
	  echo +period_ns=0.7407; } > $(CHECKS)/line_reset/scp_port.f
	@echo "line reset: scp_port, log in $(CHECKS)/line_reset/scp_port.log"
	@start=$$(date +%s); status=0; \
	  $(call simulate_rtl,$(CHECKS)/line_reset/scp_port.f,scp_port_line_reset_tb,$(CHECKS)/line_reset/scp_port.log) || status=$$?; \
	  [ "$$(tail -1 $(CHECKS)/line_reset/scp_port.log)" = "BENCH PASS" ] || [ $$status -ne 0 ] || status=1; \
	  grep -h "ERROR" $(CHECKS)/line_reset/scp_port.log | head -12; tail -4 $(CHECKS)/line_reset/scp_port.log; \
	  echo "line reset: scp_port exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status

# Run both benches on RTL that leaves rate_sel out of the core reset
check-reset-bad:
	$(call patched_rtl,tests/cases/faults/reset_removed.patch,$(CHECKS)/bad/reset)
	$(call reset_run,scp_port,$(CHECKS)/bad/reset/rtl/scp_port.f,$(CHECKS)/bad/reset)
	$(call reset_run,scp_top,$(CHECKS)/bad/reset/rtl/scp_top.f,$(CHECKS)/bad/reset)
	@for level in scp_port scp_top; do \
	  if [ $$(cat $(CHECKS)/bad/reset/$$level.status) -ne 0 ] && grep -q "rate_sel.* is x" $(CHECKS)/bad/reset/$$level.log; then \
	    echo "bad input: check-reset failed on $$level as it should"; \
	  else echo "bad input: check-reset did not find the unknown rate_sel of $$level"; exit 1; fi; \
	done

.PHONY: check-reset check-reset-port check-reset-top check-reset-idle check-line-reset check-reset-bad

# ---------------------------------------------------------------------------
# Scan shift simulation of the placed partition
# The chains are traced in the netlist written from the placed layout,
# which gives each chain's length and inversion, and the bench then shifts
# a pattern through all of them with test_mode and scan_en at 1.

CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

$(SCAN)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $@ $(CELL_MODELS)

$(SCAN)/scp_port_placed.v: $(PORT)/stamps/place
	@mkdir -p $(@D)
	@echo "scan: netlist of $(PORT_ORFS_RESULTS)/3_place.odb"
	@$(call write_layout_netlist,$(PORT_ORFS_RESULTS)/3_place.odb,$@,$(SCAN)/netlist.log) || { tail -20 $(SCAN)/netlist.log; exit 1; }
	@grep -h "^layout_netlist:" $(SCAN)/netlist.log

# Stop a simulation that runs this long (s), which then fails
SCAN_TIME_LIMIT ?= 3600

# scan_run(level, netlist, output folder, more trace options, sources ahead of the netlist)
define scan_run
	@mkdir -p $(3)
	@start=$$(date +%s); status=0; \
	  python3 scripts/scan_chains.py $(2) --top $(1) --liberty $(SLOW_LIBS) $(4) --hold scan_en=1 test_mode=1 \
	    --list $(3)/chains.tsv --plusargs $(3)/chains.args > $(3)/chains.log 2>&1 || status=$$?; \
	  cat $(3)/chains.log; \
	  if [ $$status -eq 0 ]; then \
	    printf '%s\n' $(SCAN)/cells.v $(5) $(2) tests/scan/scan_shifter.sv tests/scan/$(1)_scan_tb.sv > $(3)/scan.f; \
	    echo "scan: shift simulation, log in $(3)/scan.log"; \
	    timeout $(SCAN_TIME_LIMIT) bash -c '$(call simulate_gates,$(3)/scan.f,$(1)_scan_tb,$(3)/scan.log,$(3)/chains.args)' || status=$$?; \
	    [ $$status -ne 124 ] || echo "scan: $(1) FAIL, the simulation ran past $(SCAN_TIME_LIMIT) s"; \
	    grep -q "^scan: $(1) PASS" $(3)/scan.log || [ $$status -ne 0 ] || status=1; \
	    grep -h "^scan:\|ERROR" $(3)/scan.log | grep -v "cycles shifted\|expects" | head -60; \
	  fi; \
	  echo $$status > $(3)/status; \
	  echo "scan: $(1) exit $$status after $$(( $$(date +%s) - start )) s"
endef

check-scan-port: $(SCAN)/scp_port_placed.v $(SCAN)/cells.v
	$(call scan_run,scp_port,$(SCAN)/scp_port_placed.v,$(SCAN))
	@exit $$(cat $(SCAN)/status)

# Cut one chain link, which the trace must find, and stop one register's
# clock, which only the simulation can find
check-scan-port-bad: $(SCAN)/scp_port_placed.v $(SCAN)/cells.v
	@mkdir -p $(CHECKS)/bad/scan
	@python3 tests/cases/faults/cut_scan_link.py $(SCAN)/scp_port_placed.v $(CHECKS)/bad/scan/cut_link.v --pin SI
	$(call scan_run,scp_port,$(CHECKS)/bad/scan/cut_link.v,$(CHECKS)/bad/scan/link)
	@python3 tests/cases/faults/cut_scan_link.py $(SCAN)/scp_port_placed.v $(CHECKS)/bad/scan/stopped_clock.v --pin CLK
	$(call scan_run,scp_port,$(CHECKS)/bad/scan/stopped_clock.v,$(CHECKS)/bad/scan/clock)
	@if [ $$(cat $(CHECKS)/bad/scan/link/status) -ne 0 ] && grep -q "FAIL" $(CHECKS)/bad/scan/link/chains.log; then \
	  echo "bad input: check-scan-port failed on the cut link as it should"; \
	else echo "bad input: check-scan-port did not find the cut link"; exit 1; fi
	@if [ $$(cat $(CHECKS)/bad/scan/clock/status) -ne 0 ] && grep -q "^ERROR.*scan: chain" $(CHECKS)/bad/scan/clock/scan.log; then \
	  echo "bad input: check-scan-port failed on the stopped clock as it should"; \
	else echo "bad input: check-scan-port did not find the stopped clock"; exit 1; fi

.PHONY: check-scan-port check-scan-port-bad

# ---------------------------------------------------------------------------
# Scan shift simulation of the placed top
# The top's netlist holds the partitions as instances. Their chains are
# traced once in the partition's final netlist, which the simulation also
# runs in all eight places, and the memories run on their model. The
# top's own flip-flops must also stand in each chain as the stitch listed
# them. TOP_SCAN_DB, TOP_SCAN_LISTING and TOP_SCAN_PORT can name copies
# of the inputs, to check a layout while the top is being rebuilt.

TOP_SCAN := $(CHECKS)/scp_top/scan
TOP_SCAN_DB ?= $(TOP_ORFS_RESULTS)/3_place.odb
TOP_SCAN_LISTING ?= $(TOP_ORFS_RESULTS)/scan_chains.tsv
TOP_SCAN_PORT ?= $(PORT)/scp_port_final.v
TOP_SCAN_OPTIONS = $(TOP_MEMORY_LIB) --block scp_port=$(TOP_SCAN_PORT) --stitch-list $(TOP_SCAN_LISTING)
TOP_SCAN_SOURCES = rtl/macros/fakeregfile_128x64.sv $(TOP_SCAN_PORT)

$(TOP_SCAN)/scp_top_placed.v: $(TOP)/stamps/place $(TOP_SCAN_DB)
	@mkdir -p $(@D)
	@echo "scan: netlist of $(TOP_SCAN_DB)"
	@$(call write_layout_netlist,$(TOP_SCAN_DB),$@,$(TOP_SCAN)/netlist.log) || { tail -20 $(TOP_SCAN)/netlist.log; exit 1; }
	@grep -h "^layout_netlist:" $(TOP_SCAN)/netlist.log

check-scan-top: $(TOP_SCAN)/scp_top_placed.v $(PORT)/scp_port_final.def $(TOP_SCAN_PORT) $(TOP_SCAN_LISTING) $(SCAN)/cells.v
	$(call scan_run,scp_top,$(TOP_SCAN)/scp_top_placed.v,$(TOP_SCAN),$(TOP_SCAN_OPTIONS),$(TOP_SCAN_SOURCES))
	@exit $$(cat $(TOP_SCAN)/status)

# Cut one link of a top chain and one inside a partition, which the trace
# must find, and stop one top register's clock, which only the simulation
# can find
check-scan-top-bad: $(TOP_SCAN)/scp_top_placed.v $(PORT)/scp_port_final.def $(TOP_SCAN_PORT) $(TOP_SCAN_LISTING) $(SCAN)/cells.v
	@mkdir -p $(CHECKS)/bad/scan_top
	@python3 tests/cases/faults/cut_scan_link.py $(TOP_SCAN)/scp_top_placed.v $(CHECKS)/bad/scan_top/cut_link.v --pin SI
	$(call scan_run,scp_top,$(CHECKS)/bad/scan_top/cut_link.v,$(CHECKS)/bad/scan_top/link,$(TOP_SCAN_OPTIONS),$(TOP_SCAN_SOURCES))
	@python3 tests/cases/faults/cut_scan_link.py $(TOP_SCAN_PORT) $(CHECKS)/bad/scan_top/port_cut_link.v --pin SI
	$(call scan_run,scp_top,$(TOP_SCAN)/scp_top_placed.v,$(CHECKS)/bad/scan_top/port_link,$(subst $(TOP_SCAN_PORT),$(CHECKS)/bad/scan_top/port_cut_link.v,$(TOP_SCAN_OPTIONS)),)
	@python3 tests/cases/faults/cut_scan_link.py $(TOP_SCAN)/scp_top_placed.v $(CHECKS)/bad/scan_top/stopped_clock.v --pin CLK
	$(call scan_run,scp_top,$(CHECKS)/bad/scan_top/stopped_clock.v,$(CHECKS)/bad/scan_top/clock,$(TOP_SCAN_OPTIONS),$(TOP_SCAN_SOURCES))
	@if [ $$(cat $(CHECKS)/bad/scan_top/link/status) -ne 0 ] && grep -q "chain .* FAIL" $(CHECKS)/bad/scan_top/link/chains.log; then \
	  echo "bad input: check-scan-top failed on the cut link as it should"; \
	else echo "bad input: check-scan-top did not find the cut link"; exit 1; fi
	@if [ $$(cat $(CHECKS)/bad/scan_top/port_link/status) -ne 0 ] && grep -q "chain .* FAIL: inside u_port" $(CHECKS)/bad/scan_top/port_link/chains.log; then \
	  echo "bad input: check-scan-top failed on the cut link inside a partition as it should"; \
	else echo "bad input: check-scan-top did not find the cut link inside a partition"; exit 1; fi
	@if [ $$(cat $(CHECKS)/bad/scan_top/clock/status) -ne 0 ] && grep -q "^ERROR.*scan: chain" $(CHECKS)/bad/scan_top/clock/scan.log; then \
	  echo "bad input: check-scan-top failed on the stopped clock as it should"; \
	else echo "bad input: check-scan-top did not find the stopped clock"; exit 1; fi

.PHONY: check-scan-top check-scan-top-bad

# ---------------------------------------------------------------------------
# Equivalence of the routed partition's netlist to its RTL
# This is the last netlist of the partition's flow, with scan stitched and
# the clock tree and repair buffers in it.

$(CHECKS)/scp_port/scp_port_routed.v: $(PORT)/stamps/route
	@mkdir -p $(@D)
	@echo "equivalence: netlist of $(PORT_ORFS_RESULTS)/5_route.odb"
	@$(call write_layout_netlist,$(PORT_ORFS_RESULTS)/5_route.odb,$@,$(CHECKS)/scp_port/routed_netlist.log) || { tail -20 $(CHECKS)/scp_port/routed_netlist.log; exit 1; }

scp_port-equivalence-routed: $(CHECKS)/scp_port/scp_port_routed.v $(PORT)/synth/scp_port.v
	@$(call equivalence,$(CHECKS)/scp_port/equivalence_routed,scp_port,rtl/scp_port.f,$<,$(PORT)/synth/stages,$(SLOW_LIBS),,$(PORT_CLOCKS))

# Compare the routed top too, with the partitions as black boxes
$(CHECKS)/scp_top/scp_top_routed.v: $(TOP)/stamps/route
	@mkdir -p $(@D)
	@echo "equivalence: netlist of $(TOP_ORFS_RESULTS)/5_route.odb"
	@$(call write_layout_netlist,$(TOP_ORFS_RESULTS)/5_route.odb,$@,$(CHECKS)/scp_top/routed_netlist.log) || { tail -20 $(CHECKS)/scp_top/routed_netlist.log; exit 1; }

scp_top-equivalence-routed: $(CHECKS)/scp_top/scp_top_routed.v $(TOP)/synth/scp_top.v
	@$(call equivalence,$(CHECKS)/scp_top/equivalence_routed,scp_top,rtl/scp_top.f,$<,$(TOP)/synth/stages,$(SLOW_LIBS) $(TOP_MEMORY_LIB),scp_port,$(TOP_CLOCKS))

# Show that the routed top's comparison fails on changed top RTL
scp_top-equivalence-routed-bad: $(CHECKS)/scp_top/scp_top_routed.v $(TOP)/synth/scp_top.v
	$(call patched_rtl,tests/cases/faults/top_logic_changed.patch,$(CHECKS)/bad/top_equivalence)
	@status=0; $(call equivalence,$(CHECKS)/bad/top_equivalence/work,scp_top,$(CHECKS)/bad/top_equivalence/rtl/scp_top.f,$<,$(TOP)/synth/stages,$(SLOW_LIBS) $(TOP_MEMORY_LIB),scp_port,$(TOP_CLOCKS)) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "bad input: scp_top-equivalence-routed failed as it should"; \
	  else echo "bad input: scp_top-equivalence-routed gave exit $$status on changed RTL, not 1"; exit 1; fi

.PHONY: scp_port-equivalence-routed scp_top-equivalence-routed scp_top-equivalence-routed-bad

# ---------------------------------------------------------------------------
# Flat timing across the hierarchy
# The top's routed netlist is linked with the partition's routed netlist in
# each of its instances, with the wires that each level's routed report
# extracted, and timed in every mode at SS and FF, one session each. The
# partitions' own exceptions come from scp_top_flat.sdc.

FLAT := $(CHECKS)/flat
FLAT_MODES := 200g 100g shift
FLAT_RUNS := $(foreach corner,slow fast,$(foreach mode,$(FLAT_MODES),$(FLAT)/$(corner)/$(mode)))
FLAT_INPUTS := $(TOP)/scp_top_final.v $(TOP)/reports/routed.spef $(PORT)/scp_port_final.v $(PORT)/reports/routed.spef
FLAT_LIBS_slow = $(SLOW_LIBS) $(TOP_MEMORY_LIB)
FLAT_LIBS_fast = $(FAST_LIBS) $(TOP_MEMORY_LIB)

# flat_session(corner, mode, output folder, top SPEF, partition SPEF)
flat_session = mkdir -p $(3) && echo "flat timing: mode $(2) at $(1), log in $(3)/session.log" && \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) FLAT_LIBS='$(FLAT_LIBS_$(1))' \
  FLAT_SDC='constraints/scp_top/scp_top_$(2).sdc constraints/scp_top/scp_top_flat.sdc' \
  FLAT_TOP=scp_top FLAT_PARTITION=scp_port FLAT_MEMORY=fakeregfile_128x64 \
  FLAT_TOP_NETLIST=$(TOP)/scp_top_final.v FLAT_PORT_NETLIST=$(PORT)/scp_port_final.v \
  FLAT_TOP_SPEF=$(4) FLAT_PORT_SPEF=$(5) $(call flat_timing,$(3)/session.log)

$(addsuffix /timing.tsv,$(FLAT_RUNS)): $(FLAT)/%/timing.tsv: $(TOP)/scp_top_final.def $(TOP)/reports/routed.txt \
  $(PORT)/scp_port_final.def $(PORT)/reports/routed.txt flow/scripts/flat_timing.tcl $(TOP_MODE_SDC) constraints/scp_top/scp_top_flat.sdc
	@rm -f $@
	@$(call flat_session,$(firstword $(subst /, ,$*)),$(lastword $(subst /, ,$*)),$(@D),$(TOP)/reports/routed.spef,$(PORT)/reports/routed.spef) \
	  || { grep -h "FAIL\|ERROR\|Error" $(@D)/session.log | head -10; exit 1; }
	@grep -h "^flat_timing:" $(@D)/session.log | tail -4

check-flat-timing: $(addsuffix /timing.tsv,$(FLAT_RUNS))
	@python3 scripts/check_flat_timing.py $(FLAT_RUNS) --report $(FLAT)/timing.txt $(addprefix --input ,$(FLAT_INPUTS))

# Judge the clock trees on the same sessions
check-clocks: $(addsuffix /timing.tsv,$(filter-out %/shift,$(FLAT_RUNS)))
	@python3 scripts/check_clocks.py $(FLAT) --report $(FLAT)/clocks.txt $(addprefix --input ,$(FLAT_INPUTS))

# Time the shift mode with the partition's SPEF missing
check-flat-timing-bad: $(TOP)/scp_top_final.def $(TOP)/reports/routed.txt $(PORT)/scp_port_final.def
	@rm -rf $(CHECKS)/bad/flat
	@echo "bad input: partition SPEF $(CHECKS)/bad/flat/missing.spef does not exist"
	@status=0; $(call flat_session,slow,shift,$(CHECKS)/bad/flat/slow/shift,$(TOP)/reports/routed.spef,$(CHECKS)/bad/flat/missing.spef) || status=$$?; \
	  grep -h "^flat_timing:" $(CHECKS)/bad/flat/slow/shift/session.log; \
	  judged=0; python3 scripts/check_flat_timing.py $(CHECKS)/bad/flat/slow/shift --report $(CHECKS)/bad/flat/timing.txt || judged=$$?; \
	  if [ $$status -ne 0 ] && [ $$judged -ne 0 ] && grep -q "missing input .*missing.spef" $(CHECKS)/bad/flat/slow/shift/session.log; then \
	    echo "bad input: check-flat-timing failed on the missing SPEF as it should"; \
	  else echo "bad input: check-flat-timing gave exit $$status and $$judged without the partition's SPEF"; exit 1; fi
	@if python3 scripts/listed_misses.py $(CHECKS)/bad/flat/timing.txt; then \
	  echo "bad input: CI would pass the missing SPEF as a listed miss"; exit 1; \
	else echo "bad input: CI fails the missing SPEF, a fault that is never listed, as it should"; fi

# Judge the same sessions against a core_clk skew limit of 20 ps
check-clocks-bad: $(addsuffix /timing.tsv,$(filter-out %/shift,$(FLAT_RUNS)))
	@mkdir -p $(CHECKS)/bad
	@echo "bad input: core_clk skew limit tightened to 20 ps"
	@status=0; python3 scripts/check_clocks.py $(FLAT) --report $(CHECKS)/bad/clocks.txt --core-skew-ps 20 > $(CHECKS)/bad/clocks.log || status=$$?; \
	  grep "^MISS\|^FAIL\|^clocks:" $(CHECKS)/bad/clocks.log; \
	  if [ $$status -ne 0 ] && grep -q "^MISS  core_clk skew" $(CHECKS)/bad/clocks.log; then \
	    echo "bad input: check-clocks failed on the tightened skew limit as it should"; \
	  else echo "bad input: check-clocks gave exit $$status on a 20 ps skew limit"; exit 1; fi
	@if python3 scripts/listed_misses.py $(CHECKS)/bad/clocks.log; then \
	  echo "bad input: CI would pass the 20 ps skew limit as a listed miss"; exit 1; \
	else echo "bad input: CI fails the skew miss, which has no row, as it should"; fi

.PHONY: check-flat-timing check-clocks check-flat-timing-bad check-clocks-bad

# ---------------------------------------------------------------------------
# SLVT share of each level's routed netlist
# Every standard cell counts, the clock network's included. The partitions
# and memories at the top are blocks, not cells.

SLVT_MACROS := --macro scp_port --macro fakeregfile_128x64

check-slvt: $(PORT)/scp_port_final.def $(TOP)/scp_top_final.def
	@python3 scripts/check_slvt.py --report $(CHECKS)/slvt/slvt.txt $(SLVT_MACROS) \
	  scp_port=$(PORT)/scp_port_final.v scp_top=$(TOP)/scp_top_final.v

# Show that check-slvt fails on a changed copy of the partition's netlist
# slvt_bad(folder, sed expression, change, report line that must show)
define slvt_bad
	@mkdir -p $(CHECKS)/bad/$(1)
	@sed -E '$(2)' $(PORT)/scp_port_final.v > $(CHECKS)/bad/$(1)/scp_port_final.v
	@echo "bad input: $(CHECKS)/bad/$(1)/scp_port_final.v with $(3)"
	@status=0; python3 scripts/check_slvt.py --report $(CHECKS)/bad/$(1)/slvt.txt $(SLVT_MACROS) \
	  scp_port=$(CHECKS)/bad/$(1)/scp_port_final.v scp_top=$(TOP)/scp_top_final.v || status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq '$(4)' $(CHECKS)/bad/$(1)/slvt.txt; then \
	    echo "bad input: check-slvt failed on the copy with $(3) as it should"; \
	  else echo "bad input: check-slvt gave exit $$status on the copy with $(3)"; exit 1; fi
	@if python3 scripts/listed_misses.py $(CHECKS)/bad/$(1)/slvt.txt; then \
	  echo "bad input: CI would pass the copy with $(3) as a listed miss"; exit 1; \
	else echo "bad input: CI fails the copy with $(3), which signoff/pending does not list, as it should"; fi
endef

# Turn every LVT and RVT cell of a copy of the partition's netlist into SLVT
check-slvt-bad: $(PORT)/scp_port_final.def $(TOP)/scp_top_final.def
	$(call slvt_bad,slvt,s/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|R) /\1SL /,its LVT and RVT cells renamed to SLVT,^scp_port +[0-9].* MISS$$)

# Turn only the flip-flops of a copy of the partition's netlist into SLVT
check-slvt-flops-bad: $(PORT)/scp_port_final.def $(TOP)/scp_top_final.def
	$(call slvt_bad,slvt_flops,s/^( *(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_)(L|R) /\1SL /,its flip-flops renamed to SLVT,^scp_port +MISS [0-9]+ SLVT flip-flops)

.PHONY: check-slvt check-slvt-bad check-slvt-flops-bad

checks: check-flat-timing check-clocks check-slvt
check-bad-inputs: check-flat-timing-bad check-clocks-bad check-slvt-bad check-slvt-flops-bad

# ---------------------------------------------------------------------------
# Hand-off views of both levels

check-handoff: handoff
	@python3 scripts/check_handoff.py $(HANDOFF)

# Judge a copy of the hand-off folder without the top's fast timing model
check-handoff-bad: handoff
	@rm -rf $(CHECKS)/bad/handoff && mkdir -p $(CHECKS)/bad && cp -r $(HANDOFF) $(CHECKS)/bad/handoff
	@rm $(CHECKS)/bad/handoff/scp_top/scp_top_fast.lib
	@echo "bad input: $(CHECKS)/bad/handoff without scp_top_fast.lib"
	@status=0; python3 scripts/check_handoff.py $(CHECKS)/bad/handoff > $(CHECKS)/bad/handoff.log || status=$$?; \
	  grep "^FAIL\|^handoff:" $(CHECKS)/bad/handoff.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  scp_top: .*scp_top_fast.lib missing" $(CHECKS)/bad/handoff.log; then \
	    echo "bad input: check-handoff failed on the missing model as it should"; \
	  else echo "bad input: check-handoff gave exit $$status without the top's fast model"; exit 1; fi

.PHONY: check-handoff check-handoff-bad

checks: check-handoff
check-bad-inputs: check-handoff-bad

# ---------------------------------------------------------------------------
# Bounds of the clock domain crossings
# The partition's constraints in each functional mode and the flat ones of
# the top, as the timer reads them, bound every crossing by its capture
# period and the Gray pointers that step on core_clk by the core period.

CROSSING := $(CHECKS)/crossing

# crossing_write(constraints, written file)
define crossing_write
	@mkdir -p $(CROSSING)
	@REPORT_DB=$(PORT_ORFS_RESULTS)/3_place.odb REPORT_SDC=$(1) REPORT_FILE=$(2) REPORT_LIBS='$(SLOW_LIBS)' \
	  $(run_router) flow/scripts/write_constraints.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

check-crossing-bounds: $(PORT)/scp_port_placed.def $(FLAT)/slow/200g/timing.tsv $(FLAT)/slow/100g/timing.tsv
	$(call crossing_write,$(PORT_SDC),$(CROSSING)/scp_port.sdc)
	$(call crossing_write,constraints/scp_port/scp_port_200g.sdc,$(CROSSING)/scp_port_200g.sdc)
	$(call crossing_write,constraints/scp_port/scp_port_100g.sdc,$(CROSSING)/scp_port_100g.sdc)
	@python3 scripts/check_crossing_bounds.py $(addprefix $(CROSSING)/,scp_port.sdc scp_port_200g.sdc scp_port_100g.sdc) \
	  $(FLAT)/slow/200g/constraints.sdc $(FLAT)/slow/100g/constraints.sdc

# Leave the Gray pointer bound out of a copy of the partition's constraints
check-crossing-bounds-bad: $(PORT)/scp_port_placed.def
	@mkdir -p $(CHECKS)/bad/crossing
	@sed '/-from $$core_pointers/d' $(PORT_SDC) > $(CHECKS)/bad/crossing/scp_port.sdc
	@! cmp -s $(PORT_SDC) $(CHECKS)/bad/crossing/scp_port.sdc || { echo "bad input: the copy did not change"; exit 1; }
	@echo "bad input: $(CHECKS)/bad/crossing/scp_port.sdc without the Gray pointer bound"
	$(call crossing_write,$(CHECKS)/bad/crossing/scp_port.sdc,$(CHECKS)/bad/crossing/written.sdc)
	@status=0; python3 scripts/check_crossing_bounds.py $(CHECKS)/bad/crossing/written.sdc > $(CHECKS)/bad/crossing.log || status=$$?; \
	  grep "^MISS\|^FAIL\|^crossing" $(CHECKS)/bad/crossing.log; \
	  if [ $$status -ne 0 ] && grep -q "^MISS .*no Gray pointer bound from core_clk into line_clk_b" $(CHECKS)/bad/crossing.log; then \
	    echo "bad input: check-crossing-bounds failed without the Gray pointer bound as it should"; \
	  else echo "bad input: check-crossing-bounds gave exit $$status without the Gray pointer bound"; exit 1; fi

.PHONY: check-crossing-bounds check-crossing-bounds-bad

checks: check-crossing-bounds
check-bad-inputs: check-crossing-bounds-bad
