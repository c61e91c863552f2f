# Signal nets' wires through DEF text: read from a DEF that a router's session
# wrote, and encoded again into another session's database, as odb's DEF
# reader encodes them (a path for each layer and NEW, points, vias and
# patches).

# name -> routing text (from ROUTED to the end of the net) of every net in the
# NETS section that has one
proc def_net_routes {file} {
  set routes {}
  set channel [open $file]
  set in_nets 0
  set entry ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append entry " " [string trim $line]
    if {[string index [string trimright $line] end] ne ";"} {
      continue
    }
    set name [lindex [split [string trim $entry]] 1]
    set at [string first "+ ROUTED " $entry]
    if {$at >= 0} {
      set text [string range $entry [expr {$at + 9}] end]
      set stop [string first " + " " $text"]
      if {$stop >= 0} {
        set text [string range $text 0 [expr {$stop - 2}]]
      }
      dict set routes $name [regsub -all {\s+} [string trim [string trimright [string trim $text] ";"]] " "]
    }
    set entry ""
  }
  close $channel
  if {!$in_nets} {
    utl::error FLW 1036 "no NETS section in $file"
  }
  return $routes
}

# encodes one net's routing text as its wire; the net must have no wire
proc def_encode_wire {block net text} {
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 1037 "[$net getName] already has a wire"
  }
  set tokens [split $text " "]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set i 0
  set n [llength $tokens]
  set x ""
  set y ""
  set expect_layer 1
  while {$i < $n} {
    set token [lindex $tokens $i]
    if {$expect_layer} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        utl::error FLW 1038 "[$net getName]: no layer $token"
      }
      $encoder newPath $layer ROUTED
      set expect_layer 0
      incr i
    } elseif {$token eq "NEW"} {
      set expect_layer 1
      incr i
    } elseif {$token eq "("} {
      set close [lsearch -start $i -exact $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      if {[llength $values] < 2 || [llength $values] > 3} {
        utl::error FLW 1039 "[$net getName]: point ( $values ) not understood"
      }
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {![string is integer -strict $x] || ![string is integer -strict $y]} {
        utl::error FLW 1039 "[$net getName]: point ( $values ) not understood"
      }
      if {[llength $values] == 3} {
        # three arguments take the extension overload
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
      set i [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
      if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
        utl::error FLW 1040 "[$net getName]: patch not understood at token $i"
      }
      $encoder addRect {*}$values
      set i [expr {$i + 7}]
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          utl::error FLW 1041 "[$net getName]: token $token is neither a via nor understood"
        }
        $encoder addVia $via
      }
      incr i
    }
  }
  $encoder end
}

# the names of the nets that an ECO listed to route, one a line; none is an error
proc eco_listed_nets {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $names] == 0 || [lindex $names 0] eq ""} {
    utl::error FLW 1033 "the ECO listed no net to route in $file"
  }
  return $names
}

# the names of the held nets that revision B's routing check put on the list
# to route again (flow/rsm_top/eco_revb_check.tcl), one a line; no file or an
# empty one is an empty list
proc eco_extra_net_names {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text eq ""} {
    return {}
  }
  return [split $text "\n"]
}
