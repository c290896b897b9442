# demap_top, 1.2 GHz grade: stronger drivers on long clock nets
#
# Dealing the egress bay's registers out by height leaves the tree above the
# leaves as built, and in the grade's layout one gated branch's buffer (a
# BUFx4) then drove leaf buffers at both ends of the bay, 150 um apart: 95 ps
# at SS, over the 80 ps clock-path limit. Every clock buffer whose net has a
# pin above clock_slew_upsize takes the strongest clock buffer.
estimate_parasitics -placement
set strongest [[ord::get_db] findMaster [lindex $clock_buffers end]]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    }
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers || $worst <= $clock_slew_upsize} {
    continue
  }
  if {[$driver getMaster] ne $strongest} {
    $driver swapMaster $strongest
    incr upsized
  }
}
puts "clock buffers upsized for slew: $upsized"
join_bay_group
detailed_placement
