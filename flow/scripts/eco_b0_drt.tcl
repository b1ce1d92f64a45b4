# ONE DETAILED ROUTE OF A B0 ROUND, IN A SESSION OF ITS OWN
# The router reads the design from the database at its first call in a session and keeps it. A
# later call in the same session does not see wires destroyed in the database since, and after an
# attempt that stopped on DRT-1231 the next two attempts ended with the same 404 markers, although
# the wires of 17,225 nets around them had been destroyed (run r13's B0). A new session of the
# router on the database those attempts wrote found no marker. Each attempt therefore reads the
# database that the B0 stage writes for it, routes once and writes the result, which the stage
# reads back (flow/scripts/eco_b0_route.tcl). A route that stops writes nothing, and this session
# exits with 2 after the router's message, which names the pins of a DRT-1231.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(B0_DRT_IN)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {[catch {detailed_route -output_drc $::env(B0_DRT_REPORT) -verbose 1 {*}$::env(B0_DRT_OPTIONS)} message]} {
  puts "eco_b0_drt: detailed route stopped: $message"
  exit 2
}
write_db $::env(B0_DRT_OUT)
puts "eco_b0_drt: $::env(B0_DRT_OUT) written"
