# ============================================================================
# clock_spacing.tcl : router check of the final layout's wiring
# ============================================================================

# SPACING_PASS names the output files. SPACING_SHIFT moves the check's
# tiles by that many global-routing cells, and SPACING_BOX limits the
# check to a box in database units.

set work $::env(SPACING_WORK)
set pass $::env(SPACING_PASS)
set_thread_count $::env(THREADS)
read_db $::env(SPACING_LAYOUT)

set block [ord::get_db_block]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Tiles of the check
# ----------------------------------------------------------------------------

# The router checks the layout in tiles of seven routing cells, each with
# a margin, and a marker can come from a tile's edge alone. A second pass
# over tiles moved by part of a tile tells those markers apart. The first
# and last cells of a row reach the die's edges.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(SPACING_LAYOUT) has no routing grid"
}
set cells {}
foreach axis {X Y} {
  if {[$grid getNumGridPatterns$axis] != 1} {
    error "the routing grid has [$grid getNumGridPatterns$axis] patterns in $axis, not one"
  }
  lassign [$grid getGridPattern$axis 0] origin count step
  lappend cells $step
  set shift [expr {$::env(SPACING_SHIFT) * $step}]
  set patterns($axis) [list [expr {$origin + $shift}] [expr {$count - $::env(SPACING_SHIFT)}] $step]
}
if {$::env(SPACING_SHIFT) != 0} {
  $grid resetGrid
  $grid addGridPatternX {*}$patterns(X)
  $grid addGridPatternY {*}$patterns(Y)
}
set file [open $work/$pass.tiles w]
puts $file "dbu [$block getDefUnits]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file "x $patterns(X)"
puts $file "y $patterns(Y)"
close $file

# ----------------------------------------------------------------------------
# Router check
# ----------------------------------------------------------------------------

set box {}
if {[info exists ::env(SPACING_BOX)] && $::env(SPACING_BOX) ne ""} {
  set box [list -box $::env(SPACING_BOX)]
}
set report $work/$pass.rpt
file delete $report
set start [clock seconds]
drt::check_drc -output_file $report {*}$box
if {![file exists $report]} {
  error "the router check wrote no $report"
}

# Count of each rule's markers as the database holds them, for the
# report's reader to match
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the router check left no marker category DRC"
}
set count 0
set file [open $work/$pass.counts w]
foreach rule [$category getMarkerCategories] {
  puts $file "[$rule getMarkerCount]\t[$rule getName]"
  incr count [$rule getMarkerCount]
}
close $file
puts [format "clock spacing: %s %d markers, %d s" $pass $count [expr {[clock seconds] - $start}]]

# The net of each pin and port that the report names
set file [open $report]
set text [read $file]
close $file
set file [open $work/$pass.pins w]
foreach {match kind name} [regexp -all -inline -line {(iterm|bterm):(\S+)} $text] {
  set object [expr {$kind eq "iterm" ? [$block findITerm $name] : [$block findBTerm $name]}]
  if {$object eq "NULL"} {
    error "the report names $kind $name, which the layout lacks"
  }
  set net [$object getNet]
  puts $file "$kind:$name\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
close $file

# ----------------------------------------------------------------------------
# Nets with a rule
# ----------------------------------------------------------------------------

# Each net's non-default rule with its spacing on each layer, in database units
set routing_layers [lmap layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer
}]
set file [open $work/nets.tsv w]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set spacings {}
  foreach layer $routing_layers {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} { lappend spacings "[$layer getName]=[$layer_rule getSpacing]" }
  }
  puts $file [join [list [$net getName] [$rule getName] {*}$spacings] \t]
}
close $file
