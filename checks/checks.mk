.PHONY: xprop distance distance-bad clock-tree scan-shift utilization cell-count

# FOUR-STATE SIMULATION
xprop: $(FLOW_RESULTS)/1_synth.odb
	checks/xprop.sh $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/xprop

# REGISTER FILE DISTANCE
# Every functional timing path from a register file flop to an operand register, as the extent of its pins. The
# register file and lane instances are read from the synthesized netlist beside the database, or DISTANCE_NETLIST.
# DISTANCE_PATH_LIMIT may lower the enumeration's limit for a trial.
DISTANCE_ODB ?= $(FLOW_BUILD)/place.odb
DISTANCE_NETLIST ?= $(dir $(DISTANCE_ODB))results/ihp-sg13g2/fescue_rdp/base/1_2_yosys.v
DISTANCE_THREADS ?= 4
DISTANCE_PATH_LIMIT ?=

distance: $(DISTANCE_ODB)
	DISTANCE_ODB=$(DISTANCE_ODB) SYNTH_NETLIST=$(DISTANCE_NETLIST) DISTANCE_PATH_LIMIT=$(DISTANCE_PATH_LIMIT) \
		FLOW_THREADS=$(DISTANCE_THREADS) FLOW_BUILD=$(FLOW_WORK) \
		openroad -no_init -no_splash -exit -threads $(DISTANCE_THREADS) checks/regfile_distance.tcl

# A select cell moved 800 um, a storage flop cut off, a low path limit and no database, each expected to fail
distance-bad: $(DISTANCE_ODB)
	checks/regfile_distance_bad.sh $(DISTANCE_ODB) $(DISTANCE_NETLIST) build/checks/regfile_distance_bad

# CLOCK INSERTION AND SKEW
# At each corner on sign-off's parasitics: extracted here and scaled as sign-off scales them, or sign-off's own SPEF
# files when CLOCK_SPEF_DIR names their folder (build/SIGNOFF_RUN/parasitics). CLOCK_INSERTION_LIMIT and
# CLOCK_SKEW_LIMIT may tighten the specification's limits for a trial.
CLOCK_ODB ?= $(FLOW_BUILD)/final.odb
CLOCK_WORK ?= build/checks/clock_tree
CLOCK_SPEF_DIR ?=
CLOCK_INSERTION_LIMIT ?=
CLOCK_SKEW_LIMIT ?=

clock-tree: $(CLOCK_ODB)
	CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_WORK=$(CLOCK_WORK) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
		CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) checks/clock_tree.tcl

# SCAN SHIFT
SCAN_ODB ?= $(FLOW_BUILD)/final.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.txt

scan-shift: $(SCAN_ODB)
	checks/scan_shift.sh $(abspath $(SCAN_ODB)) $(SCAN_CHAINS) build/checks/scan_shift

# UTILIZATION
UTIL_ODB ?= $(FLOW_BUILD)/place.odb

utilization: $(UTIL_ODB)
	UTIL_ODB=$(UTIL_ODB) openroad -no_init -no_splash -exit checks/utilization.tcl

# CELL COUNT
# The synthesized netlist's cells as the specification's estimate counts them, without synthesis buffers, and the
# floorplan database after the stage has removed them.
CELL_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
CELL_FLOORPLAN ?= $(FLOW_BUILD)/floorplan.odb
CELL_FLOORPLAN_LOG ?= $(FLOW_LOGS)/floorplan.log

cell-count:
	python3 checks/cell_count.py $(CELL_NETLIST) --floorplan $(CELL_FLOORPLAN) --floorplan-log $(CELL_FLOORPLAN_LOG)
