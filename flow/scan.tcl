# l2x_slice scan insertion

source flow/setup.tcl
open_stage 2_5_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# scan_en net, created if the RTL leaves the port unread
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Swap every flop for its scan twin by hand, because scan_replace does not
# work with this kit. DFFHQNxN becomes SDFHxN, pin for pin, plus SE and SI.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name]} continue
    if {![regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> size flavour]} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
if {[llength $refused]} {
    error "flops without a scan twin: [join $refused {, }]"
}
puts "flops swapped to scan flops: $swapped"

# Put every clock gate's test enable on scan_en. Yosys ties it low, and a
# gated register would then get no shift clock.
set gates 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_masters [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $scan_en
        incr gates
    }
}
puts "clock gates on scan_en: $gates"

# remove tie cells that now drive nothing
set ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $tie_lo_cell $tie_hi_cell]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr ties
    }
}
puts "unloaded tie cells removed: $ties"

global_connect
save_stage 3_1_scan
