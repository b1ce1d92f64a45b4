include = ["signoff/kielce_ic.limits.toml", "signoff/kielce_ic.common.toml"]
name = "kielce_ic_b0"

# B0 is proved equal to A0's final netlist as the hand-off views write it, without taps, decaps and
# fill. The finishing stage writes the same netlist beside final.odb.
[files]
synth = "build/views/kielce_ic.v"
odb = "build/b0/final.odb"
gds = "build/b0/final.gds"

# MODES
# A0's constraints with B0's hold uncertainty and data-net transition limit.

[[mode]]
name = "func"
sdc = ["constraints/kielce_ic_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kielce_ic_b0.shift.sdc"]

# FROZEN A0
# placement is left out. The ECO takes out A0's fill and fills again, and a resized cell that no
# longer fits its sites is legalized to free ones, while placement fails on any start cell moved
# or removed, fill included. make check-b0 counts the moved cells against the 4% instead, and holds
# the macros, flops, latches and clock tree in place.

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# SCAN
# A0's final netlist already holds the chains, the lockup latch and the scan ports, so equiv compares
# the scan logic too. rtl compares the functional mode alone, with scan_en held at 0.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops, chain wiring and the lockup latch are added to A0 after global placement and are in the A0 netlist that equiv reads; the RTL has none of them, so rtl holds scan_en at 0"

# COMMITTED VIEWS
# views/b0 holds the small text views that make views-text copies from build/b0/views. Each must
# equal the one built from B0's database.

[[rebuilt]]
committed = "views/b0/*.lef"
built = "build/b0/views/*.lef"

[[rebuilt]]
committed = "views/b0/*.lib"
built = "build/b0/views/*.lib"

[[rebuilt]]
committed = "views/b0/*.sdc"
built = "build/b0/views/*.sdc"

[[rebuilt]]
committed = "views/b0/*.csv"
built = "build/b0/views/*.csv"
