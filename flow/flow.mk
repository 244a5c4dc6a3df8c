FLOW_DIR := build/flow
FLOW_NUM_CORES ?= 8
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_NUM_CORES) TMPDIR=/tmp
FLOW_ORFS_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/sabf/base
FLOW_ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/ihp-sg13g2/sabf/base
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(wildcard flow/constraints/*.sdc)
FLOW_OPENROAD = env NUM_CORES=$(FLOW_NUM_CORES) openroad -no_init -no_splash -exit
FLOW_TIME = /usr/bin/time -a -o $(FLOW_DIR)/logs/times.txt -f

.PHONY: synth floorplan pdn place ci-place

synth: $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# SYNTHESIS
# ORFS starts from an empty results folder each time, so that only this rule decides what is stale.
$(FLOW_DIR)/synth.odb: $(FLOW_RTL) flow/config.mk flow/synth.tcl
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/synth
	rm -f $(FLOW_ORFS_RESULTS)/1_*
	$(FLOW_TIME) "synth %e s" $(FLOW_ORFS) VERILOG_FILES="$(FLOW_RTL)" synth \
		> $(FLOW_DIR)/logs/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth/sabf.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@

# PHYSICAL STAGES
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.odb
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/%.odb: flow/%.tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $@
	$(FLOW_TIME) "$* %e s" $(FLOW_OPENROAD) flow/$*.tcl > $(FLOW_DIR)/logs/$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/$*.log; exit 1; }

# CONTINUOUS INTEGRATION
ci-place: $(FLOW_DIR)/place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl
