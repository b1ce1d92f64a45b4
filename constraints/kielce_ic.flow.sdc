# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] kielce_ic.func.sdc]

# SCAN PORTS FOR THE FLOW
# The functional mode holds scan_en and scan_in at 0, and placement, tree and routing repair skip a
# constant net: the scan enable of every flop and clock gate then went unbuffered after global
# routing (138 pins over the 160 ps limit at SS in the first whole sign-off run), and the chain
# inputs got no hold repair (scan_in[3] missed hold by 42 ps in shift mode). The flow frees both.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports

# scan_en is constant in both modes that sign-off times: 0 in func, 1 in shift. It changes only
# between patterns, with the shift clock, so its paths are held to a settle budget of their own
# rather than to the functional period. Every scan flop and clock gate must see the change within
# 2 ns at SS, counted from the port with clock latency left out, and the tester waits that long
# before the next clock edge. The minimum delay of one functional period keeps hold repair off the
# enable: given the shift mode's minimum of 0 in run r4, hold repair delayed the enable of every flop
# (about 3,000 hold buffers).
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 1176 [get_ports scan_en]
set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_en]

# The chain inputs get the shift mode's minimum delay of 0, so hold repair covers them. Their
# maximum of 0 is met with room at the functional period; shift mode times them at 10 ns.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 0 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
