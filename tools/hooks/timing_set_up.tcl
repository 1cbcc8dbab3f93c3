# laypnr: the feedthroughs of the APB bus and scan enable are routed on
# M7, straight north to south, and their estimates take M7's wire values.
# The nets are those of the paths from each _i port to its _o twin.
set feedthrough_nets {}
foreach input [get_ports {apb_*_i scan_en_i}] {
  set name [get_full_name $input]
  if {$name eq "apb_pclk_i"} {
    continue
  }
  set output [get_ports [regsub {_i(\[\d+\])?$} $name {_o\1}]]
  foreach path [find_timing_paths -from $input -to $output -path_delay max] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend feedthrough_nets $net
      }
    }
  }
}
# the forwarded pclk, once the clock tree stage has given it a buffer of its own
foreach net [get_nets -quiet pclk_forward*] {
  lappend feedthrough_nets $net
}
if {[llength $feedthrough_nets] > 0} {
  set_net_routing -layers M7 [lsort -unique $feedthrough_nets]
}
