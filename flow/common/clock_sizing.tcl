# Clock buffer sizing by level

# Height of each clock buffer above the sinks: a buffer that drives no other clock buffer is a leaf
proc clock_buffer_heights {buffers} {
  set heights [dict create]
  set pending $buffers
  while {[llength $pending] > 0} {
    set waiting {}
    foreach inst $pending {
      set height 0
      set ready 1
      foreach sink [[[$inst findITerm X] getNet] getITerms] {
        set child [$sink getInst]
        if {$child eq $inst || [lsearch -exact $buffers $child] < 0} {
          continue
        }
        if {![dict exists $heights [$child getName]]} {
          set ready 0
          break
        }
        set height [expr {max($height, [dict get $heights [$child getName]] + 1)}]
      }
      if {$ready} {
        dict set heights [$inst getName] $height
      } else {
        lappend waiting $inst
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      utl::error FLW 150 "clock: the clock buffers form a loop"
    }
    set pending $waiting
  }
  return $heights
}

# Worst slew at the sinks of a buffer's output, at the slow corner
proc clock_sink_slew {inst} {
  set scenes [list [sta::find_scene slow]]
  set worst 0.0
  foreach sink [[[$inst findITerm X] getNet] getITerms] {
    if {[$sink getInst] eq $inst} {
      continue
    }
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
    }
  }
  return $worst
}

# Clock buffers of the given sizes, less those that a pattern excludes
proc clock_buffers {sizes {exclude {}}} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[lsearch -exact $sizes [[$inst getMaster] getName]] < 0} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Step up each buffer whose sinks see more than the limit, a size a pass
# estimate names the wire model, placement or global_routing.
proc step_up_clock_buffers {buffers sizes limit estimate} {
  set total 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set upsized 0
    foreach inst $buffers {
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < [llength $sizes] - 1 && [clock_sink_slew $inst] > $limit} {
        replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
        incr upsized
      }
    }
    estimate_parasitics -$estimate
    puts "clock: sizing pass $pass, $upsized buffers stepped up"
    incr total $upsized
    if {$upsized == 0} {
      break
    }
  }
  return $total
}

# Size every buffer of the tree, leaves first, to the smallest cell that meets the slew limit
# A buffer's input load is known only once its children are sized, so each level waits for the one
# below, and a resized cell's net is estimated again before its slew is read. A smaller parent then
# slows the edge into its children, so later passes step up the buffers that pass the limit. The
# early branch to the banks and the cells that a pattern excludes keep their cell.
proc size_clock_buffers {sizes limit {exclude {}}} {
  set buffers [clock_buffers $sizes $exclude]
  set heights [clock_buffer_heights $buffers]
  set levels [dict create]
  foreach inst $buffers {
    dict lappend levels [dict get $heights [$inst getName]] $inst
  }

  # Try each size on every undecided buffer of a level, smallest first
  foreach height [lsort -integer [dict keys $levels]] {
    set undecided [dict get $levels $height]
    foreach size $sizes {
      foreach inst $undecided {
        if {[[$inst getMaster] getName] ne $size} {
          replace_cell [$inst getName] $size
        }
      }
      estimate_parasitics -placement
      set undecided [lmap inst $undecided {
        if {[clock_sink_slew $inst] <= $limit} {
          continue
        }
        set inst
      }]
      if {[llength $undecided] == 0} {
        break
      }
    }
  }

  # Step up the buffers that a smaller parent pushed over the limit
  step_up_clock_buffers $buffers $sizes $limit placement

  # Count the cells by level
  set counts [dict create]
  set misses 0
  foreach inst $buffers {
    if {[clock_sink_slew $inst] > $limit} {
      incr misses
    }
    dict incr counts "[dict get $heights [$inst getName]] [[$inst getMaster] getName]"
  }
  foreach key [lsort -dictionary [dict keys $counts]] {
    lassign $key height size
    puts [format "clock: level %d above the sinks, %d x %s" $height [dict get $counts $key] $size]
  }
  puts "clock: [llength $buffers] clock buffers sized, $misses over $limit ns with the largest cell"
}

# Step up the buffers that routed wires slow past the limit
# The placement estimate misses the router's detours round the macros: on the partition's first
# trial of these sizes one sg13g2_buf_2 of the banks' access clock drove 0.37 pF at a 1.17 ns edge
# once routed, and its registers' clock came 1.9 ns late. A trial global route gives every net its
# detours, and the stage goes back to the placement estimate after it. The caller sets the
# router's layers first. The cells must be legal, or the router finds no access to their pins.
proc step_up_on_routed_wires {sizes limit {exclude {}}} {
  detailed_placement
  pin_access
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  set stepped [step_up_clock_buffers [clock_buffers $sizes $exclude] $sizes $limit global_routing]
  detailed_placement
  estimate_parasitics -placement
  puts "clock: $stepped buffers stepped up on routed wires"
  return $stepped
}
