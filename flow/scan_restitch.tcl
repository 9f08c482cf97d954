# Scan chain order by clock leaf

# The chains are stitched by location before the tree exists, so neighbours often hang on distant branches of it,
# and the shift path between them then needs hold buffers for the on-chip variation of the branches that they do
# not share (9,440 of the 11,218 hold buffers inserted after the tree in run signoff_02). Each chain keeps its
# flops, but takes them again in the order in which a depth-first walk of the built tree meets their clock nets,
# so that neighbours share a leaf or a close branch.
# The flow sources this inside a procedure, so the names that the procedures share are global
set block [ord::get_db_block]
set ::restitch_group 0
array unset ::restitch_rank

# Number the clock nets depth first, and give each register the number of its own net
proc restitch_walk {net} {
  set group [incr ::restitch_group]
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $name]} {
      if {$pin eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend children [list {*}[$inst getLocation] [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend children [list {*}[$inst getLocation] [$output getNet]]
      }
    } elseif {$pin eq "CLK" && ![info exists ::restitch_rank($inst)]} {
      set ::restitch_rank($inst) $group
    }
  }
  foreach child [lsort -integer -index 0 $children] {
    restitch_walk [lindex $child 2]
  }
}
foreach port {clk pclk} {
  restitch_walk [[$block findBTerm $port] getNet]
}

# Follow a net through buffers and inverters to the scan inputs and ports that it feeds
proc restitch_reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list si $iterm $net]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Trace each chain from its scan input to its scan output
set chains {}
array unset seen
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set head ""
  while {1} {
    set found {}
    foreach item [restitch_reach $net] {
      if {[lindex $item 0] eq "si" || [string match scan_out* [[lindex $item 1] getName]]} {
        lappend found $item
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 50 "Scan chain $index forks or breaks after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind object load_net
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        utl::error FLW 51 "Scan chain $index ends on [$object getName]"
      }
      break
    }
    if {$head eq ""} {
      set head $load_net
    }
    set inst [$object getInst]
    if {[info exists seen($inst)]} {
      utl::error FLW 57 "Scan chain $index runs in a loop at [$inst getName]"
    }
    set seen($inst) 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $index $head $flops]
}

source $::env(BELAY_FLOW)/scan_trace.tcl

# Check that no chain mixes the clocks
foreach chain $chains {
  lassign $chain index head flops
  set clock [scan_source_port [[[lindex $flops 0] findITerm CLK] getNet]]
  foreach inst $flops {
    set domain($inst) [scan_source_port [[$inst findITerm CLK] getNet]]
    if {$domain($inst) ne $clock} {
      utl::error FLW 52 "Scan chain $index mixes $clock and $domain($inst) at [$inst getName]"
    }
    if {![info exists ::restitch_rank($inst)]} {
      utl::error FLW 53 "Scan flop [$inst getName] is on no clock tree"
    }
  }
}

# Mark synchronizer first stages as scan_stitch.tcl does, each with the second stage that follows it
set follower [dict create]
set first_stages [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    set source [scan_driving_register [[$inst findITerm D] getNet]]
    if {$source eq ""} {
      continue
    }
    if {[lindex $source 0] eq "port"} {
      if {[lindex $source 1] ni {rst_n presetn}} {
        continue
      }
    } elseif {![info exists domain($source)] || $domain($source) eq $domain($inst)} {
      continue
    }
    dict set first_stages $inst 1
    set loads {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads $load
      } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && [$iterm isInputSignal]} {
        foreach next [[[$load getFirstOutput] getNet] getITerms] {
          if {[[$next getMTerm] getName] eq "D"} {
            lappend loads [$next getInst]
          }
        }
      }
    }
    set second [lindex $loads 0]
    if {[llength $loads] == 1 && [info exists domain($second)] && $domain($second) eq $domain($inst)} {
      dict set follower $inst $second
    }
  }
}
set seconds [dict create]
dict for {first second} $follower {
  dict set seconds $second 1
}

# Order one clock net's flops of a chain by nearest neighbour, starting next to the previous flop
proc restitch_nearest {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend ordered $inst
    lassign [$inst getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

# Order each chain by clock net, with each second stage right behind its first stage, and a plain flop last
set orders {}
foreach chain $chains {
  lassign $chain index head flops
  set groups [dict create]
  foreach inst $flops {
    if {![dict exists $seconds $inst]} {
      dict lappend groups $::restitch_rank($inst) $inst
    }
  }
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set order {}
  foreach group [lsort -integer [dict keys $groups]] {
    foreach inst [restitch_nearest [dict get $groups $group] $x $y] {
      lappend order $inst
      if {[dict exists $follower $inst]} {
        lappend order [dict get $follower $inst]
      }
    }
    lassign [[lindex $order end] getLocation] x y
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 54 "Scan chain $index has [llength $flops] flops but [llength $order] after ordering"
  }
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && ([dict exists $first_stages [lindex $order $last]] || [dict exists $seconds [lindex $order $last]])} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 55 "Scan chain $index holds only synchronizer stages"
  }
  lappend orders [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# Find the pin or port that carries a chain out to scan_out: the input of the topmost buffer on the way to the
# port that drives nothing else, or the port itself
proc restitch_tail {block index} {
  set tail [$block findBTerm "scan_out\[$index\]"]
  set net [$tail getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tail [[$driver getInst] getFirstInput]
    set net [$tail getNet]
  }
  return $tail
}

# Stitch each chain again
set old_nets [dict create]
set moved 0
foreach chain $chains order $orders {
  lassign $chain index head flops
  set tail [restitch_tail $block $index]
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[lindex $order end] ne [lindex $flops end]} {
    $tail disconnect
    $tail connect $net
  }
  foreach old $flops new $order {
    if {$old ne $new} {
      incr moved
    }
  }
}
# The buffers that fed only scan inputs of the old order now drive nothing. They stay until the start of the
# global-route stage (flow/unloaded_buffers.tcl): destroyed here, they left the resizer of this session with
# stale pins, and the repair_design after the re-stitch stopped with ORD-2018 on one placement (run build_01).
set unloaded 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    incr unloaded
  }
}
puts "Scan chains ordered by clock net: $moved flops moved, $unloaded buffers on the old shift paths left without a load"

# Write the chain report again
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains ordered by clock net after the tree (flow/scan_restitch.tcl). QN feeds SI, so the data invert at each flop."
foreach chain $chains order $orders {
  set index [lindex $chain 0]
  set clock $domain([lindex $order 0])
  puts $report "chain $index clock $clock length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
