# SLVT share of the standard cells

# database from DB; the specification allows 32% of the cells in SLVT
set db_file build/l2x_slice/3_5_repair.odb
if {[info exists ::env(DB)]} {
    set db_file $::env(DB)
}
set limit 32.0
if {![file exists $db_file]} {
    error "slvt_share: no database $db_file"
}
puts "SLVT share of $db_file"
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "slvt_share: $db_file holds no design"
}

# count cells by flavour, taps, fill and decap aside
set counts [dict create L 0 SL 0 R 0 SRAM 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavour]} {
        error "slvt_share: cell $name of [$inst getName] has no known flavour"
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    error "slvt_share: no standard cells in $db_file"
}
dict for {flavour count} $counts {
    puts [format "  %-4s %7d cells" $flavour $count]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share %.2f %% of %d cells (limit %.0f %%)" $share $total $limit]
if {$share > $limit} {
    error [format "SLVT share %.2f %% is above %.0f %%" $share $limit]
}
