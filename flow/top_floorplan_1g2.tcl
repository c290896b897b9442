# demap_top, 1.2 GHz grade: the west port registers at the west end
#
# Global placement drew the weight-load port register 170 to 230 um into the
# spine, toward the weight bus, and wl_data, with 253 ps inside, then spent
# 80 ps of it on that wire. The port registers of both west ports and the
# west ports' reset synchronizer are held in a region at the spine's west
# end, beside their pins. Other cells may stand there too.
set region [odb::dbRegion_create $block west_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_margin] [dbu $spine_bottom] \
  [dbu [expr {$core_margin + $west_port_span}]] [dbu $spine_top]
set group [odb::dbGroup_create $region west_ports]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $west_port_cells {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "west ports region: $members cells in [format %.1f $west_port_span] um"

# The west ports' ready clamps start at the synchronizer's last stage, and
# the slow threshold's clock-to-output took 88 of their 253 ps.
foreach name $west_sync_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  $inst swapMaster [$db findMaster $west_sync_master]
}
