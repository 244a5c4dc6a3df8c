SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CONFIG = signoff/sabf.toml

include flow/flow.mk
include flow/views.mk
include flow/eco1.mk
include flow/s133.mk
include flow/eco2.mk
include flow/eco3.mk

.PHONY: all cases cases-check check-model bench function early check-floorplan four-state line-memory-accesses scan-shift idle-power idle-power-split clock-gating clock-latency domain-crossings reset-arcs signoff picture routed-picture ci clean

all: place

# MODEL AND VECTORS
cases:
	$(PYTHON) model/gen_cases.py

# The committed vectors must be what the model writes now.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

check-model:
	$(PYTHON) model/sabf_model.py --self-test

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# MACRO TIMING
# doc/macro_budget_table.rst is written by scripts/macro_budget.py from the kit's SRAM Liberty.
.PHONY: macro-budget
macro-budget:
	$(PYTHON) scripts/macro_budget.py --clock-slew 0.1 --data-slew 0.1 --load 0.005 --period 7.5 --uncertainty 0.25 \
		--register-setup 0.3 --derate 1.05 --target-slack 0.15 --out doc/macro_budget_table.rst

# PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/place.odb --out build/signoff/early

check-floorplan: place
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# OWN CHECKS
# No control output unknown after reset, in Icarus with every register starting unknown.
four-state:
	scripts/four_state.sh

# The line-memory accesses of the workload run, counted at the macro pins, against the specification.
line-memory-accesses:
	$(PYTHON) scripts/line_memory_accesses.py

# A pattern through every scan chain of a stitched netlist, in shift mode.
SCAN_DB ?= $(FLOW_DIR)/scan.odb
SCAN_WORK ?= build/checks/scan_shift
scan-shift: | $(SCAN_DB)
	$(PYTHON) scripts/scan_shift.py $(SCAN_DB) --work $(SCAN_WORK)

# Idle standard-cell power over full load, from the workload's two activity windows.
POWER_DB ?= $(FLOW_DIR)/final/sabf.odb
idle-power: | $(POWER_DB)
	$(PYTHON) scripts/idle_power.py $(POWER_DB)

# Where the idle window's standard-cell power goes, on the database that idle-power measured.
idle-power-split: | $(POWER_DB)
	SPLIT_DB=$(POWER_DB) $(FLOW_OPENROAD) scripts/idle_power_split.tcl

# Registers behind clock gates, traced from every clock pin back to a gate or a clock port.
GATING_DB ?= $(FLOW_DIR)/final/sabf.odb
clock-gating: | $(GATING_DB)
	GATING_DB=$(GATING_DB) $(FLOW_OPENROAD) scripts/clock_gating.tcl

# Clock latency by sink group at the slow and fast corners.
CLOCK_DB ?= $(FLOW_DIR)/cts.odb
clock-latency: | $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) $(FLOW_OPENROAD) scripts/clock_latency.tcl

# Worst setup and hold slack of the paths between clk and cfg_clk, for the integration notes.
CROSSING_DB ?= $(FLOW_DIR)/final/sabf.odb
domain-crossings: | $(CROSSING_DB)
	CROSSING_DB=$(CROSSING_DB) CROSSING_SPEF=$(FLOW_DIR)/final/sabf_%.spef $(FLOW_OPENROAD) scripts/domain_crossings.tcl

# Setup and hold of the changes that a reset causes through the registers' clear pins, with the
# preset and clear arcs enabled, at the slow and fast corners in sessions of their own. The slow
# corner runs first, because the fast run checks the report for it. Another build passes its
# database, SPEF files (% for the corner), report and RESET_ARCS_ENV (env with its FLOW_SETTINGS).
RESET_ARCS_DB ?= $(FLOW_DIR)/final/sabf.odb
RESET_ARCS_SPEF ?= $(FLOW_DIR)/final/sabf_%.spef
RESET_ARCS_REPORT ?= $(FLOW_DIR)/reports/reset_arcs.rpt
RESET_ARCS_ENV ?= env
reset-arcs: | $(RESET_ARCS_DB)
	@mkdir -p $(dir $(RESET_ARCS_REPORT))
	rm -f $(RESET_ARCS_REPORT)
	status=0; \
	for corner in slow fast; do \
		$(RESET_ARCS_ENV) RESET_ARCS_CORNER=$$corner RESET_ARCS_DB=$(RESET_ARCS_DB) RESET_ARCS_SPEF=$(RESET_ARCS_SPEF) \
			RESET_ARCS_REPORT=$(RESET_ARCS_REPORT) $(FLOW_OPENROAD) scripts/reset_arcs.tcl || status=1; \
	done; \
	exit $$status

# SIGN-OFF
# Rebuilds releases 1.5 and 1.6 from the sources and signs off each with its own configuration
# (--record writes its figures to runs/signoff.csv), followed by the project's own checks. Both
# flows run on 7 threads, and release 1.0's flow (8), whose final database is the start of both
# footprint checks, beside them. The two sign-offs then run side by side with 5 jobs each. Every
# step runs, and the target fails if any of them failed.
.PHONY: sabf-signoff signoff-1.0-1.2 signoff-1.3-1.4
signoff:
	$(MAKE) --no-print-directory -k -j3 gds eco3-signoff s133-eco3-signoff SIGNOFF_CORES=5

# Releases 1.3 and 1.4 as they were signed off (their own checks also ran at commit bb72087).
signoff-1.3-1.4:
	$(MAKE) --no-print-directory -k -j3 gds eco2-signoff s133-eco2-signoff SIGNOFF_CORES=5

# Releases 1.0, 1.1 and 1.2 as they were signed off. Release 1.0's flow (8 threads) and the grade's
# (7) start together, ECO 1 (8) follows 1.0's GDS, and 1.0's sign-off waits for ECO 1's GDS, so that
# at most 15 threads run at once. The three sign-offs then run side by side with 5 jobs each.
signoff-1.0-1.2:
	$(MAKE) --no-print-directory -k -j3 sabf-signoff eco1-signoff s133-signoff SIGNOFF_CORES=5

sabf-signoff: gds | $(ECO1_DIR)/final/sabf.gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/sabf || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory line-memory-accesses || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FLOW_DIR)/final/sabf.odb || status=1; \
	$(MAKE) --no-print-directory idle-power POWER_DB=$(FLOW_DIR)/final/sabf.odb || status=1; \
	$(MAKE) --no-print-directory clock-gating GATING_DB=$(FLOW_DIR)/final/sabf.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

# The picture in runs/ is drawn from the placed database: macros hatched, registers coloured by unit.
picture: place
	PICTURE_DB=$(FLOW_DIR)/place.odb PICTURE_BOXES=$(FLOW_DIR)/reports/place_boxes.txt $(FLOW_OPENROAD) flow/picture.tcl
	$(KLAYOUT_PYTHON) flow/picture.py $(FLOW_DIR)/reports/place_boxes.txt runs/place.png

# The picture of the routed block in the README is drawn from the final GDS.
routed-picture: $(FLOW_DIR)/final/sabf.gds
	$(KLAYOUT_PYTHON) flow/routed_picture.py $< runs/routed.png

# CONTINUOUS INTEGRATION
ci: check-model cases-check four-state line-memory-accesses function eco3-bench eco3-output-stage-coverage place early \
		check-floorplan s133-early
	@echo "ci: 11 passed, 0 failed"

clean:
	rm -rf build/*
