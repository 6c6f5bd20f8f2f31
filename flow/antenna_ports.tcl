# Each point's gate in a partition, and the partition's input pin whose net
# reaches that gate's nearest input pin, or '-'.
read_db $::env(PORTS_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach point $::env(PORTS_POINTS) {
  lassign $point x y
  set px [expr {round($x * $scale)}]
  set py [expr {round($y * $scale)}]
  set port -
  set nearest {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]
        || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set distance [expr {hypot(([$pin xMin] + [$pin xMax]) / 2.0 - $px, ([$pin yMin] + [$pin yMax]) / 2.0 - $py)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $iterm]
      }
    }
  }
  if {$nearest ne {}} {
    foreach bterm [[[lindex $nearest 1] getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
  }
  puts "PORT $x $y $port"
}
