# ECO 3: OUTPUT REGISTER
# The patches eco/output_register_*.patch go on release 1.3's patched sources: the output stage
# keeps its output register alone. Both delivered builds are laid out anew with the settings of
# releases 1.3 and 1.4: the 120 MHz build (release 1.5) and the speed grade 133 (release 1.6).
ECO3_SRC := build/eco3/src
ECO3_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/output_register_*.patch))

.PHONY: eco3-sources
eco3-sources: $(ECO3_SRC)/patched.ok

build/eco3/hash/sources.sha: FORCE
	@mkdir -p build/eco3/hash
	@set -o pipefail; { echo $(ECO3_PATCHES); cat $(ECO3_PATCHES) $(FLOW_RTL) tb/sabf_tb.sv $(wildcard model/*.py) \
		$(wildcard tests/cases/*); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "eco3 sources: inputs changed"; fi

$(ECO3_SRC)/patched.ok: build/eco3/hash/sources.sha
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl tb model tests $(ECO3_SRC)/
	set -e; for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch; done
	$(PYTHON) $(ECO3_SRC)/model/gen_cases.py --out $(ECO3_SRC)/tests/cases
	touch $@

# The bench of releases 1.5 and 1.6 on the patched copy.
.PHONY: eco3-bench
eco3-bench: eco3-sources
	$(SIGNOFF) run signoff/sabf_eco3.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco3_bench

# Every line and branch of the output stage reached over all runs of the bench (each must pass).
# OUTPUT_COVERAGE_DESIGN names another design description, such as release 1.3's.
OUTPUT_COVERAGE_DESIGN ?= eco/sabf_eco3.json
OUTPUT_COVERAGE_WORK ?= build/eco3/output_stage_coverage
.PHONY: eco3-output-stage-coverage
eco3-output-stage-coverage: eco3-sources
	$(PYTHON) scripts/unit_coverage.py --design $(OUTPUT_COVERAGE_DESIGN) --module sabf_output_stage \
		--work $(OUTPUT_COVERAGE_WORK)

# The fault of the sign-off configurations builds the patched copy from the faulty RTL.
.PHONY: eco3-line-memory-accesses
eco3-line-memory-accesses: eco3-sources
	$(PYTHON) scripts/line_memory_accesses.py --design eco/sabf_eco3.json --work build/eco3/line_memory_accesses

# RELEASE 1.5 AND RELEASE 1.6
# Own checks as for releases 1.3 and 1.4, and the output stage's coverage at the build's periods.
ECO3_CHECKS = $(MAKE) --no-print-directory eco3-output-stage-coverage OUTPUT_COVERAGE_WORK=build/eco3/checks/output_stage_coverage \
	|| status=1;
S133_ECO3_CHECKS = $(MAKE) --no-print-directory eco3-output-stage-coverage OUTPUT_COVERAGE_DESIGN=eco/sabf_133_eco3.json \
	OUTPUT_COVERAGE_WORK=build/s133_eco3/checks/output_stage_coverage || status=1;
$(eval $(call eco2_layout,eco3,build/eco3,flow/config.mk,flow/eco2/settings,7,flow/constraints/sabf_func.sdc,\
	flow/constraints/sabf_eco2.sdc flow/constraints/reset_arcs.sdc,\
	eco/sabf_eco3.json,signoff/sabf_eco3.toml,$(ECO3_SRC),$(ECO3_CHECKS)))
$(eval $(call eco2_layout,s133-eco3,build/s133_eco3,flow/s133/config.mk,flow/s133_eco2/settings,7,\
	flow/constraints/sabf_133_func.sdc flow/constraints/sabf_133_interfaces.sdc,\
	$(S133_CONSTRAINTS) flow/constraints/sabf_133_eco2.sdc flow/constraints/reset_arcs.sdc $(wildcard flow/s133/settings/*.tcl),eco/sabf_133_eco3.json,signoff/sabf_133_eco3.toml,\
	$(ECO3_SRC),$(S133_ECO3_CHECKS)))
