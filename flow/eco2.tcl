# Bank map and ID ECO of release 1.2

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

set report [open $build/7_eco2_edits.txt w]
puts $report "# Bank map and ID ECO on [file tail $stage_input]"
proc note {text} {
  global report
  puts $report $text
  puts "eco2: $text"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: net [$net getName] has no driver"
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco2: net $name exists"
  }
  return $net
}

proc new_inst {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco2: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Every net whose pins change is routed again
set touched [dict create]
proc touch {args} {
  global touched
  foreach net $args {
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}

proc move_pin {iterm net} {
  touch [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# Follow a net through inverters and buffers, and note the polarity of each
# net against the value that the first one carries at the given polarity
proc literal_from {start start_polarity} {
  set found [dict create $start $start_polarity]
  set queue [list $start $start_polarity]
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

proc literal_nets {inst} {
  return [literal_from [pin_net $inst QN] 1]
}

proc distance {inst other} {
  lassign [$inst getLocation] x0 y0
  lassign [$other getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Fill is taken out around each new cell, and put back after routing
set fill_patterns {FILLER* DECAP*}
set window_x 4000
set window_y 1080
set windows {}

# Sites of the scan chains, from the chain list of the start database
set chain_start $::env(CHAINS_START)

# -----------------------------------------------------------------------------
# New registers: the plane through the miss controller's two address stages.
# Each copies the enable logic of a column register of its stage, with the
# sibling's state and data bits replaced by its own.
set unit u_ref_cache.u_miss_ctrl
set registers [list \
  address_plane1 {address_column1[0]} {miss_column[0]} {miss_tag[13]} \
  address_plane2 {address_column2[0]} {address_column1[0]} address_plane1]

set new_cells {}
set new_registers {}
global_route -start_incremental
foreach {name sibling sibling_data data} $registers {
  set model [find_inst "$unit.$sibling\$_DFFE_PP_"]
  set model_data [find_inst "$unit.$sibling_data\$_DFFE_PP_"]
  set data_inst [find_inst "$unit.$data\$_DFFE_PP_"]
  set model_state [pin_net $model QN]
  set model_source [pin_net $model_data QN]
  set source [pin_net $data_inst QN]
  set gate_pin [driver_of [pin_net $model D]]
  set gate [$gate_pin getInst]
  if {[llength [loads_of [pin_net $model D]]] != 1} {
    error "eco2: the enable logic of $sibling drives more than its register"
  }

  lassign [$model getLocation] x y
  set register [new_inst [[$model getMaster] getName] "$unit.$name\$_DFFE_PP_" $x $y]
  set state [new_net "$unit.$name"]
  [$register findITerm QN] connect $state
  set logic [new_inst [[$gate getMaster] getName] "eco2_${name}_enable" {*}[$gate getLocation]]
  set next [new_net "eco2_${name}_next"]
  [$logic findITerm [[$gate_pin getMTerm] getName]] connect $next
  [$register findITerm D] connect $next
  [$register findITerm SE] connect [pin_net $model SE]
  touch [pin_net $model SE]
  set mapped 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq $model_state} {
      set net $state
      incr mapped 1
    } elseif {$net eq $model_source} {
      set net $source
      incr mapped 2
    }
    [$logic findITerm [[$iterm getMTerm] getName]] connect $net
    touch $net
  }
  if {$mapped != 3} {
    error "eco2: the enable logic of $sibling does not read its state and data bits once each"
  }
  touch $state $next
  lappend new_cells $register $logic
  lappend new_registers [list $register $model]
  lappend windows [$model getLocation] [$gate getLocation]
  note [format "register %-44s %s, enable logic %s copied from %s" [$register getName] \
    [[$register getMaster] getName] [[$logic getMaster] getName] [$gate getName]]
}

# -----------------------------------------------------------------------------
# Bank XOR. In each unit the 1.1 map is one gate per bit of 13:10, an XOR of
# a column and a row or column bit. The 1.2 map keeps the column bits of 11:10
# alone, XORs bit 12 with the plane and bit 13 with lc[0] ^ lr[0]; the gates
# of bits 11 and 10 give that term.
set units [list \
  u_ref_cache.u_miss_ctrl {address_column2 address_row2} u_ref_cache.u_miss_ctrl.address_plane2\$_DFFE_PP_ \
  u_wb_pack {mb_column sum_row} {u_wb_pack.sum_block[1]$_DFFE_PP_}]
set terms_11 {{c5 c1} {c4 c0} {c3 r1} {c2 r0}}

# Value of a gate's output from the values of its inputs
proc gate_value {cell values} {
  if {[string match XNOR2* $cell]} {
    return [expr {!([dict get $values A] ^ [dict get $values B])}]
  } elseif {[string match XOR2* $cell]} {
    return [expr {[dict get $values A] ^ [dict get $values B]}]
  } elseif {[string match AO32* $cell]} {
    dict with values {
      return [expr {($A1 && $A2 && $A3) || ($B1 && $B2)}]
    }
  }
  error "eco2: no function for cell $cell"
}

# Value of a net for one assignment of the unit's signals: a literal, or the
# output of one of the map's gates
proc net_value {net assignment} {
  global literal gates
  set name [$net getName]
  if {[dict exists $literal $name]} {
    lassign [dict get $literal $name] signal polarity
    return [expr {[dict get $assignment $signal] ^ $polarity}]
  }
  set iterm [driver_of $net]
  set inst [$iterm getInst]
  if {[lsearch -exact $gates $inst] < 0} {
    error "eco2: net $name is neither a literal nor a map gate's output"
  }
  set values [dict create]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      dict set values [[$input getMTerm] getName] [net_value [$input getNet] $assignment]
    }
  }
  return [gate_value [[$inst getMaster] getName] $values]
}

# Polarity of a net against a function of the signals, checked on every
# assignment
proc polarity {net function} {
  set signals {c0 c1 c2 c3 c4 c5 r0 r1 p}
  set found ""
  for {set code 0} {$code < 512} {incr code} {
    set assignment [dict create]
    set index 0
    foreach signal $signals {
      dict set assignment $signal [expr {($code >> $index) & 1}]
      incr index
    }
    set expected [expr [string map [concat {*}[lmap signal $signals {list $signal [dict get $assignment $signal]}]] $function]]
    set difference [expr {[net_value $net $assignment] ^ $expected}]
    if {$found eq ""} {
      set found $difference
    } elseif {$found != $difference} {
      error "eco2: net [$net getName] is not [join $function {}] in either polarity"
    }
  }
  return $found
}

# Nearest net that carries a signal at a polarity
proc literal_net {signal polarity inst} {
  global literal
  set best ""
  dict for {name entry} $literal {
    if {$entry ne [list $signal $polarity]} continue
    set net [[ord::get_db_block] findNet $name]
    set driver [[driver_of $net] getInst]
    set far [distance $driver $inst]
    if {$best eq "" || $far < $nearest} {
      set best $net
      set nearest $far
    }
  }
  if {$best eq ""} {
    error "eco2: no net carries $signal at polarity $polarity near [$inst getName]"
  }
  return $best
}

# Replace one signal by another on every input of a gate that carries it
proc substitute {inst from to {flip 0}} {
  global literal
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getNet] getName]
    if {![dict exists $literal $name]} continue
    lassign [dict get $literal $name] signal polarity
    if {$signal ne $from} continue
    set net [literal_net $to [expr {$polarity ^ $flip}] $inst]
    note [format "  %-14s %-20s %-3s %s -> %s (%s at %d)" [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] $name [$net getName] $to [expr {$polarity ^ $flip}]]
    move_pin $iterm $net
  }
}

