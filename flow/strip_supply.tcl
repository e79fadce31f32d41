# Takes the supply wires and supply pins off a cluster database, for the
# project's drop trial of a changed grid (make cluster-grid-trial): the
# supply stage then draws the trial grid on the same cells.
#   STRIP_IN   database to read
#   STRIP_OUT  database to write
read_db $::env(STRIP_IN)
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "STRIP FAILED: no net $name in $::env(STRIP_IN)"
        exit 1
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
write_db $::env(STRIP_OUT)
