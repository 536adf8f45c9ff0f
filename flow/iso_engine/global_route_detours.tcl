# Nets that the last global route sent far round, given guides of their own
#
# Each full route of the top ends with a few nets laid millimetres round
# crowded gcells by the iterations that remove overflow, and a different few
# on every route. Detailed routing follows the guides to within tens of um
# (top-route-19: 6,311 mm routed on 6,215 mm of guides, no net more than
# 63 um over), so the detours reach the routed top whole. Top-route-20's
# last route left 106 nets over twice their pins' half-perimeter plus
# 100 um, with 207 mm of guides for 73 mm of half-perimeter
# (u_merge/pair_23[144]: 4.3 mm for 0.7 mm) and slews up to 8.4 ns, and
# setup on its guides fell from -0.09 to -3.49 ns. Here those nets are
# routed again alone, which gives them paths near their shortest (91 mm of
# guides on the same nets), and the detailed router makes room for them
# among the others.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_guides.odb 5_1_grt_guides.sdc
set block [ord::get_db_block]

# Half-perimeter of a net's pins and the length of its guides, in um
proc net_spans {block net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return {0 0}
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set guides 0
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne [$guide getViaLayer]} {
      continue
    }
    set box [$guide getBox]
    # A guide spans whole gcells; its length less one gcell is the wire
    set guides [expr {$guides + (max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / 1000.0}]
  }
  return [list $hpwl $guides]
}

set detoured {}
set hpwl_sum 0
set guide_sum 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  lassign [net_spans $block $net] hpwl guides
  if {$guides > 2 * $hpwl + 100} {
    lappend detoured $net
    set hpwl_sum [expr {$hpwl_sum + $hpwl}]
    set guide_sum [expr {$guide_sum + $guides}]
  }
}
puts [format "Detours: %d nets, %.1f mm of guides for %.1f mm of half-perimeter" \
  [llength $detoured] [expr {$guide_sum / 1000}] [expr {$hpwl_sum / 1000}]]

source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/groute_layers.tcl
foreach net $detoured {
  $net clearGuides
  grt::add_net_to_route $net
}
if {[llength $detoured]} {
  global_route -allow_congestion
}

set left 0
set guide_sum 0
foreach net $detoured {
  lassign [net_spans $block $net] hpwl guides
  set guide_sum [expr {$guide_sum + $guides}]
  if {[llength [$net getGuides]] == 0} {
    error "Detours: [$net getName] has no guides after its route"
  }
  if {$guides > 2 * $hpwl + 100} {
    incr left
  }
}
puts [format "Detours: routed again, %.1f mm of guides, %d nets still over" \
  [expr {$guide_sum / 1000}] $left]

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
