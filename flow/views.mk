# HAND-OFF VIEWS
VIEWS_DIR ?= build/views
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift
VIEWS_DB ?= $(FLOW_DIR)/final/sabf.odb
VIEWS_GDS ?= $(FLOW_DIR)/final/sabf.gds
VIEWS_NETLIST ?= $(FLOW_DIR)/final/sabf.v
VIEWS_SPEF ?= $(FLOW_DIR)/final/sabf_%.spef
VIEWS_INPUTS = flow/views.tcl flow/settings.tcl $(wildcard flow/settings/*.tcl) $(wildcard flow/constraints/*.sdc)
VIEWS_OPENROAD = env VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_SPEF) VIEW_OUTPUT=$@ $(FLOW_OPENROAD) flow/views.tcl

VIEWS_LIBERTY = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/sabf_%.lib)
VIEWS_PARASITICS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/sabf_%.spef)
VIEWS_CONSTRAINTS = $(VIEWS_MODES:%=$(VIEWS_DIR)/sabf_%.sdc)

.PHONY: views
views: $(VIEWS_DIR)/sabf.gds $(VIEWS_DIR)/sabf.lef $(VIEWS_DIR)/sabf.v $(VIEWS_LIBERTY) $(VIEWS_PARASITICS) \
	$(VIEWS_CONSTRAINTS)

# The final stage writes the netlist and the parasitics beside its database.
$(FLOW_DIR)/final/sabf.v $(VIEWS_CORNERS:%=$(FLOW_DIR)/final/sabf_%.spef): $(FLOW_DIR)/final/sabf.odb

$(VIEWS_DIR)/sabf.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/sabf.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_PARASITICS): $(VIEWS_DIR)/sabf_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/sabf.lef: $(VIEWS_DB) $(VIEWS_INPUTS)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(FLOW_TIME) "views lef %e s" env VIEW=lef $(VIEWS_OPENROAD) > $(FLOW_DIR)/logs/views_lef.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/views_lef.log; exit 1; }

# Each corner is written by its own openroad process, because with several corners loaded the
# timing model takes the slow corner's delays at the fast one.
$(VIEWS_LIBERTY): $(VIEWS_DIR)/sabf_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_INPUTS)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(FLOW_TIME) "views $* %e s" env VIEW=liberty CORNER=$* $(VIEWS_OPENROAD) > $(FLOW_DIR)/logs/views_$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/views_$*.log; exit 1; }

# The constraints are written as the timer resolved them, with the slow and fast parasitics.
$(VIEWS_CONSTRAINTS): $(VIEWS_DIR)/sabf_%.sdc: $(VIEWS_DB) $(subst %,slow_1p08V_125C,$(VIEWS_SPEF)) \
		$(subst %,fast_1p32V_m40C,$(VIEWS_SPEF)) $(VIEWS_INPUTS)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(FLOW_TIME) "views $* sdc %e s" env VIEW=sdc MODE=$* $(VIEWS_OPENROAD) > $(FLOW_DIR)/logs/views_$*_sdc.log 2>&1 \
		|| { rm -f $@; tail -20 $(FLOW_DIR)/logs/views_$*_sdc.log; exit 1; }

# VIEWS READ-BACK
# The LEF and the slow and fast Liberty are read at a small top level and compared with the
# block's own database and parasitics, one openroad session for each side and corner.
READBACK_DIR ?= build/views_readback
READBACK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
READBACK_OPENROAD = env VIEWS_DIR=$(VIEWS_DIR) READBACK_DIR=$(READBACK_DIR) VIEWS_DB=$(VIEWS_DB) \
	VIEWS_SPEF=$(VIEWS_SPEF) $(FLOW_OPENROAD) scripts/views_readback.tcl

.PHONY: views-readback
views-readback: $(VIEWS_DIR)/sabf.lef $(VIEWS_LIBERTY)
	@mkdir -p $(READBACK_DIR)
	status=0; \
	for corner in $(READBACK_CORNERS); do \
		rm -f $(READBACK_DIR)/readback_$$corner.rpt; \
		for side in block top; do \
			READBACK=$$side CORNER=$$corner $(READBACK_OPENROAD) > $(READBACK_DIR)/$${side}_$$corner.log 2>&1 \
				|| { tail -25 $(READBACK_DIR)/$${side}_$$corner.log; status=1; break; }; \
		done; \
		test -f $(READBACK_DIR)/readback_$$corner.rpt && cat $(READBACK_DIR)/readback_$$corner.rpt; \
	done; \
	exit $$status
