# ECO 1: LOST-FIRING COUNT ON RELEASE 1.0
# The patches in eco/ are applied to a copy of the sources, which is synthesized with the settings
# of release 1.0 into its own ORFS folder. The ECO stages then work on release 1.0's final database.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/lost_firings_*.patch))
ECO1_FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ECO1_DIR)/orfs NUM_CORES=$(FLOW_NUM_CORES) TMPDIR=/tmp
ECO1_ORFS_RESULTS = $(ECO1_DIR)/orfs/results/ihp-sg13g2/sabf/base
ECO1_ORFS_REPORTS = $(ECO1_DIR)/orfs/reports/ihp-sg13g2/sabf/base
ECO1_HASH = $(ECO1_DIR)/hash

.PHONY: eco1-sources eco1-synth eco1

eco1-sources: $(ECO1_SRC)/patched.ok
eco1-synth: $(ECO1_DIR)/synth/sabf.v
eco1: $(ECO1_DIR)/final/sabf.gds

# STAGE INPUTS
# As in the flow of 1.0, a stage is redone when the content of its inputs or of the stage before
# changes. Synthesis follows the patched RTL only, so a bench or model patch leaves the layout.
ECO1_INPUTS_sources = $(ECO1_PATCHES) $(FLOW_RTL) tb/sabf_tb.sv $(wildcard model/*.py) $(wildcard tests/cases/*)
ECO1_INPUTS_synth = flow/config.mk flow/synth.tcl
ECO1_INPUTS_cones = flow/eco1_cones.py flow/settings/eco1.tcl $(FLOW_DIR)/synth/sabf.v
ECO1_INPUTS_placed = flow/eco1.tcl flow/settings/eco1.tcl
ECO1_INPUTS_route = flow/eco1_route.tcl flow/wire_compare.tcl
ECO1_INPUTS_check = flow/extract.tcl flow/eco_check.tcl flow/review_paths.tcl flow/constraints/sabf_func.sdc
ECO1_INPUTS_final = flow/final.tcl

$(ECO1_HASH)/synth.sha: $(ECO1_SRC)/patched.ok
$(ECO1_HASH)/cones.sha: $(ECO1_HASH)/synth.sha $(FLOW_HASH)/final.sha
$(ECO1_HASH)/placed.sha: $(ECO1_HASH)/cones.sha
$(ECO1_HASH)/route.sha: $(ECO1_HASH)/placed.sha
$(ECO1_HASH)/check.sha: $(ECO1_HASH)/route.sha
$(ECO1_HASH)/final.sha: $(ECO1_HASH)/check.sha

$(ECO1_HASH)/sources.sha: FORCE
	@mkdir -p $(ECO1_HASH)
	@set -o pipefail; { echo $(ECO1_INPUTS_sources); cat $(ECO1_INPUTS_sources); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 sources: inputs changed"; fi

# The synthesis hash reads the patched RTL, which exists once the copy is made.
$(ECO1_HASH)/synth.sha: FORCE
	@set -o pipefail; { cat $(ECO1_INPUTS_synth) $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 synth: inputs changed"; fi

$(ECO1_HASH)/%.sha: FORCE
	@mkdir -p $(ECO1_HASH)
	@set -o pipefail; { echo $(ECO1_INPUTS_$*); cat $(ECO1_INPUTS_$*) $(filter %.sha,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 $*: inputs changed"; fi

# PATCHED COPY
# The patched generator writes the patched copy's cases.
$(ECO1_SRC)/patched.ok: $(ECO1_HASH)/sources.sha
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	set -e; for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_SRC)/tests/cases
	touch $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_DIR)/synth/sabf.v: $(ECO1_HASH)/synth.sha
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/synth
	rm -f $(ECO1_ORFS_RESULTS)/1_*
	$(ECO1_FLOW_ORFS) VERILOG_FILES="$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))" synth \
		> $(ECO1_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/synth.log; exit 1; }
	cp $(ECO1_ORFS_REPORTS)/synth_stat.txt $(ECO1_DIR)/synth/synth_stat.txt
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $@

# CONES
# The patched netlist as Yosys JSON, for the cone walk; the registers of 1.0 come from its netlist.
ECO1_LIBS = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach cell,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(FLOW_SRAM)/lib/$(cell)_slow_1p08V_125C.lib)

$(ECO1_DIR)/cones/plan.json: $(ECO1_HASH)/cones.sha | $(ECO1_DIR)/synth/sabf.v $(FLOW_DIR)/synth.odb
	@mkdir -p $(ECO1_DIR)/cones
	yosys -q -p "$(foreach lib,$(ECO1_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO1_DIR)/synth/sabf.v; hierarchy -top sabf; write_json $(ECO1_DIR)/cones/patched.json"
	sed -n 's/^ *sg13g2_dfrbpq_1 \\\([^ ]*\) .*/\1/p' $(FLOW_DIR)/synth/sabf.v | sort > $(ECO1_DIR)/cones/base_registers.txt
	$(PYTHON) flow/eco1_cones.py $(ECO1_DIR)/cones/patched.json $(ECO1_DIR)/cones/base_registers.txt \
		flow/settings/eco1.tcl $@

# ECO STAGES
# Both work on release 1.0's final database: the first edits, places and globally routes, the
# second routes the ECO's nets in detail and splices them into the first one's database.
$(ECO1_DIR)/eco1_placed.odb: $(ECO1_HASH)/placed.sha | $(ECO1_DIR)/cones/plan.json $(FLOW_DIR)/final/sabf.odb
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	rm -f $@
	$(FLOW_TIME) "eco1 placed %e s" env FLOW_BUILD_DIR=$(ECO1_DIR) $(FLOW_OPENROAD) flow/eco1.tcl \
		> $(ECO1_DIR)/logs/eco1.log 2>&1 || { rm -f $@; tail -20 $(ECO1_DIR)/logs/eco1.log; exit 1; }

$(ECO1_DIR)/eco.odb: $(ECO1_HASH)/route.sha | $(ECO1_DIR)/eco1_placed.odb
	rm -f $@
	$(FLOW_TIME) "eco1 route %e s" env FLOW_BUILD_DIR=$(ECO1_DIR) $(FLOW_OPENROAD) flow/eco1_route.tcl \
		> $(ECO1_DIR)/logs/eco1_route.log 2>&1 || { rm -f $@; tail -20 $(ECO1_DIR)/logs/eco1_route.log; exit 1; }

# CHECK AND VIEWS
# The stage scripts of 1.0 serve here with the ECO's folder: the routed result is extracted and must
# meet every electrical and timing limit, and the final database, netlists, parasitics and GDS are
# written as for 1.0.
$(ECO1_DIR)/eco/eco_check.ok: $(ECO1_HASH)/check.sha | $(ECO1_DIR)/eco.odb
	@mkdir -p $(ECO1_DIR)/eco
	rm -f $@
	env EXTRACT_DB=$(ECO1_DIR)/eco.odb EXTRACT_PREFIX=$(ECO1_DIR)/eco/eco \
		$(FLOW_OPENROAD) flow/extract.tcl > $(ECO1_DIR)/logs/extract_eco.log 2>&1 \
		|| { tail -20 $(ECO1_DIR)/logs/extract_eco.log; exit 1; }
	env FLOW_BUILD_DIR=$(ECO1_DIR) $(FLOW_OPENROAD) flow/eco_check.tcl > $(ECO1_DIR)/logs/eco_check.log 2>&1 \
		|| { grep -h "eco check\|FLW-0060" $(ECO1_DIR)/logs/eco_check.log; exit 1; }
	grep -h "eco check" $(ECO1_DIR)/logs/eco_check.log
	touch $@

$(ECO1_DIR)/final/sabf.odb: $(ECO1_HASH)/final.sha | $(ECO1_DIR)/eco/eco_check.ok
	@mkdir -p $(ECO1_DIR)/final
	$(FLOW_TIME) "eco1 final %e s" env FLOW_BUILD_DIR=$(ECO1_DIR) $(FLOW_OPENROAD) flow/final.tcl > $(ECO1_DIR)/logs/final.log 2>&1 \
		|| { rm -f $@; tail -20 $(ECO1_DIR)/logs/final.log; exit 1; }

$(ECO1_DIR)/final/klayout.lyt: $(ECO1_DIR)/final/sabf.odb
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
		--output $@ --lef-files $(FLOW_LEFS) --reference-dir $(ECO1_DIR)/final \
		--map-files $(FLOW_PLATFORM)/sg13g2.map

$(ECO1_DIR)/final/sabf.gds: $(ECO1_DIR)/final/sabf.odb $(ECO1_DIR)/final/klayout.lyt
	env GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_16x2_.*" klayout -zz -rd design_name=sabf \
		-rd in_def=$(ECO1_DIR)/final/sabf.def -rd in_files="$(FLOW_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(ECO1_DIR)/final/klayout.lyt -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO1_DIR)/logs/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(ECO1_DIR)/logs/gds.log; exit 1; }

