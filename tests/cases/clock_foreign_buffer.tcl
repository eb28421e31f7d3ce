# Planted fault for the clock report's self-test: a plain buffer, named as
# no tree cell is, put between one register's clock pin and its leaf net,
# as a repair on a clock net would put it.
set block [ord::get_db_block]
set planted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getType] eq "BLOCK"} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set leaf [$clock getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] planted_clock_buffer]
    set net [odb::dbNet_create $block planted_clock_net]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    $clock disconnect
    $clock connect $net
    [$buffer findITerm Y] connect $net
    puts "planted: planted_clock_buffer before [$inst getName]/CLK on [$leaf getName]"
    set planted 1
    break
}
if {!$planted} {
    error "planted: no register with a connected clock pin"
}
