# laypnr: the router's checker over the whole die, with no routing; its
# count stands for the routed database's violations.
with_output_to_variable check_log {
  detailed_route -check_only -output_drc $::build_dir/route_check.rpt
}
if {[regexp {Number of violations = (\d+)} $check_log -> count]} {
  set ::router_violations $count
}
