# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Leave the OCC flops out, since they clock the chains
set occ_prefixes {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_pll_gate\.u_icg$} [$inst getName] -> prefix]} {
    lappend occ_prefixes $prefix.
  }
}
if {[llength $occ_prefixes] != 2} {
  error "scan_swap: found [llength $occ_prefixes] OCCs, expected 2"
}

# Swap each plain flop for its scan twin, with SI tied back to its own QN until the chains are stitched
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub {^DFF([HL])QN(x[0-9]_ASAP7_75t_.*)$} [[$inst getMaster] getName] {SDF\1\2} twin_name]} continue
  set skip 0
  foreach prefix $occ_prefixes {
    if {[string first $prefix $name] == 0} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}__qn]
  }
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] ${name}__scan]
  odb::dbInst_destroy $inst
  $twin rename $name
  foreach pin {CLK D QN} {
    [$twin findITerm $pin] connect [dict get $nets $pin]
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept OCC flops kept"
