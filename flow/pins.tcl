# places every signal pin where a table of scripts/pin_table.py puts it, and stops on a port that the table lacks
proc place_table_pins {path} {
    set file [open $path]
    set rows [split [string trim [read $file]] \n]
    close $file
    set placed 0
    foreach row $rows {
        if {[string match #* $row] || [string match pin\t* $row]} continue
        lassign [split $row \t] name layer x y width height
        if {[get_ports -quiet $name] eq ""} {
            error "floorplan: $path places $name, which is no port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        # a pin of odd width has its centre between two database units, where place_pin rounds it and moves the shape
        # by one, so the shape is set to the table's corners
        set block [ord::get_db_block]
        set unit [$block getDbUnitsPerMicron]
        set bpin [lindex [[$block findBTerm $name] getBPins] 0]
        foreach box [$bpin getBoxes] {
            odb::dbBox_destroy $box
        }
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round(($x - $width / 2.0) * $unit)}] \
            [expr {round(($y - $height / 2.0) * $unit)}] [expr {round(($x + $width / 2.0) * $unit)}] \
            [expr {round(($y + $height / 2.0) * $unit)}]
        incr placed
    }
    set ports [llength [get_ports *]]
    if {$placed != $ports} {
        error "floorplan: $path places $placed pins for $ports ports"
    }
}
