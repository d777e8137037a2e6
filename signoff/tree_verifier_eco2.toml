include = ["signoff/tree_verifier_v2.limits.toml", "v2/bumps.toml"]
design = "eco/tree_verifier_eco2.json"
patience = 3

[vars]
build = "build/tree_verifier_eco2"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# ECO 2 on release 2.0
# Metal only: every cell of 2.0, its place and the fill stay, and the wires,
# vias and fill above M5 too. The overrun register is spare_13_flop, which
# keeps its name.

[frozen]
start = "build/tree_verifier_v2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "ECO 2 is made of 2.0's spare cells and routed on M2 to M5 only"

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

# Power-virus window of the workload run

[power]
workload = "+test=workload +engines=3"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Figures of the ECO
# Bounds from the patch list in runs/26_eco2_overrun.rst: no cell added,
# removed, resized or moved. Rerouted: the 14 nets of 2.0 whose pins the
# patch changes and the 10 nets that it adds; the trial run rerouted no
# neighbour.

[[goal]]
figure = "cells_added"
max = 0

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
max = 24
