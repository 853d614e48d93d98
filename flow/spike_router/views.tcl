# Timing view of the routed block

# Read the top and partition netlists with each level's parasitics, as flat timing does
# The partition's own view is timed with a sharp clock edge at its clock pin, and its arcs depend
# on load alone. The top's tree gives u_link3 a 0.48 ns clock edge at slow, which delays its
# registers by 0.18 ns, so the top's view is not written from the partition's view.
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
set partition $::env(SYNTH_BLACKBOXES)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {![string match "${partition}_*" [file tail $library]]} {
    read_liberty $library
  }
}
read_verilog $::env(STAGE_INPUT)
read_verilog $::env(PARTITION_FINAL)/final.v
link_design $name
read_spef [file dirname $::env(STAGE_INPUT)]/final_$corner.spef
set instances [get_cells -filter "ref_name == $partition" *]
foreach instance $instances {
  read_spef -path [get_full_name $instance] $::env(PARTITION_FINAL)/final_$corner.spef
}
puts "views: read $name with [llength $instances] instances of $partition, $corner corner"

# Read the constraints without driving cells, so that each arc starts at its pin
set timing_view 1
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Write the model
# The model goes to a partial file, renamed only once its figures below are written in, so that no
# reader and no later make takes the unfinished model for the view.
set partial $::env(STAGE_OUTPUT).partial
write_timing_model -library_name ${name}_$corner -cell_name $name $partial

# Find each input's worst setup and hold figure for every clock and data edge
# write_timing_model drops the constraints' derates, and it counts the clock latency that
# set_max_delay -ignore_clock_latency leaves out (3.61 ns on rst_router_n at slow). A reader
# derates the view's delay arcs as it derates any cell, but never its checks, so the checks
# take these figures, which carry the block's derates. A figure counts from the port's own
# arrival to the rising clock edge at the block's clock pin, without uncertainty, as an arc does.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set figures [dict create]
foreach port [get_ports -filter "direction == input" *] {
  foreach edge {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 8 -endpoint_path_count 1]
      foreach path_end $ends {
        set target [$path_end target_clk]
        if {[$path_end is_unconstrained] || $target eq "" || $target eq "NULL"
            || [[$path_end target_clk_edge] transition] ne "^"} {
          continue
        }
        set clock [sta::get_name $target]
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set required [$path_end data_required_time]
        if {$delay eq "max"} {
          set figure [expr {$data - ($required - [get_property [get_clocks $clock] period] * 1e-9)}]
        } else {
          set figure [expr {$required - $data}]
        }
        set key [list [get_full_name $port] $clock $delay $edge]
        if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
          dict set figures $key $figure
        }
      }
    }
  }
}

# Write the figures into the setup and hold arcs
set handle [open $partial]
set lines {}
set rewritten 0
set kind ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  }
  regexp {^\s*related_pin : "(\w+)";} $line -> clock
  regexp {^\s*timing_type : (\w+);} $line -> kind
  regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge
  set delay [expr {$kind eq "setup_rising" ? "max" : $kind eq "hold_rising" ? "min" : ""}]
  if {$delay ne "" && [regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]} {
    set key [list $pin $clock $delay $edge]
    if {[dict exists $figures $key]} {
      set line [format "%s%.5f%s" $head [expr {[dict get $figures $key] * 1e9}] $tail]
      incr rewritten
    }
  }
  lappend lines $line
}
close $handle
set text [join $lines "\n"]
if {[regexp {timing_type : ((setup|hold)_falling);} $text -> kind]} {
  error "views: the model has a $kind arc, which takes no figure here"
}
puts "views: $rewritten setup and hold values set to this session's figures"

# Add the supplies as power and ground pins, which the netlists leave out
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set supplies ""
foreach {supply type} {VDD primary_power VSS primary_ground} {
  append supplies "    pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    }\n"
}
set first [string first "    pin(" $text]
set text "[string range $text 0 [expr {$first - 1}]]$supplies[string range $text $first end]"

# Map the supplies to the nominal voltage
set header "  nom_voltage"
set first [string first $header $text]
set text "[string range $text 0 [expr {$first - 1}]]  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n[string range $text $first end]"
set handle [open $partial w]
puts -nonewline $handle $text
close $handle
file rename -force $partial $::env(STAGE_OUTPUT)
puts "views: wrote $::env(STAGE_OUTPUT)"
