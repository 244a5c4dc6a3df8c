include = "signoff/sabf_133.limits.toml"
design = "eco/sabf_133_eco3.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 4
name = "sabf_133_eco3"

# Release 1.4's sources with the output stage reduced to its output register, synthesized at the
# grade's periods and laid out anew with release 1.4's settings (release 1.6). The layout is the
# final database unless a run names an earlier stage (-D stage=grt).
[vars]
stage = "final/sabf"

[files]
synth = "build/s133_eco3/synth/sabf.v"
odb = "build/s133_eco3/$stage.odb"
gds = "build/s133_eco3/final/sabf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/sabf_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sabf_133_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and scan_mode low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "with scan_en free the reset pins still reach their synchronizers' first stage, while scan_mode holds the synchronizers' outputs inactive"

[[crossing]]
scheme = "static"
from = ["adc_sample_a", "adc_sample_b", "adc_valid", "adc_marker", "line_tready", "axi_awvalid", "axi_awaddr", "axi_wvalid", "axi_wdata", "axi_bready", "axi_arvalid", "axi_araddr", "axi_rready"]
modes = ["shift"]
reason = "the tester holds the functional inputs still in shift mode; with scan_en free a capture cycle takes them into their registers, and their paths are bounded by one shift period (axi_wstrb is read by nothing)"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every write is a whole word and address bits 1 and 0 are ignored, as the interface note states"

# POWER
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# FAULTS
# As for releases 1.1 and 1.3: the line-memory enable stuck at 1 shows at no port. The patched copy is
# made again from the faulty RTL, and the own access count on it must fail.
[[fault]]
name = "line_memory_enable_stuck"
patch = "tests/faults/line_memory_enable_stuck.patch"
build = "make eco3-sources"
command = "make eco3-line-memory-accesses"
says = "LINE MEMORY ACCESS FAIL"

# Release 1.3's output stage: its skid register is never loaded, so the bench leaves the branches
# that load and read it unreached, and the own coverage of the output stage must fail.
[[fault]]
name = "output_register_mend_missing"
patch = "tests/faults/output_register_mend_missing.patch"
build = "make eco3-sources"
command = "make eco3-output-stage-coverage OUTPUT_COVERAGE_DESIGN=eco/sabf_133_eco3.json"
says = "UNIT COVERAGE FAIL"

# FOOTPRINT
# The grade is implemented anew inside the chip's floorplan of the block, so its pins, their order
# and the outline must be release 1.1's, which are release 1.0's.
[frozen]
start = "build/flow/final/sabf.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the chip's floorplan keeps the block's footprint for the faster speed grade"
