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