# OWN CHECKS ON THE PATCHED DESIGN
.PHONY: eco1-four-state eco1-line-memory-accesses eco1-signoff

eco1-four-state: eco1-sources
	DESIGN_JSON=eco/sabf_eco1.json FOUR_STATE_WORK=$(ECO1_DIR)/checks/four_state scripts/four_state.sh

eco1-line-memory-accesses: eco1-sources
	$(PYTHON) scripts/line_memory_accesses.py --design eco/sabf_eco1.json --work $(ECO1_DIR)/line_memory_accesses

# The except list of the ECO's [frozen] table is written from the placed stage's report. The
# committed copy must be what the stage writes now.
.PHONY: eco1-frozen eco1-frozen-check
eco1-frozen: $(ECO1_DIR)/eco1_placed.odb
	$(PYTHON) flow/eco1_frozen.py $(ECO1_DIR)/reports/eco1_changes.rpt $(ECO1_DIR)/cones/plan.json \
		signoff/sabf_eco1_frozen.toml

eco1-frozen-check: $(ECO1_DIR)/eco1_placed.odb
	$(PYTHON) flow/eco1_frozen.py $(ECO1_DIR)/reports/eco1_changes.rpt $(ECO1_DIR)/cones/plan.json \
		$(ECO1_DIR)/frozen.toml
	cmp $(ECO1_DIR)/frozen.toml signoff/sabf_eco1_frozen.toml

