# Router hooks
# The flow sources this file when DDC_FLOW_HOOKS names it, and calls the
# procedures below where it has them. They hold what only laypnr knows.

namespace eval flow_hook {}

# Bound the clock skew and the register pin slew
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# takes its slew aim from the libraries unless -max_sink_slew is given. The
# flow's first corner is SS, where a clock pin's slew is about 10% above TT.
proc flow_hook::clock_tree_options {} {
    return [list -max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew]
}

# Raise the repair effort in the late stages
# The router's repair stops where it judges a step not worth its cost, and
# at normal effort it left the routed layout short of the setup margin.
# Higher effort takes two to six times as long in these stages.
proc flow_hook::loaded {} {
    if {$::stage in $::repair_effort_stages} {
        set_effort high
    }
}

# Repair the routed design in rounds
# laypnr's own round extracts, repairs, routes again and takes back a round
# that lost slack. The plain round of the ECO stage rerouted nets around the
# crowded store gap after its repair and once lost 26 ps of setup.
proc flow_hook::repair_routed {hold_margin} {
    repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::rcx_rules] \
        -design_args {-slew_margin 10 -cap_margin 10} \
        -route_args [list -droute_end_iter $::route_iterations]
}
