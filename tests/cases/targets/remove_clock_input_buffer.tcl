read_db $::env(TARGETS_GOOD_DB)
set block [ord::get_db_block]

# CLOCK INPUT BUFFER OF CLK
# Its loads go back onto the port's own net, so that the port's driver reaches the tree again.
set buffer [$block findInst clk_input]
if {$buffer eq "NULL"} {
  error "no clock input buffer clk_input in $::env(TARGETS_GOOD_DB)"
}
set port_net [[$buffer findITerm A] getNet]
set buffered_net [[$buffer findITerm Y] getNet]
if {$port_net eq "NULL" || $buffered_net eq "NULL" || [llength [$port_net getBTerms]] == 0} {
  error "clk_input is not between the clk port and the tree"
}
set loads {}
foreach iterm [$buffered_net getITerms] {
  if {[$iterm getInst] ne $buffer} {
    lappend loads $iterm
  }
}
odb::dbInst_destroy $buffer
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy $buffered_net

write_db $::env(TARGETS_BAD_DB)
puts "removed clock input buffer clk_input, [llength $loads] loads on the clk port net"