# Polarities of a signal on a gate's inputs
proc input_polarities {inst signal} {
  global literal
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getNet] getName]
    if {[dict exists $literal $name] && [lindex [dict get $literal $name] 0] eq $signal} {
      lappend found [lindex [dict get $literal $name] 1]
    }
  }
  return [lsort -unique $found]
}

set removed_cells {}
foreach {unit registers plane_register} $units {
  lassign $registers column_name row_name
  note "$unit: bank XOR"

  # Literal nets of the column, row and plane bits
  set literal [dict create]
  foreach {prefix name bits} [list c $column_name 6 r $row_name 2] {
    for {set bit 0} {$bit < $bits} {incr bit} {
      dict for {net polarity} [literal_nets [find_inst "$unit.$name\[$bit\]\$_DFFE_PP_"]] {
        dict set literal [$net getName] [list $prefix$bit $polarity]
      }
    }
  }
  dict for {net polarity} [literal_nets [find_inst $plane_register]] {
    dict set literal [$net getName] [list p $polarity]
  }

  # Find the gate of each bit: all its inputs are literals of its two terms
  set candidates [dict create]
  dict for {name entry} $literal {
    foreach iterm [loads_of [[ord::get_db_block] findNet $name]] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[string match INV* $cell] || [string match CKINV* $cell] || [string match BUF* $cell]
          || [string match HB* $cell] || [$master isSequential]} continue
      dict lappend candidates $inst [lindex $entry 0]
    }
  }
  set map_gates [dict create]
  dict for {inst signals} $candidates {
    set inputs [llength [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {[llength $signals] != $inputs} continue
    set term [lsort -unique $signals]
    set bit [lsearch -exact [lmap pair $terms_11 {lsort $pair}] $term]
    if {$bit < 0} continue
    if {[dict exists $map_gates $bit]} {
      error "eco2: $unit has two gates of the term $term"
    }
    dict set map_gates $bit $inst
  }
  if {[dict size $map_gates] != 4} {
    error "eco2: $unit has [dict size $map_gates] gates of the 1.1 terms, not 4"
  }
  lassign [lmap bit {0 1 2 3} {dict get $map_gates $bit}] gate13 gate12 gate11 gate10
  set gates [list $gate13 $gate12 $gate11 $gate10]

  # Output polarity of each gate against its 1.1 bit
  set out13 [pin_net $gate13 Y]
  set out12 [pin_net $gate12 Y]
  set out11 [pin_net $gate11 Y]
  set out10 [pin_net $gate10 Y]
  set q13 [polarity $out13 {c5 ^ c1}]
  set q12 [polarity $out12 {c4 ^ c0}]
  set q11 [polarity $out11 {c3 ^ r1}]
  set q10 [polarity $out10 {c2 ^ r0}]
  foreach bit {13 12 11 10} {
    note [format "  bit %d: %s %s, output %s at polarity %d" $bit [[set gate$bit] getName] \
      [[[set gate$bit] getMaster] getName] [[set out$bit] getName] [set q$bit]]
  }

  # Bits 11 and 10 are the column bits alone: their loads take the column
  # literal of the gate's polarity
  foreach {bit signal} {11 c3 10 c2} {
    set gate [set gate$bit]
    set out [set out$bit]
    foreach iterm [loads_of $out] {
      set net [literal_net $signal [set q$bit] $gate]
      note [format "  bit %d load %s/%s moves to %s (%s at %d)" $bit [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] $signal [set q$bit]]
      move_pin $iterm $net
    }
  }

  # Bit 12 takes the plane in place of lc[0]
  substitute $gate12 c0 p

  # The gates of bits 10 and 11 give lc[0] ^ lr[0] in the polarities that
  # bit 13 reads in place of lc[1]
  set wanted [input_polarities $gate13 c1]
  substitute $gate10 c2 c0
  if {[lindex $wanted 0] != $q10} {
    substitute $gate10 r0 r0 1
  }
  set term_nets [dict create [lindex $wanted 0] $out10]
  if {[llength $wanted] == 2} {
    substitute $gate11 c3 c0
    substitute $gate11 r1 r0
    if {[lindex $wanted 1] != $q11} {
      substitute $gate11 r0 r0 1
    }
    dict set term_nets [lindex $wanted 1] $out11
  } else {
    note "  [$gate11 getName] [[$gate11 getMaster] getName] is no longer needed and is removed"
    lappend removed_cells [$gate11 getName]
    touch {*}[lmap iterm [$gate11 getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    dict unset touched [$out11 getName]
    odb::dbInst_destroy $gate11
    odb::dbNet_destroy $out11
    set gates [list $gate13 $gate12 $gate10]
  }
  dict for {polarity net} $term_nets {
    foreach iterm [$gate13 getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getNet] getName]
      if {[dict exists $literal $name] && [dict get $literal $name] eq [list c1 $polarity]} {
        note [format "  %-14s %-20s %-3s %s -> %s (lc0 ^ lr0 at %d)" [$gate13 getName] \
          [[$gate13 getMaster] getName] [[$iterm getMTerm] getName] $name [$net getName] $polarity]
        move_pin $iterm $net
      }
    }
  }

  # Check the new map on every assignment: each former output net, now on
  # its loads' side, carries the 1.2 bit at the 1.1 polarity
  foreach {bit function} {13 {c5 ^ c0 ^ r0} 12 {c4 ^ p}} {
    if {[polarity [set out$bit] $function] != [set q$bit]} {
      error "eco2: $unit bit $bit has the wrong polarity"
    }
  }
  foreach gate $gates {
    lappend windows [$gate getLocation]
  }
  note "  bits 13:10 checked on all 512 assignments of c0..c5, r0, r1 and the plane"
}

# -----------------------------------------------------------------------------
# ID register: the version byte goes from 1 to 2. Bit 30 of the read data is
# set by ID alone, so the term that loads it into apb_prdata[30] is the load
# of ID: bit 1 gains it and bit 0 loses it.
set loaded [find_inst {u_apb_regs.apb_prdata[30]$_SDFFE_PP0P_}]
set load_gate [[driver_of [pin_net $loaded D]] getInst]
if {![string match AO21* [[$load_gate getMaster] getName]]} {
  error "eco2: apb_prdata\[30\] is not loaded through an AO21"
}
set own [literal_nets $loaded]
set hold_inputs [lmap pin {A1 A2} {dict exists $own [pin_net $load_gate $pin]}]
if {[lsort $hold_inputs] ne {0 1}} {
  error "eco2: the AO21 of apb_prdata\[30\] does not hold the register on one of A1, A2"
}
set id_load [pin_net $load_gate B]
set id_driver [[driver_of $id_load] getInst]
if {![string match INV* [[$id_driver getMaster] getName]]} {
  error "eco2: the ID load term is not driven by an inverter"
}
set id_load_n [pin_net $id_driver A]
note "ID: load term [$id_load getName] from [$load_gate getName], inverse [$id_load_n getName]"

foreach {bit master term} [list 1 OR2x2_ASAP7_75t_R $id_load 0 AND2x2_ASAP7_75t_R $id_load_n] {
  set register [find_inst "u_apb_regs.apb_prdata\[$bit\]\$_SDFFE_PP0P_"]
  set old [pin_net $register D]
  set gate [new_inst $master eco2_id_bit$bit {*}[$register getLocation]]
  set next [new_net eco2_id_bit${bit}_next]
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect $term
  [$gate findITerm Y] connect $next
  move_pin [$register findITerm D] $next
  touch $old $term
  lappend new_cells $gate
  lappend windows [$register getLocation]
  note [format "ID bit %d: %s %s between %s and %s/D, with %s" $bit [$gate getName] $master \
    [$old getName] [$register getName] [$term getName]]
}
# -----------------------------------------------------------------------------
# Response valid: beats of cached data go on while an mclk reset restarts the
# block, so the valid logic of ref_align reads the pixel-side run flag ORed
# with p_mclk_lost. The run flag is p_run and slot_table_loaded, formed from
# their QN outputs.
set run_literal [literal_nets [find_inst {u_reset_bridge.p_run$_SDFF_PP0_}]]
set loaded_literal [literal_nets [find_inst {u_slot_table.slot_table_loaded$_SDFFE_PP0P_}]]
set lost_register [find_inst {u_reset_bridge.p_mclk_lost$_SDFFE_PP0P_}]
set lost_literal [literal_nets $lost_register]

# Find the gates of the run flag and the nets that carry it
set flag_literal [dict create]
set flag_gates {}
dict for {net polarity} $run_literal {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(AND2|OR2|NAND2|NOR2)x} $cell -> kind]} continue
    set other [pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    if {![dict exists $loaded_literal $other]} continue
    set loaded_polarity [dict get $loaded_literal $other]
    set found ""
    foreach run {0 1} {
      foreach loaded {0 1} {
        set a [expr {$run ^ $polarity}]
        set b [expr {$loaded ^ $loaded_polarity}]
        set out [dict get [list AND2 [expr {$a && $b}] OR2 [expr {$a || $b}] \
          NAND2 [expr {!($a && $b)}] NOR2 [expr {!($a || $b)}]] $kind]
        lappend found [expr {$out ^ ($run && $loaded)}]
      }
    }
    if {[lsort -unique $found] ni {0 1}} continue
    set flag_literal [dict merge $flag_literal [literal_from [pin_net $inst Y] [lindex $found 0]]]
    lappend flag_gates [$inst getName]
  }
}
if {![llength $flag_gates]} {
  error "eco2: no gate forms the run flag from p_run and slot_table_loaded"
}

