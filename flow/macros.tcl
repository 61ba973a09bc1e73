set db [ord::get_db]
set sram [$db findMaster fakeram7_64x256]
set regfile [$db findMaster fakeregfile_64x64]
set ram_width [expr {[$sram getWidth] / double($dbu)}]
set ram_height [expr {[$sram getHeight] / double($dbu)}]
set rf_width [expr {[$regfile getWidth] / double($dbu)}]
set rf_height [expr {[$regfile getHeight] / double($dbu)}]

# Both macros have every signal pin on their left edge (M4), so R0 faces the
# pins west and MY faces them east. Facing pin edges, and a pin edge and a
# core edge, keep a channel wide enough for 14 um rows after the halos.
set pin_channel 20.0
set channel_least 18.0
set placed {}

# Macros stacked in a column keep a gap of 20 M4 tracks. Abutted, the lowest
# pin of the upper macro lies 48 nm above the lower one, and the router's
# access to it breaks the M4 spacing rule.
set stack_gap 0.96

# A bank is named u_bankN, or g_bank[N].u_bank where a generate loop makes it.
proc place_unit_macro {unit bank x y orient} {
    upvar #0 placed placed
    set block [ord::get_db_block]
    set patterns [list "$unit.$bank.*"]
    if {[regexp {^u_bank(\d+)$} $bank -> index]} {
        lappend patterns "$unit.g_bank\\\[$index\\\].u_bank.*"
    }
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} { lappend found [$inst getName] }
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $unit.$bank, found [llength $found]"
    }
    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient
    lappend placed [lindex $found 0]
}

proc check_channel {what width} {
    upvar #0 channel_least least
    if {$width < $least} {
        error [format "%s channel is %.2f um, under %.1f um" $what $width $least]
    }
}

# WRITE PATH, NORTH-WEST
# Two facing pairs of staging banks (bank = flit) stand against the north
# edge. The write buffer column stands back to back with them and faces the
# scheduler write pins on the notch west edge.
set upper [expr {$core_top - $ram_height}]
set lower [expr {$core_top - 2 * $ram_height - $stack_gap}]
set staging_west $core_left
set staging_east [expr {$staging_west + $ram_width + $pin_channel}]
set buffer_column [expr {$staging_east + $ram_width}]
check_channel "write buffer to notch" [expr {$inner_x - $buffer_column - $ram_width}]

place_unit_macro u_staging u_bank0 $staging_west $upper MY
place_unit_macro u_staging u_bank1 $staging_east $upper R0
place_unit_macro u_staging u_bank2 $staging_west $lower MY
place_unit_macro u_staging u_bank3 $staging_east $lower R0
place_unit_macro u_cwb u_bank_lo $buffer_column $upper MY
place_unit_macro u_cwb u_bank_hi $buffer_column $lower MY

# RETURN PATH, SOUTH-WEST
# The return queue is a facing pair of columns on the south edge, clear of
# the west edge so that the read return registers sit by their pins.
set host_strip 20.0
set queue_west [expr {$core_left + $host_strip}]
set queue_east [expr {$queue_west + $ram_width + $pin_channel}]
set queue_top [expr {$core_bottom + 2 * $ram_height + $stack_gap}]

place_unit_macro u_return_queue u_bank0 $queue_west $core_bottom MY
place_unit_macro u_return_queue u_bank1 $queue_east $core_bottom R0
place_unit_macro u_return_queue u_bank2 $queue_west [expr {$core_bottom + $ram_height + $stack_gap}] MY
place_unit_macro u_return_queue u_bank3 $queue_east [expr {$core_bottom + $ram_height + $stack_gap}] R0

# READ ARRIVAL, SOUTH-EAST
# Reassembly banks fill the south-east corner, bits 255:0 in the west column
# and bits 511:256 in the east column, first half below and second half
# above. The entry state macros are a facing pair by the inner corner,
# beneath a band that holds the command and read data port registers.
set reassembly_east [expr {$core_right - $ram_width}]
set reassembly_west [expr {$reassembly_east - $pin_channel - $ram_width}]
set reassembly_top [expr {$core_bottom + 2 * $ram_height + $stack_gap}]

place_unit_macro u_reassembly u_bank0 $reassembly_west $core_bottom MY
place_unit_macro u_reassembly u_bank1 $reassembly_east $core_bottom R0
place_unit_macro u_reassembly u_bank2 $reassembly_west [expr {$core_bottom + $ram_height + $stack_gap}] MY
place_unit_macro u_reassembly u_bank3 $reassembly_east [expr {$core_bottom + $ram_height + $stack_gap}] R0

set port_band 20.0
set state_west $inner_x
set state_east [expr {$state_west + $rf_width + $pin_channel}]
set state_y [expr {$inner_y - $port_band - $rf_height}]
check_channel "entry state to reassembly" [expr {$reassembly_west - $state_east - $rf_width}]

place_unit_macro u_read_seq u_state0 $state_west $state_y MY
place_unit_macro u_read_seq u_state1 $state_east $state_y R0

# Every macro of the netlist must have been placed above.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}
foreach name $placed {
    [$block findInst $name] setPlacementStatus FIRM
}
