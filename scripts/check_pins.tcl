# Partition pins of the routed slice in their written order, and its LEF abstract against the database
#   CHECK_DB=build/rmu_slice/pnr/10_final.odb CHECK_LEF=build/rmu_slice/handoff/rmu_slice.lef (make pins)

source [file join [file dirname [info script]] target_verdict.tcl]
set check pins
set slice_db [input_file $check CHECK_DB]
set slice_lef [input_file $check CHECK_LEF]
source [file join [file dirname [info script]] .. flow rmu_slice_pins.tcl]

set pin_layers {M3 M5}

read_db $slice_db
set block [ord::get_db_block]
set die [$block getDieArea]

# Bits of a written port name, in index order
set bits_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} port
  dict lappend bits_of $port $name
}

# names: every signal port is written exactly once, and every written port exists
set written {}
foreach {edge span ports} $pin_order {
  set written [concat $written $ports]
}
lappend written [lindex $clock_pin 0]
set name_faults {}
foreach port $written {
  if {![dict exists $bits_of $port]} {
    lappend name_faults "$port has no pin"
  }
}
foreach port [lsort -unique $written] {
  if {[llength [lsearch -all -exact $written $port]] > 1} {
    lappend name_faults "$port is written twice"
  }
}
set signal_pins 0
foreach port [dict keys $bits_of] {
  set net [[$block findBTerm [lindex [dict get $bits_of $port] 0]] getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins [llength [dict get $bits_of $port]]
  if {$port ni $written} {
    lappend name_faults "$port is not in the written order"
  }
}
result pin_names [expr {$name_faults eq {}}] \
  "$signal_pins signal pins in [llength $written] written ports[expr {$name_faults eq {} ? "" : ": [join [lrange $name_faults 0 9] {; }]"}]"

# layers: one shape each, on the partition's pin layers
set layer_faults {}
dict for {port names} $bits_of {
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      set boxes [concat $boxes [$bpin getBoxes]]
    }
    if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ni $pin_layers} {
      lappend layer_faults $name
    }
  }
}
result pin_layers [expr {$layer_faults eq {}}] \
  "one shape on [join $pin_layers { or }] for each signal pin[expr {$layer_faults eq {} ? "" : ", not so: [lrange $layer_faults 0 9]"}]"

# Centre of a pin along its edge, and whether it touches that edge
proc pin_place {name edge} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    north {set touches [expr {[$box yMax] == [$die yMax]}]}
    south {set touches [expr {[$box yMin] == [$die yMin]}]}
    west {set touches [expr {[$box xMin] == [$die xMin]}]}
    east {set touches [expr {[$box xMax] == [$die xMax]}]}
  }
  if {$edge in {north south}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set length [$die dx]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set length [$die dy]
  }
  return [list $touches $along $length]
}

# order: each group on its edge and stretch, bits west to east (south to north) in the written order
set order_faults {}
set placed 0
foreach {edge span ports} $pin_order {
  lassign $span from to
  set last -1
  foreach port $ports {
    if {![dict exists $bits_of $port]} {
      continue
    }
    foreach name [lsort -dictionary [dict get $bits_of $port]] {
      lassign [pin_place $name $edge] touches along length
      incr placed
      if {!$touches} {
        lappend order_faults "$name off the $edge edge"
      } elseif {$along < $from * $length || $along > $to * $length} {
        lappend order_faults [format "%s at %.1f%% outside %.1f%% to %.1f%%" $name [expr {100.0 * $along / $length}] [expr {100 * $from}] [expr {100 * $to}]]
      } elseif {$along <= $last} {
        lappend order_faults "$name out of order"
      }
      set last $along
    }
  }
}
lassign $clock_pin clock_name clock_edge clock_share
if {[dict exists $bits_of $clock_name]} {
  lassign [pin_place $clock_name $clock_edge] touches along length
  incr placed
  set clock_offset [microns [expr {$along - $clock_share * $length}]]
  if {!$touches || abs($clock_offset) > 1.0} {
    lappend order_faults [format "%s %.3f um from the middle of the %s edge" $clock_name $clock_offset $clock_edge]
  }
}
result pin_order [expr {$order_faults eq {} && $placed == $signal_pins}] \
  "$placed pins judged against flow/rmu_slice_pins.tcl[expr {$order_faults eq {} ? "" : ": [join [lrange $order_faults 0 9] {; }]"}]"

