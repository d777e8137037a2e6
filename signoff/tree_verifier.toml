include = "signoff/tree_verifier.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tree_verifier/synth.v"
def = "build/tree_verifier/final.def"
gds = "build/tree_verifier/final.gds"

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
workload = "test=workload +engines=3"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
