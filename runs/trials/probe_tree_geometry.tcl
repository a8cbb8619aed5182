# Probe for the record of trials cts-12 to cts-15 (runs/closure.rst, section Register clusters); output in excerpts/skew_trials.txt.
# Run as make clock-skew runs scripts/clock_skew.tcl, with CLOCK_ODB set (and PROBE_GROUP, a glob of clock gate names, for the tree probe).
# Probe: geometry of a gated clock tree (PROBE_GROUP pattern) in CLOCK_ODB
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[grt::have_routes]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    puts [format "MACRO %s %.1f %.1f %.1f %.1f" [$inst getName] [expr [$b xMin]/double($u)] [expr [$b yMin]/double($u)] [expr [$b xMax]/double($u)] [expr [$b yMax]/double($u)]]
  }
}
proc walk {net depth} {
  global u
  set loads {}
  set flops {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[string match BUF* $m] || [string match CLKBUF* $m] || [string match ICG* $m]} {
      lappend loads $inst
    } else { lappend flops $it }
  }
  set drv [$net getFirstOutput]
  set di [$drv getInst]
  lassign [$di getLocation] dx dy
  set fx {}; set fy {}; set arr {}
  foreach f $flops { lassign [$f getAvgXY] ok x y; lappend fx [expr $x/double($u)]; lappend fy [expr $y/double($u)]
     lappend arr [get_property [get_pins [$f getName /]] arrival_max_rise] }
  set slew 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} { set s [get_property [get_pins [$it getName /]] slew_max_rise]; if {$s>$slew} {set slew $s} } }
  set line [format "%s%s <%s> drv %s %s @(%.1f,%.1f) bufs %d flops %d slew %.1f" [string repeat "  " $depth] [$net getName] [$di getName] [[$di getMaster] getName] "" [expr $dx/double($u)] [expr $dy/double($u)] [llength $loads] [llength $flops] $slew]
  if {[llength $flops]} {
    append line [format " fx %.1f-%.1f fy %.1f-%.1f arr %.1f-%.1f" [tcl::mathfunc::min {*}$fx] [tcl::mathfunc::max {*}$fx] [tcl::mathfunc::min {*}$fy] [tcl::mathfunc::max {*}$fy] [tcl::mathfunc::min {*}$arr] [tcl::mathfunc::max {*}$arr]]
  }
  puts $line
  foreach l $loads {
    set o [$l getFirstOutput]
    if {$o eq "NULL" || [$o getNet] eq "NULL"} {
      lassign [$l getLocation] x y
      puts [format "%s  (dummy %s %s @(%.1f,%.1f))" [string repeat "  " $depth] [$l getName] [[$l getMaster] getName] [expr $x/double($u)] [expr $y/double($u)]]
      continue
    }
    walk [$o getNet] [expr $depth+1]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(PROBE_GROUP) [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "GATE %s @(%.1f,%.1f) clk net %s" [$inst getName] [expr $x/double($u)] [expr $y/double($u)] [[[$inst findITerm CLK] getNet] getName]]
    walk [[$inst findITerm GCLK] getNet] 1
  }
}
if {[info exists ::env(PROBE_NET)]} { walk [$block findNet $::env(PROBE_NET)] 0 }
exit 0
