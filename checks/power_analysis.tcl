# Power of a final layout at TT in one or more activity windows

source [file join [file dirname [info script]] read_layout.tcl]

set layout [check_env POWER_LAYOUT]
set spef   [check_env POWER_SPEF]
set sdc    [check_env POWER_SDC]
set out    [check_env POWER_OUT]
set design [check_env POWER_DESIGN]
# NAME=SAIF for each window
set windows [check_env POWER_WINDOWS]

foreach path [list $spef $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
file mkdir $out

read_layout $layout
set block [ord::get_db_block]

# TT Liberty of every flavour, then the macros
suppress_message STA 1212
read_kit_liberty TT {LVT SLVT RVT}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set unannotated [unannotated_drivers]
if {$unannotated > 0} {
  error "$unannotated drivers have no parasitics in $spef"
}

# Each instance with a Liberty cell and its kind, by the timer's own
# grouping: a macro, a clock cell (every output on a clock network), a
# register, else combinational. Combinational and register cells list
# the instances that their outputs drive, and "@port" for a port.
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}
set fh [open $out/instances.tsv w]
puts $fh "# instance\tmaster\tkind\tdriven"
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists timed($master_name)]} {
    set timed($master_name) [expr {[get_lib_cells -quiet */$master_name] ne ""}]
  }
  if {!$timed($master_name)} {
    continue
  }
  # the database keeps the escapes that the timer's patterns need
  set sta_inst [get_cells -quiet [$inst getName]]
  if {[llength $sta_inst] != 1} {
    error "no single timer instance for [$inst getName]"
  }
  lappend cells $sta_inst
  set full [get_full_name $sta_inst]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[$master isBlock]} {
    set kind macro
  } else {
    set clock_outputs 0
    foreach iterm $outputs {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [sta::is_clock $pin]} {
        incr clock_outputs
      }
    }
    if {[llength $outputs] > 0 && $clock_outputs == [llength $outputs]} {
      set kind clock
    } elseif {[info exists register($full)]} {
      set kind register
    } else {
      set kind combinational
    }
  }
  set driven {}
  if {$kind in {register combinational}} {
    foreach iterm $outputs {
      set net [$iterm getNet]
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend driven [string map {\\ {}} [[$sink getInst] getName]]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend driven @port
      }
    }
  }
  puts $fh [join [list $full $master_name $kind [join [lsort -unique $driven] " "]] "\t"]
}
close $fh
puts "power: [llength $cells] instances with Liberty cells"

# Every pin entry of a window's SAIF must reach a pin, or the names were
# not matched and the timer would guess the activity.
foreach window [split $windows] {
  if {![regexp {^([a-z_]+)=(.+)$} $window -> name saif]} {
    error "bad window $window"
  }
  if {![file readable $saif]} {
    error "cannot read activity $saif"
  }
  set fh [open $saif]
  set entries [regexp -all {\(T0 } [read $fh]]
  close $fh
  read_saif -scope $design $saif
  with_output_to_variable annotation {
    report_activity_annotation
  }
  puts $annotation
  if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    error "no SAIF annotation count for $name"
  }
  if {$entries == 0 || $annotated != $entries} {
    error "window $name: $annotated pins annotated from $entries entries of $saif"
  }
  set fh [open $out/$name.annotation.txt w]
  puts $fh $annotation
  close $fh
  report_power -digits 8 > $out/$name.power.txt
  report_power -instances $cells -digits 8 -format json > $out/$name.instances.json
  puts "power: window $name, $annotated pins annotated from $saif"
}

set fh [open $out/windows.txt w]
puts $fh $windows
close $fh
