# Flow check on a placed database (CHECK_DB) against its SDC (CHECK_SDC) and Liberty (CHECK_LIBS)

set ::failures 0
proc report_check {item passed detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Constraints that match nothing
# Every warning of the timer while the SDC is read counts as a miss, so a
# name that matches nothing fails here instead of being dropped quietly.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
set read_error ""
if {[catch {read_sdc $::env(CHECK_SDC)} read_error]} {
  lappend ::sdc_warnings "read_sdc: $read_error"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
report_check sdc_names [expr {[llength $::sdc_warnings] == 0}] \
  "[file tail $::env(CHECK_SDC)] read with [llength $::sdc_warnings] warnings[expr {[llength $::sdc_warnings] ? ": [lrange $::sdc_warnings 0 4]" : ""}]"

# Unconstrained endpoints and the rest of check_setup
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
set summary {}
foreach problem $problems {
  lappend summary [string trim [lindex $problem 0]]
}
report_check constrained [expr {[llength $problems] == 0}] \
  "check_setup found [llength $problems] kinds of problem[expr {[llength $problems] ? ": [join $summary {; }]" : ""}]"

# Macro placement
set die [$block getDieArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
set misplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
      || [$inst getOrient] ni {R0 MX MY R180}
      || $x % $grid || $y % $grid
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend misplaced [$inst getName]
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend misplaced "[$first getName] on [$second getName]"
    }
  }
}
report_check macros [expr {[llength $misplaced] == 0}] \
  "[llength $macros] macros placed inside the die, on the grid, unturned and apart[expr {[llength $misplaced] ? ", except: [lrange $misplaced 0 9]" : ""}]"

# Supplies
# Before legalisation the cells do not sit on the rails yet, so the grid is
# then checked without them.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isCore]
      && (($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight])} {
    set legal 0
    break
  }
}
set grid_options [expr {$legal ? {} : {-floorplanning}}]
if {$legal} {
  set failed [catch {check_placement} message]
  report_check placement [expr {!$failed}] "check_placement[expr {$failed ? ": $message" : " is clean"}]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set failed [catch {check_power_grid -net $name {*}$grid_options} message]
  report_check grid_$name [expr {!$failed}] \
    "check_power_grid -net $name $grid_options[expr {$failed ? ": $message" : ""}]"
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_check supply_pins [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] cell supply pins on no net[expr {[llength $unconnected] ? ": [lrange $unconnected 0 9]" : ""}]"

puts "check_flow: $::failures failed"
if {$::failures} {
  exit 1
}
