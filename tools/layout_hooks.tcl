# Options of laypnr's own that the layout scripts pass on
# The scripts keep to OpenROAD's commands and ask here for what laypnr adds,
# so another layout tool needs only its own copy of this file.

proc tool_arguments {step} {
  switch -- $step {
    clock_tree {
      # laypnr's tree builder spends skew on timing unless it is bounded.
      return [list -max_skew $::clock_skew_limit]
    }
    default {
      return {}
    }
  }
}

# Opens, dead ends and broken joints in the routed wiring, by laypnr's own
# trace of the metal.
proc wiring_faults {} {
  check_wiring
}

# Whether the placed design routes clean, by laypnr's trial route of a copy
# without timing; the crowded places go to the report.
proc routable {report} {
  check_routability -report_file $report
}
