# Router hooks
# The flow sources this file when DDC_FLOW_HOOKS names it, and calls the
# procedures below where it has them. They hold what only laypnr knows.

namespace eval flow_hook {}

# Bound the clock skew
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc flow_hook::clock_tree_options {} {
    return [list -max_skew $::clock_max_skew]
}
