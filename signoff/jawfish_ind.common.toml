[[macro]]
name = "fakeram_256x64"

# TIMING
# The crossings between the clocks are bounded at one core period of the grade. In shift the tester's core_rst_n
# reaches the ring side's core-reset synchronizer through the test bypass, with its 2 ns input budget counted in the
# bound. Each level's modes file gives the longest bound, max_delay_ns.

# PORTS, ALL MODES
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ch_erasure*"]
load_ff = 10

# PORTS, SHIFT MODE
[[timing.port]]
name = ["scan_in*", "core_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["blk_*"]
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ch_*"]
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers: in shift the tester drives both resets on its own clock, and through an at-speed capture it holds them inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_req*"]
reason = "commit request, a level held until the acknowledge returns, into u_shadow.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_shadow.commit_ack*"]
reason = "commit acknowledge, a level that follows the synchronized request, into u_ring.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_shadow.core_status*"]
reason = "sticky status bits, each an independent level, into u_ring.u_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_stage2*"]
reason = "synchronized core reset, a level, into u_ring.u_core_reset_sync for the core reset seen bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_config*", "u_ring.channel_config*"]
reason = "ring-side settings held stable from the commit until the handshake completes; the shadow clock gate opens on the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains; the RTL ties the scan outputs low"
