# Placement gate

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_COMMON)/open.tcl
set failures 0
set mode [lindex [split [file tail $::env(FLOW_SDC)] .] end-1]

proc fail {message} {
  global failures
  puts "check gate: FAIL $message"
  incr failures
}

# Check that every name in the constraints matches
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_messages]
foreach warning $sdc_warnings {
  fail "constraints of $mode: $warning"
}
puts "check gate: [llength $sdc_warnings] constraint warnings in $mode"

# Check for unconstrained endpoints and unclocked registers
# Scan inputs stay open until the chains are stitched, so an open SCD pin is reported apart.
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set open_scan_inputs 0
set setup_items 0
set heading ""
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[regexp {unconstrained endpoints} $heading] && [regexp {^(.*)/SCD$} $item -> cell]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr open_scan_inputs
      continue
    }
  }
  incr setup_items
  if {$setup_items <= 20} {
    fail "$mode: $heading $item"
  }
}
if {$setup_items > 20} {
  fail "$mode: [expr {$setup_items - 20}] more items from check_setup"
}
puts "check gate: check_setup done in $mode, $open_scan_inputs scan inputs open until stitching"

# Check that the macros are placed legally
set core [$block getCoreArea]
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check gate: [llength $macros] macros checked"

# Check that every supply pin is on its net and the grid reaches it
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}
puts "check gate: supplies checked"

if {$failures > 0} {
  error "check gate: $failures failures in $mode"
}
set report [open $::env(STAGE_OUTPUT) w]
puts $report "gate passed in $mode on $stage_input"
close $report
puts "check gate: passed in $mode"
