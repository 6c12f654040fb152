# Bank map ECO of release 1.1

set stage_input $::env(ECO_START)
set corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    set_propagated_clock $clock
  }
}

# Units whose address cone holds the bank XOR, with the registers of the line
# column and line row that feed it
set units {
  u_ref_cache.u_miss_ctrl {address_column2 address_row2}
  u_wb_pack {mb_column sum_row}
}

# Terms of the 1.0 XOR on address bits 13:10, and the swap that gives the 1.1
# map: the low column bits and the low row bits change places
set terms_10 {{c5 r1} {c4 r0} {c3 c1} {c2 c0}}
set swap {r1 c1 c1 r1 r0 c0 c0 r0}

# Follow a register's output through inverters and buffers, and note the
# polarity of each net against the register's value
proc literal_nets {register} {
  set inst [[ord::get_db_block] findInst $register]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $register]]
  }
  if {$inst eq "NULL"} {
    error "eco1: no register $register"
  }
  set start [[$inst findITerm QN] getNet]
  set found [dict create $start 0]
  set queue [list $start 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match INV* $cell] || [string match CKINV* $cell]} {
        set next [expr {1 - $polarity}]
      } elseif {[string match BUF* $cell] || [string match HB* $cell]} {
        set next $polarity
      } else {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $found $output]} continue
      dict set found $output $next
      lappend queue $output $next
    }
  }
  return $found
}

# Distance from a net's driver to an instance, in database units
proc driver_distance {net inst} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
    }
  }
  error "eco1: net [$net getName] has no driver"
}

set report [open $build/7_eco1_edits.txt w]
puts $report "# Bank map ECO on [file tail $stage_input]: XOR terms of address bits 13:10 rewired"
set touched [dict create]
set rewired 0
global_route -start_incremental
dict for {unit registers} $units {
  lassign $registers column_name row_name

  # Map each net that carries a column or row bit to its signal and polarity
  set carriers [dict create]
  set signal_nets [dict create]
  foreach {prefix name bits} [list c $column_name 6 r $row_name 2] {
    for {set bit 0} {$bit < $bits} {incr bit} {
      dict for {net polarity} [literal_nets "$unit.$name\[$bit\]\$_DFFE_PP_"] {
        dict lappend carriers $net [list $prefix$bit $polarity]
        dict lappend signal_nets $prefix$bit$polarity $net
      }
    }
  }

  # Find the gates whose inputs are all such nets and carry one XOR term
  set gates [dict create]
  dict for {net signals} $carriers {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match INV* $cell] || [string match CKINV* $cell] || [string match BUF* $cell]
          || [string match HB* $cell] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
      if {[llength $signals] != 1} {
        error "eco1: net [$net getName] carries [llength $signals] signals"
      }
      dict set gates $inst [$iterm getMTerm] [list $iterm $net {*}[lindex $signals 0]]
    }
  }
  set found 0
  dict for {inst pins} $gates {
    set term [lsort -unique [lmap {mterm entry} $pins {lindex $entry 2}]]
    set match [lsearch -exact [lmap pair $terms_10 {lsort $pair}] $term]
    if {$match < 0} continue
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs != [dict size $pins]} {
      error "eco1: [$inst getName] has inputs beside the terms $term"
    }
    incr found

    # Move each swapped input to the nearest net of the other signal, same polarity
    dict for {mterm entry} $pins {
      lassign $entry iterm old signal polarity
      if {![dict exists $swap $signal]} continue
      set wanted [dict get $swap $signal]$polarity
      if {![dict exists $signal_nets $wanted]} {
        error "eco1: no net carries [dict get $swap $signal] at polarity $polarity for [$inst getName]"
      }
      set new ""
      foreach candidate [dict get $signal_nets $wanted] {
        set distance [driver_distance $candidate $inst]
        if {$new eq "" || $distance < $nearest} {
          set new $candidate
          set nearest $distance
        }
      }
      $iterm disconnect
      $iterm connect $new
      dict set touched $old 1
      dict set touched $new 1
      incr rewired
      set line [format "%-24s %-22s %-20s %-4s %-3s from %-12s to %s" $unit [$inst getName] \
        [[$inst getMaster] getName] [$mterm getName] $polarity [$old getName] [$new getName]]
      puts $report $line
      puts "eco1: $line"
    }
  }
  if {$found != [llength $terms_10]} {
    error "eco1: $unit has $found XOR gates of the 1.0 terms, not [llength $terms_10]"
  }
}

# Count the cells, which a metal-only change leaves as they are
set cells [llength [$block getInsts]]
puts $report "rewired $rewired inputs of [expr {2 * [llength $terms_10]}] gates, [dict size $touched] nets, $cells cells unchanged"
puts "eco1: rewired $rewired inputs, [dict size $touched] nets to route again"

# Route the touched nets again, the rest stays as it is
dict for {net unused} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "rerouted [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $build/7_eco1_drc.rpt -droute_time_limit 2700 -verbose 1
if {[file size $build/7_eco1_drc.rpt] > 0} {
  error "eco1: the router left violations, see 7_eco1_drc.rpt"
}
if {[llength [$block getInsts]] != $cells} {
  error "eco1: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
check_placement -verbose
check_supplies
close $report

# Write the routed views of release 1.1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_db $build/final.odb
write_def $build/final.def
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v
write_spef $build/final.spef