# Walk back from the valid register through buffers to its logic
set valid_register [find_inst {u_ref_cache.u_ref_align.ref_rsp_valid$_SDFF_PP0_}]
set net [pin_net $valid_register D]
while {1} {
  set logic [[driver_of $net] getInst]
  set cell [[$logic getMaster] getName]
  if {!([string match BUF* $cell] || [string match HB* $cell])} break
  set net [pin_net $logic A]
}
set flag_pins [lmap iterm [$logic getITerms] {
  expr {[$iterm isInputSignal] && [dict exists $flag_literal [$iterm getNet]] ? $iterm : [continue]}
}]
if {[llength $flag_pins] != 1} {
  error "eco2: the valid logic [$logic getName] reads the run flag at [llength $flag_pins] pins, not one"
}
set flag_pin [lindex $flag_pins 0]
if {[dict get $flag_literal [$flag_pin getNet]] != 0} {
  error "eco2: the valid logic reads the run flag inverted"
}

# The run flag OR p_mclk_lost is a NAND of their inverses
proc nearest_literal {literals wanted inst} {
  set best ""
  dict for {net polarity} $literals {
    if {$polarity != $wanted} continue
    set far [distance [[driver_of $net] getInst] $inst]
    if {$best eq "" || $far < $nearest} {
      set best $net
      set nearest $far
    }
  }
  if {$best eq ""} {
    error "eco2: no literal of polarity $wanted near [$inst getName]"
  }
  return $best
}
set flag_n [nearest_literal $flag_literal 1 $logic]
set lost_n [nearest_literal $lost_literal 1 $logic]
set gate [new_inst NAND2x1_ASAP7_75t_R eco2_response_run {*}[$logic getLocation]]
set next [new_net eco2_response_run_next]
[$gate findITerm A] connect $flag_n
[$gate findITerm B] connect $lost_n
[$gate findITerm Y] connect $next
set old [$flag_pin getNet]
move_pin $flag_pin $next
touch $flag_n $lost_n $next
lappend new_cells $gate
lappend windows [$logic getLocation]
note [format "response valid: %s NAND2x1 of %s (run flag inverted, from %s) and %s (p_mclk_lost inverted) to %s/%s in place of %s" \
  [$gate getName] [$flag_n getName] [join $flag_gates {, }] [$lost_n getName] [$logic getName] \
  [[$flag_pin getMTerm] getName] [$old getName]]

