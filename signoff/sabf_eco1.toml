include = ["signoff/sabf.limits.toml", "signoff/sabf_eco1_frozen.toml"]
design = "eco/sabf_eco1.json"
related_clocks = [["clk", "cfg_clk"]]
patience = 4
name = "sabf_eco1"

# The patched RTL's own synthesis is the reference for equivalence. The layout is ECO 1 on release
# 1.0's final database.
[files]
synth = "build/eco1/synth/sabf.v"
odb = "build/eco1/final/sabf.odb"
gds = "build/eco1/final/sabf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/sabf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sabf_shift.sdc"]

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
# As for release 1.0: the line-memory enable stuck at 1 shows at no port. The patched copy is made
# again from the faulty RTL, and the own access count on it must fail.
[[fault]]
name = "line_memory_enable_stuck"
patch = "tests/faults/line_memory_enable_stuck.patch"
build = "make eco1-sources"
command = "make eco1-line-memory-accesses"
says = "LINE MEMORY ACCESS FAIL"

# FROZEN
# Pins, their order, the outline, the place of every cell and the clock tree of release 1.0 stay.
# What the ECO removes and the new clock sinks are listed in the generated part.
[frozen]
start = "build/flow/final/sabf.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.0 is handed off and its LEF is in the chip's floorplan"

# ECO GOALS
# From the patch: 400 cone cells, 33 registers and 2 gate copies, 435 cells, with a quarter more
# for the repairs' buffers. No cell of 1.0 moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 544

# The placed stage changes the pins of 1,096 nets (build/eco1/reports/eco1_changes.rpt), and the 594
# gates that it removes take 250 routed nets of 1.0 with them (run eco1-m, counted against 1.0's
# final database). The router may move as many neighbours again to clear the violations that the
# new cells and wires leave: 2 x 1,346.
[[goal]]
figure = "nets_rerouted"
max = 2692
