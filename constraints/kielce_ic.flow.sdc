# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] kielce_ic.func.sdc]

# SCAN PORTS FOR THE FLOW
# The functional mode holds scan_en and scan_in at 0, and placement, tree and routing repair skip a
# constant net: the scan enable of every flop and clock gate then went unbuffered after global
# routing (138 pins over the 160 ps limit at SS in the first whole sign-off run), and the chain
# inputs got no hold repair (scan_in[3] missed hold by 42 ps in shift mode). The flow frees both and
# gives them the shift mode's minimum delay of 0, so hold repair covers the chain inputs. The
# maximum of 0 only keeps the enable's buffering short; shift mode times these paths at 10 ns.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports
set_input_delay {*}$core_outside -max 0 $scan_ports
set_input_delay {*}$core_outside -min 0 $scan_ports
