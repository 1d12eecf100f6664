# Insertion delay and skew of clk from its port to every register, across the levels, at one corner
#   FLAT_CORNER and the flat design's inputs (see flat_design.tcl), with the functional SDC (make clock-tree)

source [file join [file dirname [info script]] target_verdict.tcl]
set check clock_tree
source [file join [file dirname [info script]] flat_design.tcl]

set clock_name clk
set insertion_limit 595.0
set skew_limit 100.0

# SRAM clock pins are timed against their own library arcs and are recorded apart from the registers
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Latest and earliest arrival of the rising edge at each register clock pin, by level. The late arrival
# carries the SDC's late derate and the early one its early derate.
set groups [dict create]
set missing {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set group $flat_top
  if {[regexp {^([^/]+)/} $name all instance] && $instance in $block_instances} {
    set group $instance
  }
  if {[get_property [$pin instance] ref_name] in $macro_masters} {
    set group "$group SRAMs"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    lappend missing $name
    continue
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create count 0 late_max -1e9 late_min 1e9 early_min 1e9 worst "" first ""]
  }
  set figures [dict get $groups $group]
  dict incr figures count
  if {$late > [dict get $figures late_max]} {
    dict set figures late_max $late
    dict set figures worst $name
  }
  if {$late < [dict get $figures late_min]} {
    dict set figures late_min $late
    dict set figures first $name
  }
  dict set figures early_min [expr {min([dict get $figures early_min], $early)}]
  dict set groups $group $figures
}
set empty {}
foreach level [concat $flat_top $block_instances] {
  if {![dict exists $groups $level]} {
    lappend empty $level
  }
}
result arrivals [expr {$missing eq {} && $empty eq {}}] \
  "[tcl::mathop::+ 0 {*}[lmap group [dict keys $groups] {dict get $groups $group count}]] clock pins with an arrival[expr {$missing eq {} ? "" : ", [llength $missing] without: [lrange $missing 0 4]"}][expr {$empty eq {} ? "" : ", no register of $clock_name in [join $empty {, }]"}]"

# figures by level, then over every register
set late_max -1e9
set late_min 1e9
set early_min 1e9
set worst ""
set first ""
foreach group [lsort -dictionary [dict keys $groups]] {
  set figures [dict get $groups $group]
  note $group [format "%d pins, late arrival %.1f to %.1f ps, earliest early %.1f ps" [dict get $figures count] \
    [dict get $figures late_min] [dict get $figures late_max] [dict get $figures early_min]]
  if {[string match "* SRAMs" $group]} {
    continue
  }
  if {[dict get $figures late_max] > $late_max} {
    set late_max [dict get $figures late_max]
    set worst [dict get $figures worst]
  }
  if {[dict get $figures late_min] < $late_min} {
    set late_min [dict get $figures late_min]
    set first [dict get $figures first]
  }
  set early_min [expr {min($early_min, [dict get $figures early_min])}]
}
if {$late_max < 0} {
  result insertion 0 "no register of $clock_name has an arrival"
  finish $check
}
result insertion [expr {$late_max <= $insertion_limit}] \
  [format "%s corner: %.1f ps at %s; the specification's limit: insertion delay at most 595 ps" $corner $late_max $worst]
result skew [expr {$late_max - $late_min <= $skew_limit}] \
  [format "%s corner: %.1f ps between %s and %s, late arrivals; the specification's limit: skew within 100 ps" \
    $corner [expr {$late_max - $late_min}] $first $worst]
note skew_with_ocv [format "%.1f ps from the earliest early to the latest late arrival, with the 5%% derates of the mode" \
  [expr {$late_max - $early_min}]]

finish $check
