# Probe: clock tree buffers whose nearest load lies more than 40 um away, with their loads' centre, in the
# database ODB (openroad -exit -no_init runs/trials/probe_stranded_buffers.tcl with ODB set). Used for
# excerpts/stranded_buffer_final13.txt, on run final-13's tree-stage and final databases.
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match BUF* $m]} { continue }
  set out [$inst getFirstOutput]; if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  set net [$out getNet]; if {[$net getSigType] ne "CLOCK"} continue
  lassign [$out getAvgXY] ok dx dy
  set n 0; set sx 0; set sy 0; set minD 1e12; set maxD 0
  foreach p [$net getITerms] { if {![$p isInputSignal]} continue; lassign [$p getAvgXY] ok x y; incr n; set sx [expr $sx+$x]; set sy [expr $sy+$y]; set d [expr abs($x-$dx)+abs($y-$dy)]; set minD [expr min($minD,$d)]; set maxD [expr max($maxD,$d)] }
  if {$n == 0} continue
  if {$minD > 40*$units} { puts [format "FAR %s %s loads %d at %.1f %.1f, loads centre %.1f %.1f, nearest %.1f farthest %.1f um" [$inst getName] $m $n [expr $dx/$units] [expr $dy/$units] [expr $sx/$n/$units] [expr $sy/$n/$units] [expr $minD/$units] [expr $maxD/$units]] }
}
