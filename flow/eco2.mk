# ECO 2: STREAM STOP AND RESET RESPONSE
# The patches eco/stop_and_reset_*.patch go on release 1.1's sources. Both builds that carry
# release 1.1's function are laid out anew with the mended RTL: the 120 MHz build with release
# 1.0's settings (release 1.3) and the speed grade 133 with the grade's settings (release 1.4).
# Their own settings time the changes that a reset causes through register clear pins.
ECO2_SRC := build/eco2/src
ECO2_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/stop_and_reset_*.patch))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/patched.ok

build/eco2/hash/sources.sha: FORCE
	@mkdir -p build/eco2/hash
	@set -o pipefail; { echo $(ECO2_PATCHES); cat $(ECO2_PATCHES) $(FLOW_RTL) tb/sabf_tb.sv $(wildcard model/*.py) \
		$(wildcard tests/cases/*); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "eco2 sources: inputs changed"; fi

$(ECO2_SRC)/patched.ok: build/eco2/hash/sources.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests $(ECO2_SRC)/
	set -e; for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch; done
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_SRC)/tests/cases
	touch $@

# LAYOUT RUN
# A build laid out anew from a patched copy of the sources (flow/eco3.mk uses it too).
# $(1) target prefix, $(2) build folder, $(3) ORFS design configuration, $(4) settings folder,
# $(5) thread count, $(6) functional SDC of the ECO check, $(7) the grade's settings and constraints,
# $(8) design description, $(9) sign-off configuration, $(10) patched copy of the sources,
# $(11) own checks of the release beyond those of release 1.3 (commands that set status=1 on failure).
define eco2_layout
$(1)_DIR := $(2)
$(1)_HASH := $(2)/hash
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(3) \
	WORK_HOME=$(2)/orfs NUM_CORES=$(5) TMPDIR=/tmp
$(1)_ORFS_RESULTS = $(2)/orfs/results/ihp-sg13g2/sabf/base
$(1)_ORFS_REPORTS = $(2)/orfs/reports/ihp-sg13g2/sabf/base
$(1)_TIME = /usr/bin/time -a -o $(2)/logs/times.txt -f
$(1)_STAGE = env FLOW_BUILD_DIR=$(2) FLOW_SETTINGS=$(4)

$(1)_INPUTS_synth = flow/config.mk $(3) flow/synth.tcl $(7)
$(1)_INPUTS_floorplan = $$(FLOW_INPUTS_floorplan) $(7) $$(wildcard $(4)/common.tcl $(4)/floorplan.tcl)
$(1)_INPUTS_pdn = $$(FLOW_INPUTS_pdn)
$(1)_INPUTS_place = $$(FLOW_INPUTS_place) $$(wildcard $(4)/place.tcl)
$(1)_INPUTS_scan = $$(FLOW_INPUTS_scan)
$(1)_INPUTS_cts = $$(FLOW_INPUTS_cts) $$(wildcard $(4)/cts.tcl)
$(1)_INPUTS_grt = $$(FLOW_INPUTS_grt)
$(1)_INPUTS_route = $$(FLOW_INPUTS_route)
$(1)_INPUTS_extract = $$(FLOW_INPUTS_extract)
$(1)_INPUTS_eco = $$(FLOW_INPUTS_eco) flow/wire_compare.tcl $$(wildcard $(4)/eco.tcl)
$(1)_INPUTS_eco_check = flow/eco_check.tcl flow/review_paths.tcl $(6)
$(1)_INPUTS_final = $$(FLOW_INPUTS_final)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)
$(1)-synth: $(2)/synth/sabf.v
$(1)-floorplan: $(2)/floorplan.odb
$(1)-place: $(2)/place.odb
$(1)-cts: $(2)/cts.odb
$(1)-grt: $(2)/grt.odb
$(1)-route: $(2)/route.odb
$(1)-final: $(2)/final/sabf.odb
$(1): $(2)/final/sabf.gds

$(2)/hash/floorplan.sha: $(2)/hash/synth.sha
$(2)/hash/pdn.sha: $(2)/hash/floorplan.sha
$(2)/hash/place.sha: $(2)/hash/pdn.sha
$(2)/hash/scan.sha: $(2)/hash/place.sha
$(2)/hash/cts.sha: $(2)/hash/scan.sha
$(2)/hash/grt.sha: $(2)/hash/cts.sha
$(2)/hash/route.sha: $(2)/hash/grt.sha
$(2)/hash/extract.sha: $(2)/hash/route.sha
$(2)/hash/eco.sha: $(2)/hash/extract.sha
$(2)/hash/eco_check.sha: $(2)/hash/eco.sha
$(2)/hash/final.sha: $(2)/hash/eco_check.sha

# The synthesis hash reads the patched RTL, which exists once the copy is made.
$(2)/hash/synth.sha: FORCE | $(10)/patched.ok
	@mkdir -p $(2)/hash
	@set -o pipefail; { cat $$($(1)_INPUTS_synth) $$(sort $$(wildcard $(10)/rtl/*.sv)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) synth: inputs changed"; fi

$(2)/hash/%.sha: FORCE
	@mkdir -p $(2)/hash
	@set -o pipefail; { echo $$($(1)_INPUTS_$$*); cat $$($(1)_INPUTS_$$*) $$(filter %.sha,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $$*: inputs changed"; fi

$(2)/synth/sabf.v: $(2)/hash/synth.sha
	@mkdir -p $(2)/logs $(2)/reports $(2)/synth
	rm -f $$($(1)_ORFS_RESULTS)/1_*
	$$($(1)_TIME) "synth %e s" $$($(1)_ORFS) VERILOG_FILES="$$(sort $$(wildcard $(10)/rtl/*.sv))" synth \
		> $(2)/logs/synth.log 2>&1 || { tail -20 $(2)/logs/synth.log; exit 1; }
	cp $$($(1)_ORFS_REPORTS)/synth_stat.txt $(2)/reports/synth_stat.txt
	cp $$($(1)_ORFS_RESULTS)/1_synth.odb $(2)/synth.odb
	cp $$($(1)_ORFS_RESULTS)/1_2_yosys.v $$@

$(2)/floorplan.odb: | $(2)/synth/sabf.v
$(2)/pdn.odb: | $(2)/floorplan.odb
$(2)/place.odb: | $(2)/pdn.odb
$(2)/scan.odb: | $(2)/place.odb
$(2)/cts.odb: | $(2)/scan.odb
$(2)/grt.odb: | $(2)/cts.odb
$(2)/route.odb: | $(2)/grt.odb
$(2)/eco.odb: | $(2)/eco/route_slow_1p08V_125C.spef

$(2)/%.odb: $(2)/hash/%.sha
	@mkdir -p $(2)/logs $(2)/reports
	rm -f $$@
	$$($(1)_TIME) "$$* %e s" $$($(1)_STAGE) FLOW_STAGE=$$* $$(FLOW_OPENROAD) flow/$$*.tcl > $(2)/logs/$$*.log 2>&1 \
		|| { rm -f $$@; tail -20 $(2)/logs/$$*.log; exit 1; }

$(2)/eco/route_slow_1p08V_125C.spef: $(2)/hash/extract.sha | $(2)/route.odb
	@mkdir -p $(2)/logs $(2)/eco
	$$($(1)_TIME) "extract %e s" $$($(1)_STAGE) EXTRACT_DB=$(2)/route.odb EXTRACT_PREFIX=$(2)/eco/route \
		$$(FLOW_OPENROAD) flow/extract.tcl > $(2)/logs/extract.log 2>&1 \
		|| { rm -f $$@; tail -20 $(2)/logs/extract.log; exit 1; }

$(2)/eco/eco_check.ok: $(2)/hash/eco_check.sha | $(2)/eco.odb
	rm -f $$@
	$$($(1)_TIME) "extract eco %e s" $$($(1)_STAGE) EXTRACT_DB=$(2)/eco.odb EXTRACT_PREFIX=$(2)/eco/eco \
		$$(FLOW_OPENROAD) flow/extract.tcl > $(2)/logs/extract_eco.log 2>&1 \
		|| { tail -20 $(2)/logs/extract_eco.log; exit 1; }
	$$($(1)_TIME) "eco check %e s" $$($(1)_STAGE) $$(FLOW_OPENROAD) flow/eco_check.tcl > $(2)/logs/eco_check.log 2>&1 \
		|| { grep -h "eco check\|FLW-0060" $(2)/logs/eco_check.log; exit 1; }
	grep -h "eco check" $(2)/logs/eco_check.log
	touch $$@

$(2)/final/sabf.odb: $(2)/hash/final.sha | $(2)/eco/eco_check.ok
	@mkdir -p $(2)/final
	$$($(1)_TIME) "final %e s" $$($(1)_STAGE) $$(FLOW_OPENROAD) flow/final.tcl > $(2)/logs/final.log 2>&1 \
		|| { rm -f $$@; tail -20 $(2)/logs/final.log; exit 1; }

$(2)/final/klayout.lyt: $(2)/final/sabf.odb
	$$(KLAYOUT_PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(FLOW_PLATFORM)/sg13g2.lyt \
		--output $$@ --lef-files $$(FLOW_LEFS) --reference-dir $(2)/final \
		--map-files $$(FLOW_PLATFORM)/sg13g2.map

$(2)/final/sabf.gds: $(2)/final/sabf.odb $(2)/final/klayout.lyt
	$$($(1)_TIME) "gds %e s" env GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_16x2_.*" klayout -zz -rd design_name=sabf \
		-rd in_def=$(2)/final/sabf.def -rd in_files="$$(FLOW_GDS_IN)" -rd seal_file="" -rd out_file=$$@ \
		-rd tech_file=$(2)/final/klayout.lyt -rd layer_map=$$(FLOW_PLATFORM)/sg13g2.map \
		-r $$(FLOW_HOME)/util/def2stream.py > $(2)/logs/gds.log 2>&1 \
		|| { rm -f $$@; tail -20 $(2)/logs/gds.log; exit 1; }

.PHONY: $(1)-check-floorplan $(1)-classes
$(1)-check-floorplan: $(2)/place.odb
	$$($(1)_STAGE) $$(FLOW_OPENROAD) scripts/check_floorplan.tcl

$(1)-classes: | $(2)/$$(CLASS_STAGE).odb
	$$($(1)_STAGE) CLASS_STAGE=$$(CLASS_STAGE) CLASS_REPORT=$(2)/reports/$$(CLASS_STAGE)_classes.rpt \
		$$(FLOW_OPENROAD) scripts/path_classes.tcl > $(2)/logs/$$(CLASS_STAGE)_classes.log 2>&1 \
		|| { tail -20 $(2)/logs/$$(CLASS_STAGE)_classes.log; exit 1; }
	sed -n '1,/^$$$$/p' $(2)/reports/$$(CLASS_STAGE)_classes.rpt

# OWN CHECKS AND SIGN-OFF
# Every step runs, and the target fails if any of them failed.
.PHONY: $(1)-checks $(1)-signoff
$(1)-checks: $(10)/patched.ok
	status=0; \
	DESIGN_JSON=$(strip $(8)) FOUR_STATE_WORK=$(2)/checks/four_state scripts/four_state.sh || status=1; \
	$$(PYTHON) scripts/line_memory_accesses.py --design $(strip $(8)) --work $(2)/checks/line_memory_accesses || status=1; \
	$$(MAKE) --no-print-directory scan-shift SCAN_DB=$(2)/final/sabf.odb SCAN_WORK=$(2)/checks/scan_shift || status=1; \
	$$($(1)_STAGE) $$(PYTHON) scripts/idle_power.py $(2)/final/sabf.odb --design $(strip $(8)) --work $(2)/checks/power || status=1; \
	$$(MAKE) --no-print-directory clock-gating GATING_DB=$(2)/final/sabf.odb || status=1; \
	$$($(1)_STAGE) PLACED_DB=$(2)/final/sabf.odb $$(FLOW_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$$(MAKE) --no-print-directory $(1)-reset-arcs || status=1; \
	$(11) \
	exit $$$$status

# The changes that a reset causes through clear pins, timed on the final database.
.PHONY: $(1)-reset-arcs
$(1)-reset-arcs: | $(2)/final/sabf.odb
	$$(MAKE) --no-print-directory reset-arcs RESET_ARCS_DB=$(2)/final/sabf.odb RESET_ARCS_SPEF=$(2)/final/sabf_%.spef \
		RESET_ARCS_REPORT=$(2)/reports/reset_arcs.rpt RESET_ARCS_ENV="$$($(1)_STAGE)"

$(1)-signoff: $(1) | $$(FLOW_DIR)/final/sabf.odb
	status=0; \
	$$(SIGNOFF) run $(strip $(9)) -j $$(SIGNOFF_CORES) --record --out build/signoff/$(notdir $(basename $(strip $(9)))) || status=1; \
	$$(MAKE) --no-print-directory $(1)-checks || status=1; \
	exit $$$$status

# Clock latency by sink group, at the clock tree stage (placement parasitics) and on the final
# database (its SPEF files).
.PHONY: $(1)-clock-latency
$(1)-clock-latency: | $(2)/cts.odb $(2)/final/sabf.odb
	$$($(1)_STAGE) CLOCK_DB=$(2)/cts.odb CLOCK_REPORT=$(2)/reports/cts_clock_latency.txt \
		$$(FLOW_OPENROAD) scripts/clock_latency.tcl
	$$($(1)_STAGE) CLOCK_DB=$(2)/final/sabf.odb CLOCK_SPEF_PREFIX=$(2)/final/sabf \
		CLOCK_REPORT=$(2)/reports/final_clock_latency.txt $$(FLOW_OPENROAD) scripts/clock_latency.tcl

# HAND-OFF VIEWS
.PHONY: $(1)-views $(1)-views-readback $(1)-picture $(1)-domain-crossings
$(1)_VIEWS = VIEWS_DIR=$(2)/views VIEWS_DB=$(2)/final/sabf.odb VIEWS_GDS=$(2)/final/sabf.gds \
	VIEWS_NETLIST=$(2)/final/sabf.v VIEWS_SPEF=$(2)/final/sabf_%.spef

$(1)-views: $(2)/final/sabf.gds
	FLOW_SETTINGS=$(4) $$(MAKE) --no-print-directory views $$($(1)_VIEWS)

$(1)-views-readback: $(1)-views
	FLOW_SETTINGS=$(4) $$(MAKE) --no-print-directory views-readback $$($(1)_VIEWS) READBACK_DIR=$(2)/views_readback

$(1)-picture: $(2)/final/sabf.gds
	$$(KLAYOUT_PYTHON) flow/routed_picture.py $$< runs/$(subst -,_,$(1))_routed.png

$(1)-domain-crossings: | $(2)/final/sabf.odb
	$$($(1)_STAGE) CROSSING_DB=$(2)/final/sabf.odb CROSSING_SPEF=$(2)/final/sabf_%.spef \
		$$(FLOW_OPENROAD) scripts/domain_crossings.tcl
endef

# The bench of releases 1.3 and 1.4, with the tests of the mend, on the patched copy.
.PHONY: eco2-bench
eco2-bench: eco2-sources
	$(SIGNOFF) run signoff/sabf_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco2_bench

# The fault of the sign-off configurations builds the patched copy from the faulty RTL.
.PHONY: eco2-line-memory-accesses
eco2-line-memory-accesses: eco2-sources
	$(PYTHON) scripts/line_memory_accesses.py --design eco/sabf_eco2.json --work build/eco2/line_memory_accesses

# RELEASE 1.3 AND RELEASE 1.4
$(eval $(call eco2_layout,eco2,build/eco2,flow/config.mk,flow/eco2/settings,7,flow/constraints/sabf_func.sdc,\
	flow/constraints/sabf_eco2.sdc flow/constraints/reset_arcs.sdc,\
	eco/sabf_eco2.json,signoff/sabf_eco2.toml,$(ECO2_SRC)))
$(eval $(call eco2_layout,s133-eco2,build/s133_eco2,flow/s133/config.mk,flow/s133_eco2/settings,7,\
	flow/constraints/sabf_133_func.sdc flow/constraints/sabf_133_interfaces.sdc,\
	$(S133_CONSTRAINTS) flow/constraints/sabf_133_eco2.sdc flow/constraints/reset_arcs.sdc $(wildcard flow/s133/settings/*.tcl),flow/s133_eco2/sabf_133_eco2.json,signoff/sabf_133_eco2.toml,\
	$(ECO2_SRC)))
