# ============================================================================
# touch_guard.tcl
# The touch stage's guard and threshold twins, on planted changes
# ============================================================================

# Reads ODB (a routed database of either level) and prints one line a case:
# "pass CASE" where the guard (touch_changes) or the twin search
# (vt_twin) answers as it must, "fail CASE ..." otherwise. Each planted
# change is undone before the next case.
source flow/eco_procs.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc expect {case findings pattern} {
  if {$pattern eq ""} {
    if {[llength $findings]} {
      puts "fail $case: found [lindex $findings 0]"
    } else {
      puts "pass $case"
    }
  } elseif {[llength $findings] == 1 && [string match $pattern [lindex $findings 0]]} {
    puts "pass $case: [lindex $findings 0]"
  } else {
    puts "fail $case: [llength $findings] findings, [lindex $findings 0]"
  }
}

# A placed register at the low threshold with a connected data pin
set reg NULL
foreach inst [$block getInsts] {
  if {[string match SDFHx1_ASAP7_75t_L [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set reg $inst
    break
  }
}
if {$reg eq "NULL"} {
  puts "fail setup: no placed SDFHx1_ASAP7_75t_L in $::env(ODB)"
  exit
}
set name [$reg getName]
set master [$reg getMaster]
set places [instance_places]
set connections [net_connections]

expect untouched [touch_changes $places $connections {}] ""

set twin [vt_twin $master $steps]
if {$twin ne "NULL" && [$twin getName] eq "SDFHx1_ASAP7_75t_R"} {
  puts "pass twin: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R"
} else {
  puts "fail twin: SDFHx1_ASAP7_75t_L gave $twin"
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {[vt_twin $buffer {x2_ASAP7_75t_L x4_ASAP7_75t_L}] eq "NULL"} {
  puts "pass twin of another size: BUFx2 to BUFx4 refused"
} else {
  puts "fail twin of another size: BUFx2 to BUFx4 taken"
}

$reg swapMaster $twin
expect "listed swap" [touch_changes $places $connections [list $name]] ""
expect "unlisted swap" [touch_changes $places $connections {}] "* changed its master"
$reg swapMaster $master

lassign [$reg getLocation] x y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$reg setLocation [expr {$x + $site_width}] $y
expect moved [touch_changes $places $connections {}] "* moved"
$reg setLocation $x $y

set iterm [$reg findITerm SI]
set net [$iterm getNet]
$iterm disconnect
expect "pin left its net" [touch_changes $places $connections {}] "net * changed its pins"
$iterm connect $net

set added [odb::dbInst_create $block $buffer touch_guard_planted]
expect added [touch_changes $places $connections {}] "touch_guard_planted added"
odb::dbInst_destroy $added

expect undone [touch_changes $places $connections {}] ""
