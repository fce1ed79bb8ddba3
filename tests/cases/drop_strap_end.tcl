# the routed database with the north pin of one VDD strap taken out, for the IR check's self-test
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set removed 0
foreach bpin [[$block findBTerm VDD] getBPins] {
    foreach box [$bpin getBoxes] {
        if {$removed == 0 && [$box yMax] == [$die yMax]} {
            odb::dbBPin_destroy $bpin
            incr removed
            break
        }
    }
    if {$removed} break
}
if {$removed == 0} {
    error "no VDD pin at the north die edge"
}
puts "removed the north pin of one VDD strap"
write_db $::env(BAD_DB)
