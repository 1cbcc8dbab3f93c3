# Hold cells of a routed layout: by the endpoints that they serve, and on each macro input pin

# Hold and delay cells are the instances of the kit's delay cells (HB*) and every
# instance named hold*, which covers the timing repair's hold buffers and the planned
# per-pin cells. Other repair buffers are not hold cells.
# Macro input pins are the input signal pins of the macros, less the clock pin.
# An endpoint is an input of a register, a macro input pin or an output port, and
# combinational cells are passed through.
# A hold cell takes the class of the endpoints that its output reaches, in this
# order: macro input, APB input register (a register in the forward cone of the
# APB input ports, the select apb_psel included and apb_pclk_i left out), output
# port, other register.
# The cells on a macro input pin are the hold cells met on the walk back from the
# pin through buffers and delay cells, so a cell before a branch counts for every
# pin behind it.

source [file join [file dirname [info script]] read_layout.tcl]

set layout    [check_env CHECK_LAYOUT]
set log_dir   [check_env CHECK_LOG_DIR]
set reference [check_env HOLD_REFERENCE none]
set pin_limit [check_env HOLD_MAX_PER_PIN 1]
if {$pin_limit ne "none" && ![string is integer -strict $pin_limit]} {
  error "HOLD_MAX_PER_PIN is not a number: $pin_limit"
}

set classes {"macro input" "APB input register" "output port" "other register" "no endpoint"}
set histogram_rows {pins_with_0 pins_with_1 pins_with_2 pins_with_3 pins_with_4+}

# reference counts of the classes
set limit [dict create]
if {$reference ne "none"} {
  if {![file readable $reference]} {
    error "cannot read reference $reference"
  }
  set fh [open $reference]
  while {[gets $fh line] >= 0} {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields name value
    if {[llength $fields] != 2 || ($name ne "class" && ![string is integer -strict $value])} {
      error "unparsed line in $reference: $line"
    }
    dict set limit $name $value
  }
  close $fh
  foreach class [lrange $classes 1 end] {
    if {![dict exists $limit $class]} {
      error "no row for $class in $reference"
    }
  }
}

proc bare {name} {
  string map {\\ {}} $name
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_hold_cell {inst} {
  expr {[regexp {^HB[0-9]} [master_of $inst]] || [string match hold* [bare [$inst getName]]]}
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [master_of $inst]
}

proc pin_name {iterm} {
  return "[bare [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

read_layout $layout
set block [ord::get_db_block]
file mkdir $log_dir

# macros and their input pins
set macro_pins {}
set macro_pin_count [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set macro_pin_count [bare [$inst getName]] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set macro_pin($iterm) 1
    lappend macro_pins $iterm
    dict incr macro_pin_count [bare [$inst getName]]
  }
}
if {[dict size $macro_pin_count] == 0} {
  error "no macros in $layout"
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0 && [llength $macro_pins] == 0} {
  error "neither hold cells nor macro input pins in $layout"
}
puts "layout $layout: [llength $hold_cells] hold cells, [dict size $macro_pin_count] macros, [llength $macro_pins] macro input pins"

# registers behind the APB inputs
set apb_register [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match apb_* $name] && [$bterm getIoType] eq "INPUT" && $name ne "apb_pclk_i" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
if {[llength $queue] == 0} {
  error "no APB input ports in $layout"
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set apb_register $inst 1
    } elseif {![[$inst getMaster] isBlock]} {
      lappend queue {*}[output_nets $inst]
    }
  }
}
puts "layout: [dict size $apb_register] registers behind the APB inputs"

# Endpoint kinds of a net as bits (1 macro input, 2 APB register, 4 output port,
# 8 other register), memoised per net. The walk keeps its own stack, so that long
# combinational paths stay clear of Tcl's recursion limit.
set reach [dict create]
proc endpoints_of {start} {
  global reach apb_register macro_pin on_stack
  set stack [list $start]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    if {[dict exists $reach $net]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set bits 0
    set pending {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        set bits [expr {$bits | 4}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists macro_pin($iterm)]} {
        set bits [expr {$bits | 1}]
      } elseif {[[$inst getMaster] isBlock] || [is_register $inst]} {
        set bits [expr {$bits | ([dict exists $apb_register $inst] ? 2 : 8)}]
      } else {
        foreach next [output_nets $inst] {
          if {[dict exists $reach $next]} {
            set bits [expr {$bits | [dict get $reach $next]}]
          } elseif {![info exists on_stack($next)]} {
            lappend pending $next
          }
        }
      }
    }
    # A net met again while still on the stack closes a loop, which adds nothing.
    if {[llength $pending] > 0 && ![info exists on_stack($net)]} {
      set on_stack($net) 1
      lappend stack {*}$pending
      continue
    }
    unset -nocomplain on_stack($net)
    dict set reach $net $bits
    set stack [lrange $stack 0 end-1]
  }
  dict get $reach $start
}

