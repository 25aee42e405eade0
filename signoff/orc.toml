include = "signoff/orc.limits.toml"
design = "design.json"
patience = 4

# The build folder of the run: make passes its own with -D build=FOLDER.
[vars]
build = "build/orc"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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
scheme = "synchroniser"
from = ["core_reset_n", "ring_reset_n"]
to = ["u_ring_bridge.u_core_reset_to_ring.first_stage", "u_ring_bridge.u_ring_reset_to_core.first_stage"]
reason = "each domain's synchronized reset, taken by the other half of the ring bridge only through a two-flop synchronizer on that half's clock, assertion included"

[[crossing]]
scheme = "qualified"
from = ["bridge_write", "bridge_address", "bridge_write_data"]
to = ["csr_write", "csr_address", "csr_write_data"]
reason = "access fields held by the ring node while the request is high, loaded in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bridge_read_data", "csr_status", "u_ring_bridge.served"]
reason = "read data, status and the flag that tells an answer from a core reset, held by the core from its acknowledge until the next request, loaded on the ring side on the synchronized acknowledge; the flag also enters the clock gate of the ring side's data register, since an answer of status 01 keeps the request's data"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asserted asynchronously and released through the core domain's reset synchronizer, the only flops it reaches"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset pin, asserted asynchronously and released through the ring domain's reset synchronizer, the only flops it reaches"

# UNREAD INPUTS
# Tap bits that the interface leaves unread; the list is that of the structure check on r11.
[[allow]]
what = "unread_input"
names = ["ingress_header[10]", "ingress_header[11]", "ingress_header[12]", "ingress_header[138]", "ingress_header[139]", "ingress_header[140]"]
reason = "header DW0 [12:10], Attr[0] (No Snoop) and AT, of each lane: not among the fields that the checker reads (Interface, Tap headers)"

[[allow]]
what = "unread_input"
names = ["egress_header[10]", "egress_header[11]", "egress_header[12]", "egress_header[138]", "egress_header[139]", "egress_header[140]"]
reason = "header DW0 [12:10], Attr[0] (No Snoop) and AT, of each lane: not among the fields that the checker reads (Interface, Tap headers)"

[[allow]]
what = "unread_input"
names = ["ingress_header[14]", "ingress_header[15]", "ingress_header[16]", "ingress_header[17]", "ingress_header[18]", "ingress_header[142]", "ingress_header[143]", "ingress_header[144]", "ingress_header[145]", "ingress_header[146]"]
reason = "header DW0 [18:14], Attr[2] (IDO), LN, TH, TD and EP, of each lane: the ordering exemptions read IDO of the passing, egress header only, and the rest is not read (Interface, Tap headers; Specification, Rule check)"

[[allow]]
what = "unread_input"
names = ["egress_header[14]", "egress_header[15]", "egress_header[16]", "egress_header[17]", "egress_header[142]", "egress_header[143]", "egress_header[144]", "egress_header[145]"]
reason = "header DW0 [17:14], LN, TH, TD and EP, of each lane: not among the fields that the checker reads (Interface, Tap headers)"

[[allow]]
what = "unread_input"
names = ["ingress_header[20]", "ingress_header[21]", "ingress_header[22]", "ingress_header[148]", "ingress_header[149]", "ingress_header[150]"]
reason = "header DW0 [22:20], the traffic class, of each lane: not among the fields that the checker reads, so headers of every class are held to one order (Interface, Tap headers)"

[[allow]]
what = "unread_input"
names = ["egress_header[20]", "egress_header[21]", "egress_header[22]", "egress_header[148]", "egress_header[149]", "egress_header[150]"]
reason = "header DW0 [22:20], the traffic class, of each lane: not among the fields that the checker reads, so headers of every class are held to one order (Interface, Tap headers)"

[[allow]]
what = "unread_input"
names = ["ingress_header[64]", "ingress_header[65]", "ingress_header[96]", "ingress_header[97]", "ingress_header[192]", "ingress_header[193]", "ingress_header[224]", "ingress_header[225]"]
reason = "bits [1:0] of header DW2 and DW3 of each lane: the keys take bits [31:2] of the address word only, and a completion's Lower Address is not read (Interface, Tap headers and Records and keys)"

[[allow]]
what = "unread_input"
names = ["egress_header[64]", "egress_header[65]", "egress_header[96]", "egress_header[97]", "egress_header[192]", "egress_header[193]", "egress_header[224]", "egress_header[225]"]
reason = "bits [1:0] of header DW2 and DW3 of each lane: the keys take bits [31:2] of the address word only, and a completion's Lower Address is not read (Interface, Tap headers and Records and keys)"

[[allow]]
what = "unread_input"
names = ["ingress_status[5]", "ingress_status[6]", "ingress_status[7]", "ingress_status[8]", "ingress_status[9]", "ingress_status[10]", "ingress_status[11]", "ingress_status[12]", "ingress_status[13]", "ingress_status[14]", "ingress_status[15]", "ingress_status[21]", "ingress_status[22]", "ingress_status[23]", "ingress_status[24]", "ingress_status[25]", "ingress_status[26]", "ingress_status[27]", "ingress_status[28]", "ingress_status[29]", "ingress_status[30]", "ingress_status[31]"]
reason = "framing status bits [15:5] of each lane, which the interface marks as not read (Interface, Tap headers)"

[[allow]]
what = "unread_input"
names = ["egress_status[5]", "egress_status[6]", "egress_status[7]", "egress_status[8]", "egress_status[9]", "egress_status[10]", "egress_status[11]", "egress_status[12]", "egress_status[13]", "egress_status[14]", "egress_status[15]", "egress_status[21]", "egress_status[22]", "egress_status[23]", "egress_status[24]", "egress_status[25]", "egress_status[26]", "egress_status[27]", "egress_status[28]", "egress_status[29]", "egress_status[30]", "egress_status[31]"]
reason = "framing status bits [15:5] of each lane, which the interface marks as not read (Interface, Tap headers)"

