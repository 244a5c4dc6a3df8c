export DESIGN_NAME = sabf
export DESIGN_NICKNAME = sabf
export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/constraints/sabf.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# CORNERS
# Logic is mapped against the slow corner, where setup is closed.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
