# Metal revision, second step: a scratch route of the nets that the spare
# map touched. Every other routed net is held as special wiring, so that
# the router can neither move nor rip it, and only the fix's layers are
# open to the new wires. The next step splices the routed nets back into
# the edited layout.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

set level $::env(METAL_LEVEL)
set layers [set metal_${level}_layers]
set results $::env(RESULTS_DIR)
set reports $results/reports

read_physical
read_def $results/metal_edit.def
set block [ord::get_db_block]

# Nets to route
set route {}
set names [open $reports/metal_nets.txt]
while {[gets $names line] >= 0} {
  lassign $line name status
  if {$status in {rerouted new}} {
    dict set route $name 1
  }
}
close $names

# Held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $route [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, routing [dict size $route]"

# Route
set bottom [lindex $layers 0]
set top [lindex $layers end]
set signal_bottom [expr {$bottom eq "M1" && [llength $layers] > 2 ? "M2" : $bottom}]
set_routing_layers -signal $signal_bottom-$top
global_route -congestion_report_file $reports/metal_congestion.rpt -verbose
detailed_route -output_drc $reports/metal_route_drc.rpt \
  -bottom_routing_layer $signal_bottom -top_routing_layer $top -verbose 1

set drc [open $reports/metal_route_drc.rpt]
set text [read $drc]
close $drc
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "route report not understood (metal_route_drc.rpt)"
}
if {$violations} {
  error "detailed route left $violations violations (metal_route_drc.rpt)"
}
write_def $results/metal_route.def