# -----------------------------------------------------------------------------
# Buffer each input of a new gate whose driver lies far away, beside the
# driver. Such a branch broke the slew limit of 0.32 ns at SS (0.38 ns over
# 205 um from an INVx3, 0.34 ns over 255 um from a register).
set far_limit 150000
foreach gate $new_cells {
  if {[[$gate getMaster] isSequential]} continue
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [[driver_of $net] getInst]
    set far [distance $driver $gate]
    if {$far <= $far_limit} continue
    set pin [[$iterm getMTerm] getName]
    set buffer [new_inst BUFx6f_ASAP7_75t_R "[$gate getName]_[string tolower $pin]_buffer" {*}[$driver getLocation]]
    set output [new_net "[$gate getName]_[string tolower $pin]_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    move_pin $iterm $output
    touch $net $output
    lappend new_cells $buffer
    lappend windows [$driver getLocation]
    note [format "buffer %s BUFx6f beside %s for %s/%s, %.1f um away" [$buffer getName] [$driver getName] \
      [$gate getName] $pin [expr {$far / 1000.0}]]
  }
}
global_connect

# -----------------------------------------------------------------------------
# Place the new cells in free sites next to their cones. Every other cell is
# locked, and the fill is taken out only in windows around the new cells.
set fill_removed 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set is_fill 0
  foreach pattern $fill_patterns {
    if {[string match $pattern $cell]} { set is_fill 1 }
  }
  if {!$is_fill} continue
  set box [$inst getBBox]
  foreach {x y} [concat {*}$windows] {
    if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
        && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
note "fill: $fill_removed cells taken out around [llength $new_cells] new cells"

set start_state [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  dict set start_state [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_state $name]} continue
  lassign [dict get $start_state $name] status x y orient
  $inst setPlacementStatus $status
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    error "eco2: $name moved in legalization"
  }
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  note [format "placed %-44s %-20s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Clock each new register from the nearest leaf buffer of its domain's tree
foreach entry $new_registers {
  lassign $entry register model
  set model_net [pin_net $model CLK]
  regsub {^clknet_leaf_[0-9]+_} [$model_net getName] {} tree
  set best ""
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$tree" [$net getName]]} continue
    set buffer [[driver_of $net] getInst]
    set far [distance $buffer $register]
    if {$best eq "" || $far < $nearest} {
      set best $net
      set nearest $far
    }
  }
  [$register findITerm CLK] connect $best
  touch $best
  note [format "clock %-44s from %s (%s, %.1f um away)" [$register getName] [$best getName] \
    [[[driver_of $best] getInst] getName] [expr {$nearest / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Stitch each new register into a chain of its domain, at its place on the
# scan script's Hilbert curve, ahead of the rising-edge flop that ends it
proc hilbert_index {x y} {
  set size 1024
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy]) / 1023.0}]
proc curve_index {inst} {
  global core span
  set box [$inst getBBox]
  set x [expr {min(1023, max(0, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $span)))}]
  set y [expr {min(1023, max(0, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $span)))}]
  return [hilbert_index $x $y]
}

