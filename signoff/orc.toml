include = "signoff/orc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orc/1_synth.v"
odb = "build/orc/6_final.odb"
gds = "build/orc/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/orc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/orc_capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S MODES
# The specification budgets functional ports in func and scan ports in shift and capture.
# The test modes still time the functional ports, against test_clk_g0 (taps) and
# test_clk_g3 (stream and ring), and func times the scan ports against core_clk.
[[timing.port]]
name = "ingress_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "egress_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "violation_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement; the RTL has the scan ports with outputs tied low"

# POWER
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# CLOCK-DOMAIN CROSSINGS
# The ring bridge passes one register access at a time with a four-phase handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ring_request", "u_ring_bridge.core_acknowledge"]
reason = "four-phase request and acknowledge of the ring bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge_write", "bridge_address", "bridge_write_data"]
to = ["csr_write", "csr_address", "csr_write_data"]
reason = "access fields held by the ring node while the request is high, loaded in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bridge_read_data", "csr_status"]
to = ["bridge_write_data", "u_ring_node.held_status"]
reason = "read data and status held by the core from its acknowledge until the next request, loaded on the ring side on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset, asserted asynchronously and released through a reset synchronizer in each domain"
