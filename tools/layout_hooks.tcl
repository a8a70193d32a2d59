################################################################################
# layout_hooks.tcl : layout tool settings beyond OpenROAD's commands
################################################################################

# Estimates foretell extraction from the platform's rules, which price long
# wires by their coupling as well.
proc hook_estimates {} {
  set_extraction_rules_file -flow $::rcx_rules
}

# Nets bound to a range of layers, in the estimates as in global routing
proc hook_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Cell area counts for little in a fixed outline with room to spare, so
# repair may pay more area for each percent of the period.
proc hook_place_settings {} {
  set_opt_config -area_per_period $::area_per_period
}

# Trial global route of a copy; returns 1 when the placed design will route.
proc hook_congestion {report_file} {
  return [check_routability -allow_congestion -report_file $report_file]
}
