# Tool commands of the project's own checks

# Equivalence of a netlist to its RTL
# equivalence(work folder, top, file list, netlist, stages folder, libraries, black boxes, clocks)
define equivalence
	EQ_LIBS='$(6)' EQ_BOXES='$(7)' EQ_CLOCKS='$(8)' EQ_THREADS=$(THREADS) EQ_WALL_S=$(EQUIVALENCE_WALL_S) \
	  tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
endef
EQUIVALENCE_WALL_S ?= 1800

# Four-state simulation of RTL from an unknown start
# simulate_rtl(file list, top, log)
simulate_rtl = SIM_THREADS=$(THREADS) tools/simulate $(1) $(2) 1 > $(3) 2>&1

# Four-state simulation of a gate netlist with the kit's cell models, without delays
# simulate_gates(file list, top, log, plusargs file)
simulate_gates = SIM_THREADS=$(THREADS) tools/simulate $(1) $(2) 1 -nospecify $$(cat $(4)) > $(3) 2>&1

# Netlist of a saved layout
# write_layout_netlist(database, netlist, log)
write_layout_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) $(run_router) tools/layout_netlist.tcl > $(3) 2>&1

# Flat timing of the top with the partition's netlist in each instance
# flat_timing(log)
flat_timing = $(run_router) flow/scripts/flat_timing.tcl > $(1) 2>&1