# The abstract as read: size, origin, pins with direction and shapes, obstruction layers
proc read_abstract {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set abstract [dict create macros {} pins {} obstructions {} unread {}]
  set section ""
  set pin ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
    set keyword [lindex $words 0]
    if {$keyword eq "" || [string match #* $keyword]} {
      continue
    }
    switch -- $keyword {
      MACRO {dict lappend abstract macros [lindex $words 1]}
      SIZE {dict set abstract size [list [lindex $words 1] [lindex $words 3]]}
      FOREIGN {dict set abstract foreign [lrange $words 2 3]}
      ORIGIN {dict set abstract origin [lrange $words 1 2]}
      PIN {
        set section pin
        set pin [lindex $words 1]
        dict set abstract pins $pin [dict create direction "" shapes {}]
      }
      DIRECTION {dict set abstract pins $pin direction [lindex $words 1]}
      OBS {set section obs}
      LAYER {
        set layer [lindex $words 1]
        if {$section eq "obs"} {
          dict lappend abstract obstructions $layer
        }
      }
      RECT {
        set rect [lmap value [lrange $words 1 4] {format %.3f $value}]
        if {$section eq "pin"} {
          set shapes [dict get $abstract pins $pin shapes]
          lappend shapes [concat $layer $rect]
          dict set abstract pins $pin shapes $shapes
        }
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} {
          set section ""
        } elseif {$section eq "obs" && [llength $words] == 1} {
          set section ""
        }
      }
      VERSION - BUSBITCHARS - DIVIDERCHARS - DIVIDERCHAR - UNITS - DATABASE - CLASS - SYMMETRY - SITE - USE - PORT - SHAPE {}
      default {dict lappend abstract unread [string trim $line]}
    }
  }
  return $abstract
}

set abstract [read_abstract $slice_lef]
set lef_faults {}
if {[dict get $abstract unread] ne {}} {
  lappend lef_faults "unread lines: [lrange [dict get $abstract unread] 0 2]"
}
if {[dict get $abstract macros] ne [list [$block getName]]} {
  lappend lef_faults "macros [dict get $abstract macros], not [$block getName] alone"
}
set die_size [list [format %.3f [microns [$die dx]]] [format %.3f [microns [$die dy]]]]
if {![dict exists $abstract size] || [lmap value [dict get $abstract size] {format %.3f $value}] ne $die_size} {
  lappend lef_faults "size [expr {[dict exists $abstract size] ? [dict get $abstract size] : "missing"}], die $die_size"
}
foreach key {foreign origin} {
  if {[dict exists $abstract $key] && [lmap value [dict get $abstract $key] {expr {double($value)}}] ne {0.0 0.0}} {
    lappend lef_faults "$key [dict get $abstract $key]"
  }
}
result lef_size [expr {$lef_faults eq {}}] \
  "SIZE [expr {[dict exists $abstract size] ? [join [dict get $abstract size] { BY }] : "missing"}] against the die $die_size[expr {$lef_faults eq {} ? "" : ": [join $lef_faults {; }]"}]"

# pins: the same names, directions and shapes, relative to the die's lower left corner
set pin_faults {}
set lef_pins [dict get $abstract pins]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    lappend pin_faults "$name missing"
    continue
  }
  set direction [$bterm getIoType]
  if {[dict get $lef_pins $name direction] ne $direction} {
    lappend pin_faults "$name [dict get $lef_pins $name direction], database $direction"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      lappend shapes [concat [[$box getTechLayer] getName] [lmap value $rect {format %.3f [microns $value]}]]
    }
  }
  if {[lsort $shapes] ne [lsort [dict get $lef_pins $name shapes]]} {
    lappend pin_faults "$name shapes differ ([llength [dict get $lef_pins $name shapes]] in the abstract, [llength $shapes] in the database)"
  }
}
foreach name [dict keys $lef_pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend pin_faults "$name not in the database"
  }
}
result lef_pins [expr {$pin_faults eq {}}] \
  "[dict size $lef_pins] pins in the abstract, [llength [$block getBTerms]] in the database[expr {$pin_faults eq {} ? "" : ": [join [lrange $pin_faults 0 9] {; }]"}]"

# obstructions: the routing and implant layers that hold any shape in the database. Cut layers are left
# out, since the abstract's blockages cover them on the metal around each cut.
set kinds {ROUTING IMPLANT}
set occupied [dict create]
proc occupy {layer} {
  if {$layer ne "NULL" && [$layer getType] in $::kinds} {
    dict set ::occupied [$layer getName] 1
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    occupy [$box getTechLayer]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        occupy [$box getTechLayer]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        occupy [$box getTechLayer]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        occupy [$shape getTechLayer]
      }
    }
  }
}
set used [lsort [dict keys $occupied]]
set blocked [lsort -unique [dict get $abstract obstructions]]
result lef_obstructions [expr {$used eq $blocked}] "abstract: $blocked; database: $used"

finish $check
