# Fanout trees for high-fanout signal nets

# Build a buffer tree for every signal net with more than a limit of sinks
# The resizer splits such a net into chains of its smallest buffer: the top's reset reached the
# local merge through nine of them and missed recovery by 0.86 ns at global route. Here each net's
# sinks are halved along their longer side until a group holds at most the Liberty fanout of 8,
# one buffer drives each group from its centre, and the buffers are grouped again the same way.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {([llength $items] + $limit - 1) / $limit}]
  set half [expr {($groups / 2) * $limit}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc build_fanout_tree {net master limit} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set buffers 0
  set level 0
  while {[llength $items] > $limit} {
    set next {}
    foreach group [split_groups $items $limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set name "fanout_tree_[$net getId]_${level}_$buffers"
      set buffer [odb::dbInst_create $::block $master $name]
      set branch [odb::dbNet_create $::block ${name}_net]
      [$buffer findITerm X] connect $branch
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  return [list $buffers $level]
}

set tree_master [[ord::get_db] findMaster $::env(FANOUT_TREE_CELL)]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $::env(FANOUT_TREE_LIMIT)} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} {
    continue
  }

  # Leave clock nets to the tree builder
  # Before the tree no net is marked as a clock yet, so a clock is known by its pins.
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK GATE_N clk_router}} {
      set clock 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match clk_* [$bterm getName]]} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set name [$net getName]
  set sinks [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
  lassign [build_fanout_tree $net $tree_master 8] buffers levels
  puts "place: $name, $sinks sinks, fanout tree of $buffers buffers in $levels levels"
}
