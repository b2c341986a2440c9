# ============================================================================
# synth.tcl
# Yosys synthesis to the ASAP7 cells
# ============================================================================

yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/platform.tcl
source flow/config/$level.tcl

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Cells and RTL
# ----------------------------------------------------------------------------

# Mapping uses the slow corner's main Vt only. The other Vts come in at repair.
set liberty [cell_libs slow $vt_main]
foreach lib $liberty {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib $sram_lib

# A hardened block below this level is a black box here.
set slang_boxes {}
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    lappend slang_boxes --blackboxed-module $block
  }
}

read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $design \
  {*}$slang_boxes {*}$rtl_files
hierarchy -check -top $design

# The front end copies a black box's own parameters onto its instances,
# which the netlist reader of OpenROAD does not accept.
foreach block [lsearch -all -inline -not $slang_boxes --*] {
  set dump [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$block
  }
}

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

# The front end gives each instance its own module, named MODULE$PATH.
foreach module $synth_keep {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -flatten -noabc
opt -purge

# Flops take the names of the registers they hold.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# DFFHQx4 is barred, so every flop maps to a DFFHQN type with a scan twin.
set seq_lib [lsearch -inline -glob $liberty *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $port_buffer 0]"
puts $channel "set_load 3.9"
close $channel

# ABC reads neither gzip nor, through Yosys, a library of inverters and
# buffers alone, so the logic libraries are merged into one file of the
# level's build folder.
proc merge_liberty {target sources} {
  set output [open $target.part w]
  set header 1
  foreach source $sources {
    set depth 0
    set keep $header
    foreach line [split [exec gzip -dcf $source] "\n"] {
      if {$depth == 1 && [regexp {^\s*cell\s*\(} $line]} {
        set keep 1
        set header 0
      }
      if {$keep && ($header || $depth >= 1) && !($depth == 1 && [string trim $line] eq "\}")} {
        puts $output $line
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 1 && !$header} {
        set keep 0
      }
    }
  }
  puts $output "\}"
  close $output
  file rename -force $target.part $target
}

set logic_lib $build/asap7_logic_${vt_main}VT_SS.lib
if {![file exists $logic_lib]} {
  merge_liberty $logic_lib [lsearch -all -inline -not -glob $liberty *SEQ*]
}

setundef -zero
abc -D $synth_period -constr $constraints -liberty $logic_lib {*}$dont_use_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf {*}$port_buffer

check -assert -mapped
set stat_args {}
foreach lib [concat $liberty $sram_lib] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat -top $design {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
