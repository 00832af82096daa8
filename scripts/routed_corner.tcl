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

# The layout that a check reads: DDC_INPUT, or the finished database
# Raises an error when the file is missing.
proc check_layout {} {
    global build_dir design
    set path $build_dir/finish/$design.odb
    if {[info exists ::env(DDC_INPUT)]} {
        set path $::env(DDC_INPUT)
    }
    if {![file exists $path]} {
        error "no layout $path"
    }
    return $path
}

# The report that a check writes: DDC_REPORT, or the default given
# Makes the report's folder.
proc check_report {default} {
    set path $default
    if {[info exists ::env(DDC_REPORT)]} {
        set path $::env(DDC_REPORT)
    }
    file mkdir [file dirname $path]
    return $path
}
