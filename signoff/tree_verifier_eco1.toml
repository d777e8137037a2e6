include = ["signoff/tree_verifier.limits.toml", "signoff/bumps.toml"]
design = "eco/tree_verifier_eco1.json"
patience = 3

[vars]
build = "build/tree_verifier_eco1"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# ECO 1 on release 1.0

[frozen]
# The frozen check leaves fill cells out of every figure and fails an except
# name that matches no change, so the window's fill is not listed here. The
# ECO stage itself checks that new fill lies only in the window
# (reports/eco1/fill_added.txt).
start = "build/tree_verifier/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers.lock$_SDFFE_PP0P_"]
reason = "the lock flop of ECO 1 is a new sink of clknet_leaf_277_clk_core, beside the enable register; the patch removes no cell"

# Structure

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only HTRANS[1] (a transfer) is read"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset pin reaches only the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.core_flag", "u_bridge.fabric_flag"]
reason = "four-phase request and acknowledge of the register bridge, and each side's in-reset flag, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_address", "u_bridge.held_wdata"]
reason = "held by the fabric side from before the request rises until the acknowledge returns; the core side loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_rdata", "u_bridge.held_error"]
reason = "held by the core side from before the acknowledge rises until the request falls; the fabric side loads them on its synchronized acknowledge"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own behavioural models (the kit ships none with these pins)

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL declares the ports and ties scan_out low"

# Figures of the ECO
# Bounds from the patch list in runs/19_eco1_configuration_lock.rst. Added:
# the five cells of the patch and the two hold buffers that its repair put
# on the lock flop's scan input. Rerouted: the 15 nets whose pins the patch
# changes, the 2 nets of the hold buffers, and the 8 neighbouring nets that
# the detailed router ripped up and routed again beside them.

[[goal]]
figure = "cells_added"
min = 5
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25

# Power-virus window of the workload run

[power]
workload = "+test=workload +engines=3"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
