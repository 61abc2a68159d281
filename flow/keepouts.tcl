# Each macro keeps half a channel on its pin edge for the pin escapes and the hold buffers.
# A soft blockage keeps the global placer out of it, so that the channel stays routable,
# while legalization and the later repairs may still put cells next to the pins. A partial
# blockage would fail the placement check over the tap cells in the channel rows.
# The outer strip of each half channel is left open for the macro's BIST collar, which the
# placement stage fences there.
# The masters in hard_channel_masters keep their half channel free of cells beyond the row
# ends and their tap cells, because their supply pins start 48 nm from the pin edge and the
# router needs room to reach every pin from outside on M4. Their collars stand beyond it.
set pin_halo [expr {$channel / 2}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {[[$inst getMaster] getName] ni $hard_channel_masters} {
        set open [expr {$pin_halo - $collar_strip_width}]
        switch [pin_edge $inst] {
            west  { set region [list [expr {$x0 - $open}] $y0 $x0 $y1] }
            east  { set region [list $x1 $y0 [expr {$x1 + $open}] $y1] }
            south { set region [list $x0 [expr {$y0 - $open}] $x1 $y0] }
            north { set region [list $x0 $y1 $x1 [expr {$y1 + $open}]] }
        }
        create_blockage -region $region -soft
        continue
    }
    switch [pin_edge $inst] {
        west  { set region [list [expr {$x0 - $pin_halo}] $y0 $x0 $y1] }
        east  { set region [list $x1 $y0 [expr {$x1 + $pin_halo}] $y1] }
        south { set region [list $x0 [expr {$y0 - $pin_halo}] $x1 $y0] }
        north { set region [list $x0 $y1 $x1 [expr {$y1 + $pin_halo}]] }
    }
    create_blockage -region $region -soft
    switch [pin_edge $inst] {
        west  { set region [list [expr {$x0 - $pin_halo}] $y0 [expr {$x0 - $row_end_keep}] $y1] }
        east  { set region [list [expr {$x1 + $row_end_keep}] $y0 [expr {$x1 + $pin_halo}] $y1] }
        south { set region [list $x0 [expr {$y0 - $pin_halo}] $x1 [expr {$y0 - $row_end_keep}]] }
        north { set region [list $x0 [expr {$y1 + $row_end_keep}] $x1 [expr {$y1 + $pin_halo}]] }
    }
    create_blockage -region $region
}
