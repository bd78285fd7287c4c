# ============================================================================
# fill_timing.tcl : metal fill of the final layout for timing
# ============================================================================

set work $::env(FILL_WORK)
set_thread_count $::env(THREADS)

read_db $::env(FILL_SOURCE)/6_final.odb
set block [ord::get_db_block]

set existing [llength [$block getFills]]
if {$existing > 0} {
  error "$::env(FILL_SOURCE)/6_final.odb already holds $existing fill shapes"
}

# ----------------------------------------------------------------------------
# Fill by the platform's rules
# ----------------------------------------------------------------------------

set start [clock seconds]
density_fill -rules $work/fill_rules.json
puts [format "fill: density_fill %d s" [expr {[clock seconds] - $start}]]

# Fill shapes by layer, in database units
set die [$block getDieArea]
set file [open $work/fills.txt w]
puts $file "dbu [$block getDefUnits]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set counts [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  puts $file "$layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  dict incr counts $layer
}
close $file
dict for {layer count} $counts {
  puts [format "fill: %-10s %8d shapes" $layer $count]
}
if {[dict exists $counts TopMetal2]} {
  error "TopMetal2 was filled, which stays with the chip"
}

write_db $work/filled/6_final.odb

# ----------------------------------------------------------------------------
# Fill as wires of a grounded special net
# ----------------------------------------------------------------------------

# The extractor reads wires of nets and skips fill shapes. As wires of a
# grounded special net the same shapes are seen as grounded neighbours,
# an upper bound on the coupling of floating fill, which couples through
# its own capacitance in series.
set net [odb::dbNet_create $block FILL_GROUNDED]
$net setSpecial
$net setSigType GROUND
set swire [odb::dbSWire_create $net ROUTED]
foreach fill [$block getFills] {
  set rect [$fill getRect]
  odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
puts "fill: [llength [$swire getWires]] shapes moved to special net FILL_GROUNDED"

write_db $work/grounded/6_final.odb
