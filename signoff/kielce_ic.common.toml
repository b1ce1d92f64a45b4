design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# RESETS
# Both pins are sampled by plain two-flop synchronizers (ic_reset_sync). The shift mode holds
# scan_en at 1 and is not searched for crossings, so these entries name the functional mode only.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, sampled by the two-flop synchronizer u_core_reset_sync on clk; the SDC bounds it to 1176 ps with no hold check"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, asynchronous, sampled by the two-flop synchronizer u_ring.u_ring_reset_sync on ring_clk; the SDC bounds it to 1176 ps with no hold check"

[[crossing]]
scheme = "reset"
from = ["u_ring.u_ring_reset_sync.rst_n_out"]
modes = ["func"]
reason = "the synchronized ring reset (second stage of u_ring.u_ring_reset_sync, named after its output), taken again into clk by u_ring.u_ring_reset_core_sync to clear the status counters and the snapshot handshake"

# CROSSINGS BETWEEN CLK AND RING_CLK
# The SDC bounds every path between the two clocks to 1176 ps (set_max_delay -ignore_clock_latency)
# and removes only their hold checks.

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ring.u_settings_crossing.request",
  "u_ring.u_settings_crossing.acknowledge",
  "u_ring.u_settings_crossing.settings_needed",
  "u_ring.u_snapshot_crossing.request",
  "u_ring.u_snapshot_crossing.acknowledge",
]
reason = "handshake levels of the settings transfer (request ring_clk to clk, acknowledge and settings-needed clk to ring_clk) and of the counter snapshot (request clk to ring_clk, acknowledge ring_clk to clk), each into its own ic_sync"

[[crossing]]
scheme = "qualified"
from = [
  "u_ring.u_settings_crossing.held_settings",
  "u_ring.u_snapshot_crossing.held_counters",
]
reason = "held registers that stay unchanged until the transfer is acknowledged; the destination loads them through a clock gate whose enable follows the synchronized request (core_settings behind u_core_gate, snapshot behind u_snapshot_gate)"

# SCAN LOCKUP LATCH

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "the lockup latch (DLLx1, open while clk is low) between the last clk register and the ring registers of their shared scan chain; the stitching step names it scan_lockup"

# CONSTANT OUTPUTS
# Found by the structure check on a trial synthesis of the RTL, not by the SDC.

[[allow]]
what = "constant_output"
names = ["l2_a_address[0]", "l2_a_address[1]", "l2_a_address[2]", "l2_a_address[3]"]
reason = "an L2 request addresses a 16-byte sector, so the four low address bits are always zero"

# MACRO PINS
# None needed. The SRAM views allow 227 ps of input transition and 500 fF on their outputs, which
# every cell meets inside the data-net limit of either revision (160 ps in A0, 120 ps in B0) and the
# 100 ps on clock nets.
