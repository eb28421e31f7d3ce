# Standard-cell power of two activity windows

set db_file $::env(POWER_DB)
set scope $::env(POWER_SCOPE)
set windows $::env(POWER_WINDOWS)
if {![file exists $db_file]} {
    error "no database $db_file"
}
read_db $db_file

# Apply a planted fault, for the check's own test
if {[info exists ::env(POWER_FAULT)] && $::env(POWER_FAULT) ne ""} {
    puts "applying $::env(POWER_FAULT)"
    source $::env(POWER_FAULT)
}

# typical corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Propagate the clock from the clock tree stage on, so that clock pins see
# the tree's slews
set stage_file $db_file
if {[info exists ::env(POWER_SOURCE)]} {
    set stage_file $::env(POWER_SOURCE)
}
set ::clock_tree_built [regexp {(^|/)[456]_[^/]*\.odb$} $stage_file]
read_sdc constraints/l2x_slice_func.sdc
puts "clock: [expr {$::clock_tree_built ? {propagated} : {ideal, before the clock tree}}]"

# Parasitics from SPEF when given, else estimated from placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "parasitics: $::env(POWER_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement with the platform's wire RC"
}

# count the connected pins and ports that a dump can annotate
set block [ord::get_db_block]
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr pins
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr pins
    }
}

# Report each window
foreach {name dump} $windows {
    puts "power: $name window from $dump"
    read_vcd -scope $scope $dump
    report_power
    set result [sta::design_power [sta::cmd_scene]]
    if {[llength $result] != 24} {
        error "unexpected power result: $result"
    }
    set total [lindex $result 3]
    set macro [lindex $result 19]
    set pad [lindex $result 23]
    set cells [expr {$total - $macro - $pad}]
    puts [format "POWER %s total_mw %.4f macro_mw %.4f cell_mw %.4f pins %d" \
              $name [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}] $pins]
}
