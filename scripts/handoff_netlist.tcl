# Hand-off netlists of one level, with and without supply pins, and its DEF, from the final database

foreach name {HANDOFF_DB HANDOFF_NETLIST HANDOFF_PG_NETLIST HANDOFF_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF_NETLIST FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(HANDOFF_DB)]} {
  puts "HANDOFF_NETLIST FAIL: no database $::env(HANDOFF_DB)"
  exit 1
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Fill and other cells without logic stay out. Antenna diodes stay in,
# because the SPEF names them and their pins load the nets.
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    foreach pattern {CORE_SPACER CORE_WELLTAP CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER} {
      if {[string match $pattern $type]} {
        lappend left_out [$master getName]
        break
      }
    }
  }
}

write_verilog -remove_cells $left_out $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $left_out $::env(HANDOFF_PG_NETLIST)
write_def $::env(HANDOFF_DEF)

set kept 0
set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $left_out} {
    incr dropped
  } else {
    incr kept
  }
}
puts "HANDOFF_NETLIST [$block getName]: $kept instances written, $dropped fill and other cells without logic left out"
