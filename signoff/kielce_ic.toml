include = ["signoff/kielce_ic.limits.toml", "signoff/kielce_ic.common.toml"]

# A stage's database may stand in while working: -D stage=groute.
[vars]
stage = "final"

[files]
synth = "build/flow/synth/kielce_ic.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

# MODES
# func is the main mode and comes first.

[[mode]]
name = "func"
sdc = ["constraints/kielce_ic.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kielce_ic.shift.sdc"]

# SCAN
# The flow stitches eight chains after global placement. The RTL declares the ports, ties scan_out low and
# leaves scan_in unread, and its clock gates already take scan_en.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain wiring and the lockup latch are added after global placement; the functional mode holds scan_en at 0"

# COMMITTED VIEWS
# views/a0 holds the small text views that make views-text copies from build/views. Each must equal
# the one built from this database.

[[rebuilt]]
committed = "views/a0/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/a0/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/a0/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/a0/*.csv"
built = "build/views/*.csv"
