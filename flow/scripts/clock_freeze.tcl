# CLOCK WIRING HELD THROUGH A ROUTE
# The detailed router rips up and reroutes any regular net that stands in the way of a repair, clock
# nets too, and it takes neither dont-touch nor FIXED wiring as a bar. It leaves special nets alone,
# and reads their special wires as fixed shapes. Before a route, each clock net is therefore made
# special, with a special wire that copies every shape of its wire in a reference block (A0's):
# segments and patches as rectangles, whose ends the router takes as they are, and vias at their
# points. After the route the special wires are destroyed, the nets are made regular again, and
# each gets a copy of its reference wire, since this session's own wire may have been reordered by
# an extraction since it was read.

# Every shape of a net's regular wire, sorted: each segment as its layer and rectangle, each via as
# its name and point, and each patch as its layer and rectangle.
proc clock_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind tech_via
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind via
        }
        lappend shapes [list $kind [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  # Patches: the wire decoder gives each one's layer and point, and the wire's codes its rectangle
  # relative to that point (a code of 14, whose value and the next three are the offsets), which
  # the decoder does not give in Tcl. The two must count the same patches.
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  set patch 0
  while {1} {
    set code [$decoder next]
    if {$code == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$code in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$code in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$code == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$code == $::odb::dbWireDecoder_RECT} {
      if {[llength $point] != 2 || $patch >= [llength $offsets]} {
        error "clock_freeze: a patch of [$net getName] has no point or no offsets"
      }
      lassign $point x y
      lassign [lindex $offsets $patch] left bottom right top
      lappend shapes [list patch [$layer getName] [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}]]
      incr patch
    }
  }
  if {$patch != [llength $offsets]} {
    error "clock_freeze: [$net getName] has [llength $offsets] patches in its codes and $patch in its decoder"
  }
  return [lsort $shapes]
}

set ::clock_freeze_guides [dict create]

# The router's pin access for the instances of special nets is not written back consistently: with
# the clock nets special, the route itself ended clean, and the router then stopped with a
# segmentation fault while it wrote the access points back (dbITerm::setAccessPoint, on A0's
# database). Every instance's pin access is therefore cleared before a route, so that the router
# computes all of it again, as on a placed block; no shape changes. A0's finished database holds no
# access point (flow/scripts/eco_pin_access.tcl), so the first clearing finds none; later ones
# clear what B0's own routes computed. The order of the clearing is in flow/scripts/pin_access.tcl.
source [file dirname [info script]]/pin_access.tcl

# Makes each clock net special, with a special wire of the shapes of its namesake in the reference
# block, and returns how many it made.
proc freeze_clock_nets {clock_nets reference} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set frozen 0
  dict for {name net} $clock_nets {
    if {[$net isSpecial]} {
      error "clock_freeze: clock net $name is special already"
    }
    set source [$reference findNet $name]
    if {$source eq "NULL"} {
      error "clock_freeze: clock net $name is not in the reference block"
    }
    set shapes [clock_wire_shapes $source]
    if {[llength $shapes] == 0} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      set kind [lindex $shape 0]
      if {$kind eq "tech_via"} {
        lassign $shape kind via_name x y
        odb::dbSBox_create $swire [$tech findVia $via_name] $x $y STRIPE
      } elseif {$kind eq "via"} {
        lassign $shape kind via_name x y
        odb::dbSBox_create $swire [$block findVia $via_name] $x $y STRIPE
      } else {
        # The router reads a rectangle as a centre line and a width, and stops on one whose sides
        # are both odd unless it is told the direction.
        lassign $shape kind layer_name x1 y1 x2 y2
        set direction $::odb::dbSBox_UNDEFINED
        if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
          set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        }
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE $direction
      }
    }
    # The router checks the guides of every net against its pins, which a special net has not, so
    # the clock nets' guides are kept aside until the route is done.
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::clock_freeze_guides $name $guides
    $net clearGuides
    $net setSpecial
    incr frozen
  }
  lassign [clear_pin_access] masters slots removed
  puts "clock_freeze: pin access cleared on $masters masters ($slots slots), $removed access points removed"
  return $frozen
}

# Makes the clock nets regular again, without their special wires, each with a copy of its
# namesake's wire in the reference block, and returns how many differ from it in any shape.
proc thaw_clock_nets {clock_nets reference} {
  set differ 0
  dict for {name net} $clock_nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set source [[$reference findNet $name] getWire]
    if {$source ne "NULL"} {
      [odb::dbWire_create $net] append $source
    }
    if {[clock_wire_shapes $net] ne [clock_wire_shapes [$reference findNet $name]]} {
      incr differ
      puts "clock_freeze: clock net $name differs from its reference"
    }
    if {[dict exists $::clock_freeze_guides $name]} {
      foreach entry [dict get $::clock_freeze_guides $name] {
        lassign $entry layer via_layer box congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
      }
    }
  }
  set ::clock_freeze_guides [dict create]
  return $differ
}
