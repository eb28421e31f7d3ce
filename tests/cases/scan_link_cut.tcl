# Planted fault: one scan flop cut out of its chain

# Find a flop whose scan input comes straight from another scan flop, and
# move that input to the other flop's scan input net.
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
foreach name [lrange $flops 1000 end] {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    set driver [[$scan_input getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set previous [$driver getInst]
    if {![string match SDFH* [[$previous getMaster] getName]]} continue
    set bypass [[$previous findITerm SI] getNet]
    $scan_input disconnect
    $scan_input connect $bypass
    puts "fault: [$previous getName] cut out of its chain before $name"
    break
}
