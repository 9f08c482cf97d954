# Scan chain stitching

set block [ord::get_db_block]

# Place the cells roughly first
# The pins are placed in the floorplan, so the flow skips this placement; the chains need cell locations.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(BELAY_FLOW)/scan_trace.tcl

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_source_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    utl::error FLW 30 "Scan flop [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  dict lappend domains $port $inst
  set domain($inst) $port
}

# Mark synchronizer first stages: their data come straight from a register of the other domain or from a
# reset pin. The one flop that each feeds is its second stage, which then follows it in the chain.
set follower [dict create]
set first_stages [dict create]
foreach inst [concat {*}[dict values $domains]] {
  set source [scan_driving_register [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    continue
  }
  if {[lindex $source 0] eq "port"} {
    if {[lindex $source 1] ni {rst_n presetn}} {
      continue
    }
  } elseif {$domain($source) eq $domain($inst)} {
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
puts "Scan stitch: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# Order a set of flops within a vertical strip: up its west half, then down its east half
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}
proc strip_order {flops} {
  set sorted [lsort -command by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command by_y [lrange $sorted $half end]]
  return [concat $up $down]
}

# Cut a domain into chains of equal length by x, west to east
proc cut_chains {flops count} {
  set sorted [lsort -command by_x $flops]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [strip_order [lrange $sorted $first $last]]
  }
  return $chains
}

# Move each second stage right behind its first stage
proc keep_pairs {chains follower} {
  set seconds [dict values $follower]
  set result {}
  foreach chain $chains {
    set ordered {}
    foreach inst $chain {
      if {$inst in $seconds} {
        continue
      }
      lappend ordered $inst
      if {[dict exists $follower $inst]} {
        lappend ordered [dict get $follower $inst]
      }
    }
    lappend result $ordered
  }
  return $result
}

# Move a plain flop to the end of any chain that would end on a synchronizer first stage
proc safe_end {chains first_stages follower} {
  set seconds [dict values $follower]
  set result {}
  foreach chain $chains {
    set index [expr {[llength $chain] - 1}]
    while {$index >= 0 && ([dict exists $first_stages [lindex $chain $index]] || [lindex $chain $index] in $seconds)} {
      incr index -1
    }
    if {$index < 0} {
      utl::error FLW 31 "A scan chain holds only synchronizer stages"
    }
    set inst [lindex $chain $index]
    lappend result [concat [lreplace $chain $index $index] [list $inst]]
  }
  return $result
}

set core_chains [safe_end [keep_pairs [cut_chains [dict get $domains clk] 15] $follower] $first_stages $follower]
set apb_chains [safe_end [keep_pairs [cut_chains [dict get $domains pclk] 1] $follower] $first_stages $follower]
set chains [concat $core_chains $apb_chains]

# Stitch each chain from scan_in to scan_out. SDFH has only QN, so the data invert at every flop.
set old_nets {}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains stitched by location (flow/scan_stitch.tcl). QN feeds SI, so the data invert at each flop."
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Hang scan_out on the last flop
  lappend old_nets [$scan_out getNet]
  $scan_out connect $net

  set clock $domain([lindex $chain 0])
  puts $report "chain $index clock $clock length [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "Scan chain %2d on %-4s %5d flops" $index $clock [llength $chain]]
  incr index
}
close $report
# Remove the tie cells that held scan_out low, with their nets. Each net is taken once, in the order of the
# chains: sorting the handles would order them by address, which changes from run to run.
set unique_nets [dict create]
foreach net $old_nets {
  dict set unique_nets [$net getName] $net
}
foreach net [dict values $unique_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set ties [$net getITerms]
  foreach iterm $ties {
    if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set ties {}
    }
  }
  foreach iterm $ties {
    odb::dbInst_destroy [$iterm getInst]
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
