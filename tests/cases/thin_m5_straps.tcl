# the routed database with seven of every eight VDD straps on M5 taken out, for the IR check's self-test
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set removed 0
set seen 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] < 100 * [$box getDX]} {
            continue
        }
        if {[incr seen] % 8 != 0} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "removed $removed of $seen M5 straps of VDD"
if {$removed == 0} {
    error "no M5 strap of VDD found"
}
write_db $::env(BAD_DB)