# SIGN-OFF OF THE ECO
# The ECO is built on release 1.0's final database, signed off with its own configuration, and the
# own checks run on its database. Every step runs, and the target fails if any of them failed.
eco1-signoff: eco1
	status=0; \
	$(MAKE) --no-print-directory eco1-frozen-check || status=1; \
	$(SIGNOFF) run signoff/sabf_eco1.toml -j $(SIGNOFF_CORES) --record --out build/signoff/sabf_eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-four-state || status=1; \
	$(MAKE) --no-print-directory eco1-line-memory-accesses || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO1_DIR)/final/sabf.odb SCAN_WORK=$(ECO1_DIR)/checks/scan_shift || status=1; \
	$(PYTHON) scripts/idle_power.py $(ECO1_DIR)/final/sabf.odb --design eco/sabf_eco1.json --work $(ECO1_DIR)/power || status=1; \
	$(MAKE) --no-print-directory clock-gating GATING_DB=$(ECO1_DIR)/final/sabf.odb || status=1; \
	PLACED_DB=$(ECO1_DIR)/final/sabf.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.1
# The same views as for 1.0, written from the ECO's final database into their own folder.
ECO1_VIEWS = VIEWS_DIR=$(ECO1_DIR)/views VIEWS_DB=$(ECO1_DIR)/final/sabf.odb VIEWS_GDS=$(ECO1_DIR)/final/sabf.gds \
	VIEWS_NETLIST=$(ECO1_DIR)/final/sabf.v VIEWS_SPEF=$(ECO1_DIR)/final/sabf_%.spef

.PHONY: eco1-views eco1-views-readback
eco1-views: $(ECO1_DIR)/final/sabf.gds
	$(MAKE) --no-print-directory views $(ECO1_VIEWS)

eco1-views-readback: eco1-views
	$(MAKE) --no-print-directory views-readback $(ECO1_VIEWS) READBACK_DIR=$(ECO1_DIR)/views_readback

# PICTURE
# runs/eco1_changes.png: the ECO's new cells and the wires that changed, over 1.0's cells.
.PHONY: eco1-picture
eco1-picture: $(ECO1_DIR)/final/sabf.odb
	PICTURE_DB=$(ECO1_DIR)/final/sabf.odb PICTURE_START_DB=$(FLOW_DIR)/final/sabf.odb \
		PICTURE_CHANGES=$(ECO1_DIR)/reports/eco1_changes.rpt PICTURE_REROUTED=$(ECO1_DIR)/reports/eco1_rerouted.rpt \
		PICTURE_BOXES=$(ECO1_DIR)/reports/picture_boxes.txt $(FLOW_OPENROAD) flow/eco1_picture.tcl
	$(KLAYOUT_PYTHON) flow/eco1_picture.py $(ECO1_DIR)/reports/picture_boxes.txt runs/eco1_changes.png
