# Shared by the project checks: one line per item, settings from the
# environment, and the kit's LEF views and one layout (DEF or database)

# PASS, FAIL or INFO with the item's figure; failures are counted for the exit code
set failures 0
proc item {ok name figure} {
  global failures
  if {$ok eq "info"} {
    set verdict INFO
  } elseif {$ok} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s  %-30s %s" $verdict $name $figure]
}

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

set platform [check_env PLATFORM_DIR "$::env(FLOW_HOME)/platforms/asap7"]
set macro_types {fakeram7_64x256 fakeram7_256x256 fakeram7_256x32}

proc read_layout {layout} {
  global platform macro_types
  if {![file readable $layout]} {
    error "cannot read layout $layout"
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
    return
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_types {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $layout"
  }
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
