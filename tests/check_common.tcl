# ============================================================================
# check_common.tcl
# Database, tally and local density for the floorplan checks
# ============================================================================

# CHECK_ODB names the placed database and CHECK_CONFIG the settings, so that
# a scratch copy of either can be checked as well.
set level $::env(LEVEL)
set odb_file $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CONFIG)]} {
  set config $::env(CHECK_CONFIG)
} else {
  set config flow/config/$level.tcl
}
source flow/platform.tcl
source $config

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set passed 0
set failed 0
set missed 0

# Listed misses: a failing item named in tests/listed_misses for this level
# is reported as MISS with its reason and does not fail the check.
set listed_misses [dict create]
set channel [open tests/listed_misses]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+(\S+)\s+(.+)$} $line -> miss_level item reason] && $miss_level eq $level} {
    dict set listed_misses $item $reason
  }
}
close $channel

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-22s %s" $name $detail]
  } elseif {[dict exists $::listed_misses $name]} {
    incr ::missed
    puts [format "MISS  %-22s %s (listed miss: %s)" $name $detail [dict get $::listed_misses $name]]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Local density in 10 um bins: cell area over the row area of the bin, for
# bins that are at least half rows. Returns the density and the bin.
proc densest_bin {} {
  global block dbu
  set bin [expr {10 * $dbu}]
  array set free {}
  array set used {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y_bin [expr {[$box yMin] / $bin}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x $x1} {
      set x1 [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
      set key [expr {$x / $bin}],$y_bin
      if {![info exists free($key)]} {
        set free($key) 0.0
      }
      set free($key) [expr {$free($key) + double($x1 - $x) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [expr {($x + [$master getWidth] / 2) / $bin}],[expr {($y + [$master getHeight] / 2) / $bin}]
    if {![info exists used($key)]} {
      set used($key) 0.0
    }
    set used($key) [expr {$used($key) + double([$master getWidth]) * [$master getHeight]}]
  }
  set densest 0.0
  set densest_bin ""
  foreach key [array names used] {
    if {[info exists free($key)] && $free($key) >= 0.5 * $bin * $bin} {
      set density [expr {$used($key) / $free($key)}]
      if {$density > $densest} {
        set densest $density
        set densest_bin $key
      }
    }
  }
  return [list $densest $densest_bin]
}
