read_db $::env(FLOW_DIR)/$::env(IMAGE_ODB)

# The supply straps and pins cover the cells at this scale, so this session drops them before the picture.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
save_image -resolution 0.22 $::env(FLOW_DIR)/reports/$::env(IMAGE_FILE)