# class of each hold cell
foreach class $classes {
  set class_count($class) 0
}
set master_count [dict create]
foreach inst $hold_cells {
  set bits 0
  foreach net [output_nets $inst] {
    set bits [expr {$bits | [endpoints_of $net]}]
  }
  if {$bits & 1} {
    set class "macro input"
  } elseif {$bits & 2} {
    set class "APB input register"
  } elseif {$bits & 4} {
    set class "output port"
  } elseif {$bits & 8} {
    set class "other register"
  } else {
    set class "no endpoint"
    lappend no_endpoint [bare [$inst getName]]
  }
  incr class_count($class)
  dict incr master_count [regsub {_ASAP7_75t_L$} [master_of $inst] {}]
}

# hold cells in front of each macro input pin
set pin_rows {}
foreach iterm $macro_pins {
  set names {}
  set net [$iterm getNet]
  set walked [dict create]
  while {![dict exists $walked $net]} {
    dict set walked $net 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [master_of $inst]]} {
      break
    }
    if {[is_hold_cell $inst]} {
      lappend names [bare [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  lappend pin_rows [list [pin_name $iterm] [llength $names] $names]
}
set pin_rows [lsort -index 0 $pin_rows]
foreach row $histogram_rows {
  set histogram($row) 0
}
foreach row $pin_rows {
  incr histogram([lindex $histogram_rows [expr {min([lindex $row 1], 4)}]])
}

# summary
item info "hold cells" [llength $hold_cells]
set by_class {}
foreach class $classes {
  lappend by_class "$class $class_count($class)"
}
item info "hold cells by class" [join $by_class ", "]
if {[info exists no_endpoint]} {
  puts "      no endpoint: [join [lrange $no_endpoint 0 9] {, }][expr {[llength $no_endpoint] > 10 ? ", ..." : ""}]"
}
set by_master {}
foreach master [lsort [dict keys $master_count]] {
  lappend by_master "$master [dict get $master_count $master]"
}
item info "hold cells by master" [join $by_master ", "]
set by_count {}
foreach row $histogram_rows {
  lappend by_count "[string map {pins_with_ {}} $row]: $histogram($row)"
}
item info "cells per macro pin" "[llength $pin_rows] pins, [join $by_count {, }]"
foreach macro [lsort [dict keys $macro_pin_count]] {
  item info "macro input pins" "$macro [dict get $macro_pin_count $macro]"
}

# per-pin target
if {$pin_limit eq "none"} {
  item info "macro pin hold cells" "no target (HOLD_MAX_PER_PIN none)"
} else {
  set over {}
  foreach row $pin_rows {
    if {[lindex $row 1] > $pin_limit} {
      lappend over $row
    }
  }
  set over [lsort -integer -decreasing -index 1 $over]
  if {[llength $over] == 0} {
    set worst [lindex [lsort -integer -decreasing -index 1 $pin_rows] 0]
    item 1 "macro pin hold cells" "[llength $pin_rows] pins, at most [lindex $worst 1] (limit $pin_limit)"
  } else {
    lassign [lindex $over 0] pin count names
    item 0 "macro pin hold cells" \
      "[llength $over] [expr {[llength $over] == 1 ? "pin" : "pins"}] over $pin_limit, worst $pin with $count ([join $names { }])"
    foreach row [lrange $over 0 9] {
      puts "      [lindex $row 0] [lindex $row 1]: [join [lindex $row 2] { }]"
    }
    if {[llength $over] > 10} {
      puts "      and [expr {[llength $over] - 10}] more pins in $log_dir/macro_pins.tsv"
    }
  }
}

# class targets from the reference
if {$reference eq "none"} {
  item info "hold cells against reference" "none given (HOLD_REFERENCE none)"
} else {
  foreach class [lrange $classes 1 end] {
    set allowed [dict get $limit $class]
    item [expr {$class_count($class) <= $allowed}] "hold cells, $class" \
      "$class_count($class) (reference [regsub -all {\d(?=(\d{3})+$)} $allowed {&,}])"
  }
}

# tables
set fh [open $log_dir/hold_cells.tsv w]
puts $fh "class\tcells"
foreach class $classes {
  puts $fh "$class\t$class_count($class)"
}
foreach row $histogram_rows {
  puts $fh "$row\t$histogram($row)"
}
puts $fh "macro_input_pins\t[llength $pin_rows]"
close $fh

set fh [open $log_dir/macro_pins.tsv w]
puts $fh "pin\tcells\tcell names"
foreach row $pin_rows {
  puts $fh "[lindex $row 0]\t[lindex $row 1]\t[join [lindex $row 2] { }]"
}
close $fh

puts "hold cell check: $failures failures"
exit [expr {$failures > 0}]
