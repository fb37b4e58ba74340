# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/mocoa_rsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mocoa_rsb_shift.sdc"]

# PORTS
# Every input is driven by a BUFx2 of the neighbouring block, and every output sees 10 fF, about 50 um of wire
# and a few gates of that block.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The functional ports still reach registers and pins while the chains shift. They are held to half the scan period.
[[timing.port]]
name = ["axi_*", "fail_*", "ring_in_*", "ring_out_*", "throttle"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The tester drives and strobes the chains at half the scan period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In functional mode the scan ports carry nothing and are timed as core ports with a fifth of the period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request$*", "u_config_sync.acknowledge$*"]
reason = "request and acknowledge levels of the configuration handshake, each into an rsb_sync of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fail_log.write_gray[*", "u_fail_log.read_gray[*"]
reason = "Gray-coded pointers of the fail log, one bit changes per step, into rsb_sync of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.second_stage$*", "u_ring_reset.u_sync.second_stage$*"]
reason = "synchronized reset of one domain, seen by the other through rsb_sync for clearing the log pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.ready_for_commands"]
reason = "the core's ready flag, a level that a core reset clears and a handshake sets again, read on the ring side as CORE_READY through rsb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.payload_*"]
reason = "command and window held still while the request is open, taken by the core once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot_*"]
reason = "status snapshot held still until the next request, taken on the ring side once the acknowledge has passed its synchronizer"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first global placement; the RTL ties scan_out low"

# POWER
# The block is fed over its supply pins, which are the M8 straps of its grid. The top joins them from M9.
[power]
mode = "func"

[routing]
top_supply_layer = "M8"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the ring tree to the core tree; transparent while its clock is low, so the hop keeps half a cycle of hold in shift"
