# Routed layout at one corner for the project checks

# Read a routed layout in mode func (or the one given) at SS, TT or FF
# The flow's settings name SS and FF only. The TT views have the same names
# with _TT_, and the SRAM views are typical-only, so they serve every corner.
# Returns where the parasitics came from, and raises an error otherwise.
proc read_routed_corner {path corner scratch_spef {mode func}} {
    global corner_libs
    set corner_libs(tt) [string map {_SS_ _TT_} $corner_libs(ss)]
    foreach lib $corner_libs([string tolower $corner]) {
        if {![file exists $lib]} {
            error "no Liberty file $lib"
        }
    }
    return [read_routed_mode $path [string tolower $corner] $mode $scratch_spef]
}
