# Routed design delays as SDF

set corner $::env(CORNER)
set output $::env(SDF)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set macros {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
if {$corner ni {SS FF}} {
  puts "write_sdf: FAIL, CORNER must be SS or FF, not $corner"
  exit 2
}
foreach name {DEF SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "write_sdf: FAIL, $name is not set or names no file"
    exit 2
  }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# Read the corner's cells
puts "write_sdf: reading $corner Liberty"
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}

# Read the macros at their only corner. Their arcs are typical, so delays
# through them are estimates at SS and FF alike.
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Load the routed design
puts "write_sdf: reading $::env(DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Annotate the extracted parasitics and check that every net took them
puts "write_sdf: reading $::env(SPEF)"
read_spef $::env(SPEF)
report_parasitic_annotation

# Write delays with nets as interconnect and ports as ideal edges
puts "write_sdf: writing $output"
write_sdf -divider / -digits 4 -no_timestamp $output
puts "write_sdf: done"
