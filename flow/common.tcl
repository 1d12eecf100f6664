# Libraries, level settings and the design, shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

source $flow_dir/$level.tcl

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Liberty by corner: the slow one alone up to placement, and from the clock tree on also the fast one for
# hold, where a stage sets timing_corners before sourcing this file. Flops come from the first Vt named. A
# level whose macros have a view per corner lists them in macro_libs_by_corner; otherwise macro_libs
# serves every corner, as the SRAMs' typical view does.
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  set tag [dict get $corner_tags $corner]
  set liberty_files {}
  foreach vt {LVT SLVT} {
    lappend liberty_files \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  set corner_macro_libs $macro_libs
  if {[info exists macro_libs_by_corner]} {
    set corner_macro_libs [dict get $macro_libs_by_corner $corner]
  }
  foreach lib [concat $liberty_files $corner_macro_libs] {
    if {[llength $timing_corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Load the checkpoint of an earlier stage (odb, or DEF with the libraries above), or the netlist
proc load_design {stage_file} {
  if {[string match *.odb $stage_file]} {
    read_db $stage_file
  } elseif {[string match *.def $stage_file]} {
    read_def $stage_file
  } else {
    read_verilog $stage_file
    link_design $::top
  }
}

# Each pattern of an object query in the SDC must match something; a query with -quiet or -of_objects
# is taken as written
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched_queries {}

proc checked_query {command args} {
  set flags {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -quiet - -of_objects {
        return [uplevel 1 [list ::flow_$command {*}$args]]
      }
      -filter {
        lappend flags $word [lindex $args [incr index]]
      }
      default {
        if {[string match -* $word]} {
          lappend flags $word
        } else {
          set patterns [concat $patterns $word]
        }
      }
    }
  }
  foreach pattern $patterns {
    if {[uplevel 1 [list ::flow_$command -quiet {*}$flags $pattern]] eq {}} {
      lappend ::unmatched_queries "$command $pattern"
    }
  }
  return [uplevel 1 [list ::flow_$command {*}$args]]
}

proc load_constraints {} {
  foreach command $::query_commands {
    rename ::$command ::flow_$command
    proc ::$command {args} "checked_query $command {*}\$args"
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach command $::query_commands {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$failed} {
    error $message
  }
  if {$::unmatched_queries ne {}} {
    error "constraints: [llength $::unmatched_queries] queries match nothing: [join $::unmatched_queries {, }]"
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name {def 0}} {
  write_db $::out_dir/$name.odb
  if {$def} {
    write_def $::out_dir/$name.def
  }
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Cells that repair adds join no region, and the legalizer would move them out of every region box. Where
# regions exist, each such cell joins the region of the box nearest to it, which it stands in if any.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region $group]
    }
  }
  if {$boxes eq {}} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest {}
    set nearest_distance {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest_distance eq {} || $distance < $nearest_distance} {
        set nearest $box
        set nearest_distance $distance
      }
    }
    lassign $nearest x0 y0 x1 y1 region group
    $group addInst $inst
    $region addInst $inst
    incr joined
  }
  puts "regions: $joined added cells joined the region nearest to them"
}

# Optional tool hooks, named by the make include
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}
