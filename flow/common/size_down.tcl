# Cell sizing down on extracted wires

# Find the next smaller drive strength of a cell, if the library has one that may be used
proc smaller_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other < $size &&
        [lsearch $::env(DONT_USE_CELLS) $name] < 0} {
      lappend sizes $other
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  return ${base}_[lindex [lsort -integer $sizes] end]
}

# Worst setup slack through a cell's pins, and the worst slew at the loads it drives
proc cell_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc load_slew {cell} {
  set worst 0.0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# Take each logic cell one size down while every path through it keeps the margin
# The margin is the fill keep-out threshold plus the largest setup loss that fill was measured to
# cause, so a path sized down neither falls under the keep-out, where fill is withheld and the
# layer's density drops, nor loses more to fill than it keeps. Clock cells, flops, spares, lockups
# and the cells that a pattern names keep their size.
proc size_down_cells {margin slew_limit {exclude {}}} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set resized {}
  set tried 0
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $registers $name] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"
        || [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
      continue
    }
    set skip 0
    foreach pattern [concat {scan_lockup_* spare_*} $exclude] {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set master [get_property $cell ref_name]
    set smaller [smaller_size $master]
    if {$skip || $clock || $smaller eq "" || [cell_setup_slack $cell] < $margin} {
      continue
    }
    incr tried
    replace_cell $cell $smaller
    if {[cell_setup_slack $cell] < $margin || [load_slew $cell] > $slew_limit} {
      replace_cell $cell $master
    } else {
      lappend resized $name
    }
  }
  puts "eco: [llength $resized] of $tried cells sized down with every path through them at $margin ns or more"
  return $resized
}
