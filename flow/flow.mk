FLOW_DIR := build/flow
FLOW_NUM_CORES := 8
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_NUM_CORES) TMPDIR=/tmp
FLOW_ORFS_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/sabf/base
FLOW_ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/ihp-sg13g2/sabf/base
FLOW_OPENROAD = openroad -no_init -no_splash -exit
FLOW_TIME = /usr/bin/time -a -o $(FLOW_DIR)/logs/times.txt -f

.PHONY: synth floorplan pdn place ci-place flow-hashes FORCE

synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates. Each stage's hash
# covers its own script and settings and the hash of the stage before it, so a change reaches
# every later stage, and a new checkout with build/ kept redoes nothing.
FLOW_HASH = $(FLOW_DIR)/hash
FLOW_INPUTS_synth = $(FLOW_RTL) flow/config.mk flow/synth.tcl
FLOW_INPUTS_floorplan = flow/floorplan.tcl flow/common.tcl flow/settings.tcl flow/settings/common.tcl \
	flow/settings/floorplan.tcl flow/constraints/sabf.sdc flow/constraints/sabf_clocks.sdc \
	flow/constraints/sabf_interfaces.sdc
FLOW_INPUTS_pdn = flow/pdn.tcl flow/settings/pdn.tcl
FLOW_INPUTS_place = flow/place.tcl flow/tie_share.tcl flow/settings/place.tcl
FLOW_INPUTS_scan = flow/scan.tcl flow/settings/scan.tcl
FLOW_INPUTS_cts = flow/cts.tcl flow/settings/cts.tcl
FLOW_INPUTS_grt = flow/grt.tcl flow/settings/grt.tcl
FLOW_INPUTS_route = flow/route.tcl flow/settings/route.tcl
FLOW_INPUTS_extract = flow/extract.tcl
FLOW_INPUTS_eco = flow/eco.tcl flow/settings/eco.tcl
FLOW_INPUTS_eco_check = flow/eco_check.tcl flow/review_paths.tcl flow/constraints/sabf_func.sdc
FLOW_INPUTS_final = flow/final.tcl

$(FLOW_HASH)/floorplan.sha: $(FLOW_HASH)/synth.sha
$(FLOW_HASH)/pdn.sha: $(FLOW_HASH)/floorplan.sha
$(FLOW_HASH)/place.sha: $(FLOW_HASH)/pdn.sha
$(FLOW_HASH)/scan.sha: $(FLOW_HASH)/place.sha
$(FLOW_HASH)/cts.sha: $(FLOW_HASH)/scan.sha
$(FLOW_HASH)/grt.sha: $(FLOW_HASH)/cts.sha
$(FLOW_HASH)/route.sha: $(FLOW_HASH)/grt.sha
$(FLOW_HASH)/extract.sha: $(FLOW_HASH)/route.sha
$(FLOW_HASH)/eco.sha: $(FLOW_HASH)/extract.sha
$(FLOW_HASH)/eco_check.sha: $(FLOW_HASH)/eco.sha
$(FLOW_HASH)/final.sha: $(FLOW_HASH)/eco_check.sha

