include = ["signoff/tree_verifier.limits.toml", "signoff/bumps.toml"]
design = "repair/tree_verifier_repair1.json"
patience = 3

[vars]
build = "build/tree_verifier_repair1"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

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