# Read the chain list of the start database
set chains {}
set input [open $chain_start]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) domain (\S+) length (\d+) falling (\d+)$} $line -> index domain length falling]} {
    lappend chains [list $index $domain $falling {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset chains end 3 [concat [lindex $chains end 3] [list $name]]
  } else {
    error "eco2: unparsed line in $chain_start: $line"
  }
}
close $input

foreach entry $new_registers {
  lassign $entry register model
  set domain [regsub {^clknet_leaf_[0-9]+_([a-z_]+?)(_tap_.*)?$} [[pin_net $model CLK] getName] {\1}]
  set position [curve_index $register]

  # Take the chain whose span of the curve holds the register, else the
  # nearest one
  set best ""
  foreach chain $chains {
    lassign $chain index chain_domain falling names
    if {$chain_domain ne $domain} continue
    set rising [lrange $names $falling end-1]
    set indices [lmap name $rising {curve_index [find_inst $name]}]
    set low [tcl::mathfunc::min {*}$indices]
    set high [tcl::mathfunc::max {*}$indices]
    set gap [expr {$position < $low ? $low - $position : ($position > $high ? $position - $high : 0)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
      set best_indices $indices
    }
  }
  if {$best eq ""} {
    error "eco2: no chain of domain $domain"
  }
  set chain_position [lsearch -exact -index 0 $chains $best]
  lassign [lindex $chains $chain_position] index chain_domain falling names

  # Go ahead of the first rising-edge flop further along the curve
  set slot [expr {$falling + [llength $best_indices]}]
  set offset 0
  foreach value $best_indices {
    if {$value > $position} {
      set slot [expr {$falling + $offset}]
      break
    }
    incr offset
  }
  set next [find_inst [lindex $names $slot]]
  set scan_in [pin_net $next SI]
  [$register findITerm SI] connect $scan_in
  move_pin [$next findITerm SI] [pin_net $register QN]
  touch $scan_in
  set names [linsert $names $slot [$register getName]]
  if {[llength $names] > 1400} {
    error "eco2: chain $index would hold [llength $names] flops"
  }
  lset chains $chain_position 3 $names
  note [format "scan %-44s chain %d (%s) position %d of %d, ahead of %s" [$register getName] $index \
    $domain $slot [llength $names] [$next getName]]
}

set output [open $build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index domain falling names
  puts $output "chain $index domain $domain length [llength $names] falling $falling"
  foreach name $names {
    puts $output "  $name"
  }
}
close $output

# -----------------------------------------------------------------------------
# Route the touched nets again, the rest stays as it is
foreach net [concat {*}[lmap inst $new_cells {lmap iterm [$inst getITerms] {$iterm getNet}}]] {
  if {$net ne "NULL" && ![$net isSpecial]} {
    touch $net
  }
}
dict for {name net} $touched {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "rerouted $name"
}
global_route -end_incremental
detailed_route -output_drc $build/7_eco2_drc.rpt -droute_time_limit 2700 -verbose 1
if {[file size $build/7_eco2_drc.rpt] > 0} {
  error "eco2: the router left violations, see 7_eco2_drc.rpt"
}

# Fill the windows again, in each Vt's own cells since the implant layers differ
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

set logic_cells 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match FILLER* $cell] && ![string match DECAP* $cell]} {
    incr logic_cells
  }
}
note "cells added [llength $new_cells] ([join [lmap inst $new_cells {$inst getName}] {, }]), removed [llength $removed_cells] ([join $removed_cells {, }]), resized 0, moved 0"
note "nets rerouted [dict size $touched], cells other than fill $logic_cells"
close $report

# Write the routed views of release 1.2
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v
write_spef $build/final.spef
