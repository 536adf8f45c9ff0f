# Procedures shared by the stages of the timing ECO (eco_*.tcl)

# Extracted parasitics at sign-off's RC corners: the nominal extraction with
# its capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one
proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  foreach {corner rc} {slow max fast min} {
    exec python3 $::env(COMMON_FLOW)/../../scripts/handoff_spef.py $nominal $::env(RESULTS_DIR)/${name}_$rc.spef --corner $rc
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$rc.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# With the routed wires back, the router refused none of them on
# release-1.0's database. The retry stays for pins of untouched nets that
# it finds no access point for (DRT-1231, seen on top-route-9) and for any
# wire that it still refuses (DRT-1010). It names the nets in this stage's
# log, their wires are removed too, they keep their guides, and the routing
# runs again.
proc eco_route {route_args} {
  set block [ord::get_db_block]
  # A report left by an earlier run is never read as this one's
  set report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
  file delete -force $report
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco"}]
  set log [file join $::env(LOG_DIR) $stem.log]
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    set offset [file size $log]
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    after 2000
    set stream [open $log r]
    seek $stream $offset
    set text [read $stream]
    close $stream
    set names {}
    foreach {line name} [regexp -all -inline -line {DRT-(?:1010|1231)\].* net (\S+)\s*$} $text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error "ECO: detailed routing failed ($message) and named no net"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: routing attempt $attempt refused [llength $names] nets; their wires removed"
  }
  error "ECO: detailed routing failed twelve times"
}


# The signal nets that a detailed router's violation report names, and of
# those the nets in a violation with a macro (a tile or an SRAM), as a pair
proc eco_violation_nets {report} {
  if {![file exists $report]} {
    error "ECO: no violation report $report"
  }
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set block [ord::get_db_block]
  set names {}
  set macro_names {}
  foreach srcs [regexp -all -inline -line {^\s*srcs:.*$} $text] {
    set nets {}
    set macro 0
    foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $srcs] {
      # The report writes a name as the database holds it, where a bus bit
      # of a port keeps its escapes (row\[224\]), and an instance path may
      # come with escapes that the database lacks
      set plain [string map {\\ {}} $name]
      if {$kind eq "inst"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst $plain]
        }
        if {$inst eq "NULL"} {
          error "ECO: the violation report names instance $name, which the block lacks"
        }
        set macro [expr {$macro || [[$inst getMaster] isBlock]}]
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet $plain]
      }
      if {$net eq "NULL"} {
        error "ECO: the violation report names net $name, which the block lacks"
      }
      if {![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    lappend names {*}$nets
    if {$macro} {
      lappend macro_names {*}$nets
    }
  }
  if {[regexp -all {violation type:} $text] > 0 && [llength $names] == 0} {
    puts "ECO: the report's violations name no signal net"
  }
  return [list [lsort -unique $names] [lsort -unique $macro_names]]
}

# New guides for the named nets alone, on a global route of only those nets:
# a net whose incremental guides cross a macro, where the spine was full,
# gets them round it (seen on top-route-18's ECO: three wire-buffer nets
# crossed tile 4 and stayed shorted to it through 64 passes). Global route
# left the nets as they were while they kept their guides and wires, so
# both go first.
#
# Global route takes every other net's routed wires as blockages, and the
# layer derates of the flow's routes come on top, so on a routed top it
# finds the crowded gcells full and sends the named nets far round them. On
# top-route-18's ECO, 214 of the 1,364 changed nets got guides over twice
# their half-perimeter plus 100 um (1,242 mm of guides for 624 mm of
# half-perimeter), and the routed result read -15.77 ns. With the other
# nets' wires set aside, the guides came to 658 mm with one such detour, but
# the detailed router, left to find room among the kept wires along them,
# stood at 41,000 violations after 45 minutes in its second pass and was
# stopped. Here the wires stay as the usage that they are, and the derates,
# which stand in for wires not yet drawn, are taken off: 801 mm of guides,
# 38 nets with such a detour, no overflow.
proc eco_reguide {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
  global_route -allow_congestion -congestion_iterations 100 -critical_nets_percentage 30 \
    -resistance_aware
  puts "ECO: new guides for [llength $names] nets"
}

# Remove the routed wires of the named nets; their guides stay
proc eco_clear_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Routing rounds for the nets that the router's report still names, at most
# ECO_CLEANUP_ROUNDS: their wires go and they are routed again. They keep
# their guides, except the nets in a violation with a macro, which get new
# ones (eco_reguide). Returns the number of signal nets left in violations.
proc eco_cleanup {route_args report} {
  for {set round 1} {$round <= $::env(ECO_CLEANUP_ROUNDS)} {incr round} {
    lassign [eco_violation_nets $report] names macro_names
    if {[llength $names] == 0} {
      break
    }
    if {[llength $macro_names]} {
      puts "ECO: cleanup round $round, new guides for [llength $macro_names] nets in violations with a macro: $macro_names"
      eco_reguide $macro_names
    }
    eco_clear_wires $names
    puts "ECO: cleanup round $round, wires of [llength $names] nets in violations removed: $names"
    eco_route $route_args
  }
  set left [llength [lindex [eco_violation_nets $report] 0]]
  puts "ECO: routing ended with $left signal nets in violations"
  return $left
}