$(FLOW_HASH)/%.sha: FORCE
	@mkdir -p $(FLOW_HASH)
	@set -o pipefail; { echo $(FLOW_INPUTS_$*); cat $(FLOW_INPUTS_$*) $(filter %.sha,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

flow-hashes: $(FLOW_HASH)/final.sha

# SYNTHESIS
# ORFS starts from an empty results folder each time, so that only this rule decides what is stale.
$(FLOW_DIR)/synth.odb: $(FLOW_HASH)/synth.sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/synth
	rm -f $(FLOW_ORFS_RESULTS)/1_*
	$(FLOW_TIME) "synth %e s" $(FLOW_ORFS) VERILOG_FILES="$(FLOW_RTL)" synth \
		> $(FLOW_DIR)/logs/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth/sabf.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@

# PHYSICAL STAGES
# The stage before is an order-only prerequisite: its hash, inside this stage's own, decides.
$(FLOW_DIR)/floorplan.odb: | $(FLOW_DIR)/synth.odb
$(FLOW_DIR)/pdn.odb: | $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/place.odb: | $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/%.odb: $(FLOW_HASH)/%.sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $@
	$(FLOW_TIME) "$* %e s" env FLOW_STAGE=$* $(FLOW_OPENROAD) flow/$*.tcl > $(FLOW_DIR)/logs/$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/$*.log; exit 1; }

# CONTINUOUS INTEGRATION
ci-place: $(FLOW_DIR)/place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# SCAN, CLOCK TREE AND GLOBAL ROUTE
.PHONY: scan cts grt congestion-picture

scan: $(FLOW_DIR)/scan.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb

$(FLOW_DIR)/scan.odb: | $(FLOW_DIR)/place.odb
$(FLOW_DIR)/cts.odb: | $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/grt.odb: | $(FLOW_DIR)/cts.odb

# The congestion map in runs/ is drawn from the global router's gcell usage.
congestion-picture: $(FLOW_DIR)/grt.odb
	$(KLAYOUT_PYTHON) flow/congestion.py $(FLOW_DIR)/reports/grt_congestion.txt runs/grt_congestion.png

# DETAILED ROUTE, ECO AND FINAL VIEWS
.PHONY: route eco final gds

route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final/sabf.odb
gds: $(FLOW_DIR)/final/sabf.gds

$(FLOW_DIR)/route.odb: | $(FLOW_DIR)/grt.odb

# The ECO repairs the routed database against its own extracted parasitics at both corners.
$(FLOW_DIR)/eco/route_slow_1p08V_125C.spef: $(FLOW_HASH)/extract.sha | $(FLOW_DIR)/route.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/eco
	$(FLOW_TIME) "extract %e s" env EXTRACT_DB=$(FLOW_DIR)/route.odb EXTRACT_PREFIX=$(FLOW_DIR)/eco/route \
		$(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_DIR)/logs/extract.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/extract.log; exit 1; }

$(FLOW_DIR)/eco.odb: | $(FLOW_DIR)/eco/route_slow_1p08V_125C.spef

# The ECO's result is extracted again and must meet every slew, capacitance, fanout, setup and hold
# limit before the final views are written.
$(FLOW_DIR)/eco/eco_check.ok: $(FLOW_HASH)/eco_check.sha | $(FLOW_DIR)/eco.odb
	rm -f $@
	$(FLOW_TIME) "extract eco %e s" env EXTRACT_DB=$(FLOW_DIR)/eco.odb EXTRACT_PREFIX=$(FLOW_DIR)/eco/eco \
		$(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_DIR)/logs/extract_eco.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/extract_eco.log; exit 1; }
	$(FLOW_TIME) "eco check %e s" $(FLOW_OPENROAD) flow/eco_check.tcl > $(FLOW_DIR)/logs/eco_check.log 2>&1 \
		|| { grep -h "eco check\|FLW-0060" $(FLOW_DIR)/logs/eco_check.log; exit 1; }
	grep -h "eco check" $(FLOW_DIR)/logs/eco_check.log
	touch $@

$(FLOW_DIR)/final/sabf.odb: $(FLOW_HASH)/final.sha | $(FLOW_DIR)/eco/eco_check.ok
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/final
	$(FLOW_TIME) "final %e s" $(FLOW_OPENROAD) flow/final.tcl > $(FLOW_DIR)/logs/final.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/final.log; exit 1; }

# The GDS is streamed by KLayout from the final DEF, with the kit's cell and SRAM layouts merged in.
# The SRAM layouts hold a few empty bit-kit cells of their own, which the merge is told to accept.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(FLOW_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(FLOW_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
FLOW_GDS_IN = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds \
	$(FLOW_SRAM)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(FLOW_SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(FLOW_DIR)/final/klayout.lyt: $(FLOW_DIR)/final/sabf.odb
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
		--output $@ --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR)/final \
		--map-files $(FLOW_PLATFORM)/sg13g2.map

$(FLOW_DIR)/final/sabf.gds: $(FLOW_DIR)/final/sabf.odb $(FLOW_DIR)/final/klayout.lyt
	$(FLOW_TIME) "gds %e s" env GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_16x2_.*" klayout -zz -rd design_name=sabf -rd in_def=$(FLOW_DIR)/final/sabf.def \
		-rd in_files="$(FLOW_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW_DIR)/final/klayout.lyt -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
