# Block synthesis in gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts stderr "synth: $name is not set"
        exit 1
    }
    return $default
}

set top [setting BLOCK]
set build_dir [setting BUILD_DIR]
set threads [setting THREADS 8]
set sdc [setting SYNTH_SDC]
set sdc_dir [setting SYNTH_SDC_DIR /opt/signoff]

puts "synth: $top, $threads threads, constraints $sdc"
set_thread_count $threads

# Read the slow corner first, then the memories and hardened blocks
# The first library fixes the time unit (ps), and every macro view is typical only.
foreach lib [concat [setting LIB_SS] [setting SYNTH_MACRO_LIBS " "]] {
    read_liberty $lib
}
set_dont_use -quiet [setting DONT_USE_CELLS]

# Keep registers as the RTL writes them
# Joined or constant registers would leave the sign-off RTL check without a partner.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module borders for the cell count only
# Logic still crosses the borders, and the netlist is written flat with the module path in every name.
set_keep_hierarchy -all -across

# Read the RTL, with hardened blocks as black boxes
set read_options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES " "] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}[setting SYNTH_RTL]

set resets [setting SYNTH_RESETS " "]
if {[llength $resets] > 0} {
    set_reset_inputs $resets
}

read_sdc -read_dir $sdc_dir $sdc

# Build and keep the inner stages for the equivalence check
file delete -force $build_dir/synth_stages
synthesize -stages $build_dir/synth_stages

# Write the netlist and reports
write_netlist -flat -paths $build_dir/synth.v
report_results > $build_dir/synth_results.txt
report_estimate > $build_dir/synth_estimate.txt
report_cell_usage > $build_dir/synth_cells.txt
report_checks -path_count 20 > $build_dir/synth_paths.txt
puts "synth: wrote $build_dir/synth.v"

# Count cells by instance path, two levels deep
set macro_names [setting MACRO_NAMES " "]
set cells [dict create]
set netlist [open $build_dir/synth.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\($} $line -> cell name]} {
        continue
    }
    set path [split [string trimleft $name "\\"] .]
    set kind logic
    if {[regexp {^(DFF|SDF)} $cell]} {
        set kind register
    } elseif {[lsearch -exact $macro_names $cell] >= 0 || ![string match *_ASAP7_* $cell]} {
        set kind macro
    }
    set scopes [list $top]
    if {[llength $path] > 1} {
        lappend scopes [lindex $path 0]
    }
    if {[llength $path] > 2} {
        lappend scopes [join [lrange $path 0 1] .]
    }
    foreach scope $scopes {
        dict incr cells "$scope cells"
        dict incr cells "$scope $kind"
        dict set cells "$scope seen" 1
    }
}
close $netlist

set stat [open $build_dir/synth.stat w]
puts $stat "# cells per instance of $top, from synthesis"
puts $stat [format "%-40s %9s %9s %7s" instance cells registers macros]
set scopes [lsort [lsearch -all -inline -not -exact [lmap key [dict keys $cells "* seen"] {lindex $key 0}] $top]]
foreach scope [linsert $scopes 0 $top] {
    set counts {}
    foreach kind {cells register macro} {
        if {[dict exists $cells "$scope $kind"]} {
            lappend counts [dict get $cells "$scope $kind"]
        } else {
            lappend counts 0
        }
    }
    puts $stat [format "%-40s %9d %9d %7d" $scope {*}$counts]
}
close $stat
puts "synth: cell counts in $build_dir/synth.stat"