# Antenna values of the macros' input pins, as their LEF files in
# ADDITIONAL_LEFS give them: a dict of master, pin and a list of
# {keyword value layer}. Only the default oxide model is read; a pin with
# another stops the stage.
proc lef_pin_antennas {} {
  set result {}
  foreach path $::env(ADDITIONAL_LEFS) {
    set stream [open $path r]
    set lines [split [read $stream] "\n"]
    close $stream
    set master ""
    set pin ""
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set master [lindex $words 1]
        }
        PIN {
          if {$master ne ""} {
            set pin [lindex $words 1]
          }
        }
        END {
          if {$pin ne "" && [lindex $words 1] eq $pin} {
            set pin ""
          } elseif {[lindex $words 1] eq $master} {
            set master ""
          }
        }
        ANTENNAMODEL {
          if {$pin ne "" && [lindex $words 1] ne "OXIDE1"} {
            error "$path: $master $pin has antenna model [lindex $words 1], which the flow does not read"
          }
        }
        ANTENNAGATEAREA - ANTENNAMAXAREACAR - ANTENNAMAXSIDEAREACAR - ANTENNAMAXCUTCAR {
          if {$pin ne ""} {
            set layer [expr {[lindex $words 2] eq "LAYER" ? [lindex $words 3] : ""}]
            set entries [expr {[dict exists $result $master $pin] ? [dict get $result $master $pin] : {}}]
            lappend entries [list [lindex $words 0] [lindex $words 1] $layer]
            dict set result $master $pin $entries
          }
        }
      }
    }
  }
  return $result
}

# Sets the antenna model of every macro input pin that its LEF gives a gate
# area to the LEF's values, with the gate area multiplied by SCALE, and
# returns the number of pins set. At 1.0 the models are the LEF's own again.
proc macro_pin_models {scale} {
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set pins 0
  dict for {name entries} [lef_pin_antennas] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      continue
    }
    dict for {pin values} $entries {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "the LEF of $name names pin $pin, which the database lacks"
      }
      if {[lsearch -index 0 $values ANTENNAGATEAREA] < 0} {
        continue
      }
      set model [$mterm createDefaultAntennaModel]
      foreach value $values {
        lassign $value keyword area layer_name
        set layer [expr {$layer_name eq "" ? "NULL" : [$tech findLayer $layer_name]}]
        if {$layer eq "NULL" && $layer_name ne ""} {
          error "the LEF of $name names layer $layer_name, which the technology lacks"
        }
        switch $keyword {
          ANTENNAGATEAREA {$model addGateAreaEntry [expr {$area * $scale}] $layer}
          ANTENNAMAXAREACAR {$model addMaxAreaCAREntry $area $layer}
          ANTENNAMAXSIDEAREACAR {$model addMaxSideAreaCAREntry $area $layer}
          ANTENNAMAXCUTCAR {$model addMaxCutCAREntry $area $layer}
        }
      }
      incr pins
    }
  }
  return $pins
}

# The macro libraries as the database holds them, written out as LEF
proc macro_lef_text {path} {
  set libs {}
  foreach name [dict keys [lef_pin_antennas]] {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      lappend libs [$master getLib]
    }
  }
  set text ""
  foreach lib [lsort -unique $libs] {
    odb::write_macro_lef $lib $path
    append text [read_file $path]
  }
  return $text
}

# The router's antenna check reads the macros' abstracts, which leave out the
# wire inside an SRAM behind each input pin. The macros' input pins are
# judged here with that wire counted: their gate areas are cut to
# 1 - MACRO_PIN_OWN_SHARE of the abstract's, so that a pin is over the ratio
# once the route's metal reaches that share less than the limit.
# macro_pins_lef sets the LEF's models again. Both first set the models from
# the LEF files and stop unless the macro libraries then write out as they
# did when the database was loaded, so the models that the stage writes with
# the database are the LEF's.
proc macro_pins_strict {} {
  set path $::env(REPORTS_DIR)/macro_pin_models.lef
  set ::macro_lef_loaded [macro_lef_text $path]
  set pins [macro_pins_lef]
  macro_pin_models [expr {1.0 - $::env(MACRO_PIN_OWN_SHARE)}]
  puts "ECO: $pins macro input pins judged with [expr {round(100 * $::env(MACRO_PIN_OWN_SHARE))}]% of the ratio left to the macro's own wire"
}

proc macro_pins_lef {} {
  set pins [macro_pin_models 1.0]
  if {$pins == 0} {
    error "no macro input pin has a gate area in the LEF files, so the macro pins cannot be judged"
  }
  set path $::env(REPORTS_DIR)/macro_pin_models.lef
  if {[macro_lef_text $path] ne $::macro_lef_loaded} {
    error "the macro pins' antenna models set from the LEF files differ from the ones loaded with the database ($path)"
  }
  return $pins
}

proc read_file {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

# Rounds of diodes on the routed nets over the antenna ratio, each followed
# by routing among the kept wires and the cleanup rounds of eco_cleanup, at
# most ROUNDS of them. The repair puts each diode beside the gate or macro
# pin that is over the ratio, where the router joins it to the net's metal
# next to the pin. The diodes' incremental global route may cross crowded
# gcells: without -allow_congestion it marks the guides congested, and the
# router then refuses them all (DRT-0352, seen on top-route-18's ECO).
# Returns the number of nets still over the ratio.
proc eco_antenna_rounds {route_args report rounds} {
  set round 0
  while {[set over [check_antennas]] && $round < $rounds} {
    incr round
    puts "ECO: antenna round $round, $over nets over the ratio"
    repair_antennas -allow_congestion
    eco_route $route_args
    eco_cleanup $route_args $report
  }
  set over [check_antennas]
  puts "ECO: $over nets over the antenna ratio after $round antenna rounds"
  return $over
}

# The flow's detailed route options, with its report and last pass
proc flow_route_args {report end_iteration} {
  set route_args [list -output_drc $report -verbose 1 -droute_end_iter $end_iteration]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  return $route_args
}
