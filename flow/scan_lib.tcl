# Scan helpers for the swap and stitch stages

# Functional clock ports that reach a net, traced back through clock logic.
# Registers and SRAMs end the trace, and an ICG is followed through CLK only.
proc clock_ports_of_net {net} {
  global clock_port_memo
  if {$net == "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[info exists clock_port_memo($key)]} {
    return $clock_port_memo($key)
  }
  set clock_port_memo($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      if {[string match ICG* $name] && [[$input getMTerm] getName] != "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports_of_net [$input getNet]]
    }
  }
  set clock_port_memo($key) [lsort -unique $ports]
  return $clock_port_memo($key)
}

# Capture domain of a register, the one functional clock port behind its CLK pin
proc clock_domain {inst} {
  global domain_clocks
  set ports [clock_ports_of_net [[$inst findITerm CLK] getNet]]
  set domains {}
  foreach port $ports {
    if {[lsearch -exact $domain_clocks $port] >= 0} {
      lappend domains $port
    }
  }
  if {[llength $domains] != 1} {
    utl::error FLW 20 "[$inst getName]: clock pin reaches [llength $domains] functional clocks ($ports)"
  }
  return [lindex $domains 0]
}

# Only plain DFFHQN flops outside the clock controllers take part in scan.
# Flops with an asynchronous reset have no scan twin and stay off the chains.
proc scan_candidate {inst} {
  global clock_controllers
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach controller $clock_controllers {
    if {[string match $controller/* [$inst getName]]} {
      return 0
    }
  }
  return 1
}

proc is_first_stage {inst} {
  return [regexp {(^|/)u_[^/]*sync[^/]*/stage1_q} [$inst getName]]
}

proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {$net != "NULL" && [llength [$net getBTerms]] > 0}]
}

# Removes a driver that is left with no load, and then its own dangling inputs
proc remove_dangling {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# Orders one chain's flops as a U inside its strip, down the west half and up
# the east half, so both ends lie at the north end near the west-edge test pins.
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -index 2 [lrange $by_x $half end]]
  return [concat $down $up]
}

proc stitch_chains {report_file} {
  global scan_max_chain domain_clocks
  set block [ord::get_db_block]

  set scan_in_count 0
  while {[$block findBTerm "scan_in\[$scan_in_count\]"] != "NULL"} {
    incr scan_in_count
  }

  # Flops by domain, with their placed centers
  set total 0
  foreach domain $domain_clocks {
    set flops($domain) {}
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend flops([clock_domain $inst]) [list $inst $x $y]
      incr total
    }
  }

  # Chains per domain in proportion to its flops, at least one each
  set assigned 0
  foreach domain $domain_clocks {
    set count [llength $flops($domain)]
    set chains($domain) [expr {$count == 0 ? 0 : max(1, int($scan_in_count * $count / double($total)))}]
    incr assigned $chains($domain)
  }
  while {$assigned < $scan_in_count} {
    set worst ""
    foreach domain $domain_clocks {
      if {$chains($domain) == 0} {
        continue
      }
      set length [expr {[llength $flops($domain)] / double($chains($domain))}]
      if {$worst == "" || $length > $worst_length} {
        set worst $domain
        set worst_length $length
      }
    }
    incr chains($worst)
    incr assigned
  }

  set scan_en [[$block findBTerm scan_en] getNet]
  set report [open $report_file w]
  puts $report "chain domain length first last"
  set port 0
  foreach domain $domain_clocks {
    set count [llength $flops($domain)]
    if {$count == 0} {
      continue
    }
    if {ceil($count / double($chains($domain))) > $scan_max_chain} {
      utl::error FLW 21 "$domain: $count flops do not fit $chains($domain) chains of $scan_max_chain"
    }
    set sorted [lsort -real -index 1 $flops($domain)]
    for {set chain 0} {$chain < $chains($domain)} {incr chain} {
      set first [expr {$chain * $count / $chains($domain)}]
      set last [expr {($chain + 1) * $count / $chains($domain) - 1}]
      set order [chain_order [lrange $sorted $first $last]]

      # A chain must not end on a synchronizer's first stage, nor on a flop
      # that already drives a port, which would join two ports on one net.
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && ([is_first_stage [lindex $order $end 0]] || [drives_port [lindex $order $end 0]])} {
        incr end -1
      }
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

      set scan_in [$block findBTerm "scan_in\[$port\]"]
      set previous [$scan_in getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $previous
      }
      foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous == "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $output connect $previous
        }
      }

      set scan_out [$block findBTerm "scan_out\[$port\]"]
      set old [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      remove_dangling $old
      puts $report "$port $domain [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
      incr port
    }
  }
  close $report
  puts "Scan: $total flops in $port chains"
}

# Buffer tree of scan_en
# repair_design strings the 13,700 loads of scan_en into a chain of some fifty
# buffers, 2.5 ns long at placement, while capture gives the port 2.0 ns to
# every pin. We place a tree by location instead: leaf buffers for groups of
# up to 24 loads in tiles of about 14 um, branch buffers for the leaves in
# tiles of about 29 um, and one root buffer in each quarter of the core.
proc scan_enable_stage {block loads tile fanout master prefix} {
  set db [ord::get_db]
  set buffer_master [$db findMaster $master]
  set tiles [dict create]
  foreach load $loads {
    lassign $load iterm x y
    dict lappend tiles "[expr {int($x / $tile)}] [expr {int($y / $tile)}]" $load
  }
  set drivers {}
  set index 0
  foreach key [lsort [dict keys $tiles]] {
    set group [lsort -integer -index 1 [dict get $tiles $key]]
    set count [llength $group]
    set buffers [expr {($count + $fanout - 1) / $fanout}]
    for {set part 0} {$part < $buffers} {incr part} {
      set members [lrange $group [expr {$part * $count / $buffers}] [expr {($part + 1) * $count / $buffers - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set name ${prefix}_$index
      incr index
      set inst [odb::dbInst_create $block $buffer_master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm Y] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend drivers [list [$inst findITerm A] $x $y]
    }
  }
  return $drivers
}

proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_en [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $iterm $x $y]
    }
  }
  set leaves [scan_enable_stage $block $loads [expr {14 * $dbu}] 24 BUFx4f_ASAP7_75t_R scan_en_leaf]
  set branches [scan_enable_stage $block $leaves [expr {29 * $dbu}] 24 BUFx12f_ASAP7_75t_R scan_en_branch]
  set core [$block getCoreArea]
  set half [expr {max([$core dx], [$core dy]) / 2 + 1}]
  set roots [scan_enable_stage $block $branches $half 16 BUFx16f_ASAP7_75t_R scan_en_root]
  foreach root $roots {
    [lindex $root 0] connect $scan_en
  }
  puts "scan_en tree: [llength $loads] loads, [llength $leaves] leaf, [llength $branches] branch and [llength $roots] root buffers"
}
