# Pad ring of gomelo_chip, placed from the order table in pads.tsv

set pad_width 80.0
set pad_depth $::env(IO_LENGTH)
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# Order table
set pad_rows [dict create north {} east {} south {} west {}]
set table [open [file join [file dirname [info script]] pads.tsv]]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line side slot name
  dict lappend pad_rows $side $name
}
close $table

# Pads spread evenly along each row, so that every pad has an I/O filler on
# both sides. Supply pads must not abut a neighbour.
set die [ord::get_die_area]
set die_size(north) [expr {[lindex $die 2] - [lindex $die 0]}]
set die_size(south) $die_size(north)
set die_size(east) [expr {[lindex $die 3] - [lindex $die 1]}]
set die_size(west) $die_size(east)
dict for {side names} $pad_rows {
  set row_start [expr {$ring_offset + $pad_depth}]
  set row_length [expr {$die_size($side) - 2 * $row_start}]
  set count [llength $names]
  set gap [expr {($row_length - $count * $pad_width) / ($count + 1)}]
  if {$gap < 1.0} {
    error "the $side row holds $count pads in $row_length um, which leaves no room for I/O fillers"
  }
  set slot 0
  foreach name $names {
    set location [expr {floor($row_start + ($slot + 1) * $gap + $slot * $pad_width)}]
    place_pad -row IO_[string toupper $side] -location $location $name
    incr slot
  }
}

# Corners, fillers, bond pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
set pad_cells {}
dict for {side names} $pad_rows {
  lappend pad_cells {*}$names
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_cells -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

# Signal ports on TopMetal1 of their bond pads, since TopMetal2 carries power
# only. The bond pad's pin covers every layer from Metal2 up, so the port
# stays on the pad's own metal.
set block [ord::get_db_block]
set port_layer [[$block getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
remove_io_rows
