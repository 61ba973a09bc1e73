set db [ord::get_db]
set sram [$db findMaster fakeram7_64x256]
set regfile [$db findMaster fakeregfile_64x64]
set ram_width [expr {[$sram getWidth] / double($dbu)}]
set ram_height [expr {[$sram getHeight] / double($dbu)}]
set rf_width [expr {[$regfile getWidth] / double($dbu)}]
set rf_height [expr {[$regfile getHeight] / double($dbu)}]
set row_height_um [expr {$row_height / double($dbu)}]

# Release 3.0's macros in the 270 um L. Each arm's core is about 133 um
# across, and three SRAM columns across one arm need 139.75 um (a facing pair
# shares one channel, the third pin edge needs its own), so the north-west
# arm holds the staging pair alone, and the write buffer (CWB) moves out of
# it. None of the CWB's nets may cross x = 135 um below the notch, which
# carries the read return and the control nets.
#
# Two arrangements were judged at global route (run record r22):
#   A  the CWB as a column in the south arm, pins facing west into a channel
#      against the back of return-queue bank 1;
#   B  the CWB as a one-high facing pair between the return-queue rows and
#      the staging pair, 20 um clear of the west edge pins.
# FLOORPLAN_ARRANGEMENT selects one for a trial; the release builds the one
# named here.
set arrangement B
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)]} {
    set arrangement $::env(FLOORPLAN_ARRANGEMENT)
}
if {$arrangement ni {A B}} {
    error "unknown floorplan arrangement $arrangement"
}
puts "floorplan arrangement $arrangement"

# Both macros have every signal pin on their left edge (M4), so R0 faces the
# pins west and MY faces them east. Facing pin edges, and a pin edge and a
# core edge, keep a channel wide enough for 14 um rows after the halos.
set pin_channel 20.0
set channel_least 18.0
set row_halo 2.0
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

proc check_fits {what low high} {
    if {$high < $low} {
        error [format "%s does not fit: %.2f um short" $what [expr {$low - $high}]]
    }
}

# WRITE PATH, NORTH-WEST
# The staging banks (bank = flit) are one facing pair, two high, against the
# north and west edges. The column between them and the notch west edge
# holds the scheduler write port registers and the compressor's logic.
set upper [expr {$core_top - $ram_height}]
set lower [expr {$core_top - 2 * $ram_height - $stack_gap}]
set staging_west $core_left
set staging_east [expr {$staging_west + $ram_width + $pin_channel}]
set staging_bottom $lower
check_channel "staging to notch" [expr {$inner_x - $staging_east - $ram_width}]

place_unit_macro u_staging u_bank0 $staging_west $upper MY
place_unit_macro u_staging u_bank1 $staging_east $upper R0
place_unit_macro u_staging u_bank2 $staging_west $lower MY
place_unit_macro u_staging u_bank3 $staging_east $lower R0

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
# Reassembly banks stand against the east edge under the notch south edge,
# bits 255:0 in the west column and bits 511:256 in the east column, first
# half below and second half above.
set reassembly_east [expr {$core_right - $ram_width}]
set reassembly_west [expr {$reassembly_east - $pin_channel - $ram_width}]
set reassembly_top [expr {$core_bottom + 2 * $ram_height + $stack_gap}]

place_unit_macro u_reassembly u_bank0 $reassembly_west $core_bottom MY
place_unit_macro u_reassembly u_bank1 $reassembly_east $core_bottom R0
place_unit_macro u_reassembly u_bank2 $reassembly_west [expr {$core_bottom + $ram_height + $stack_gap}] MY
place_unit_macro u_reassembly u_bank3 $reassembly_east [expr {$core_bottom + $ram_height + $stack_gap}] R0

# WRITE BUFFER
if {$arrangement eq "A"} {
    # A column in R0 whose pins face west into a channel against the back of
    # return-queue bank 1, so that its nets run north in that channel to the
    # notch-side column of the north-west arm, all west of x = 135 um.
    set cwb_x [expr {$queue_east + $ram_width + $pin_channel}]
    set cwb_east [expr {$cwb_x + $ram_width}]
    set cwb_top [expr {$core_bottom + 2 * $ram_height + $stack_gap}]
    check_fits "CWB column beside the reassembly pair" [expr {$cwb_east + 2 * $row_halo}] $reassembly_west
    place_unit_macro u_cwb u_bank_lo $cwb_x [expr {$core_bottom + $ram_height + $stack_gap}] R0
    place_unit_macro u_cwb u_bank_hi $cwb_x $core_bottom R0
} else {
    # A facing pair, one high, between the return-queue rows and the staging
    # pair, in line with the return queue and 20 um clear of the west edge.
    set cwb_gap [expr {$staging_bottom - $queue_top - $ram_height}]
    check_fits "CWB pair between the return queue and the staging pair" [expr {4 * $row_halo}] $cwb_gap
    set cwb_y [expr {$core_bottom + round(($queue_top + $cwb_gap / 2 - $core_bottom) / $row_height_um) * $row_height_um}]
    set cwb_top [expr {$cwb_y + $ram_height}]
    place_unit_macro u_cwb u_bank_lo $queue_west $cwb_y MY
    place_unit_macro u_cwb u_bank_hi $queue_east $cwb_y R0
}

# ENTRY STATE
# The entry state macros are a facing pair by the inner corner, under the
# read command pins, back to back with the reassembly pair. A 20 um band
# under the notch south edge holds the read port registers, unless the CWB
# column of arrangement A stands below, where the pair sits just above it.
set state_east [expr {$reassembly_west - 2 * $row_halo - $rf_width}]
set state_west [expr {$state_east - $pin_channel - $rf_width}]
set port_band 20.0
set state_y [expr {$inner_y - $port_band - $rf_height}]
if {$arrangement eq "A" && $state_y < $cwb_top + 2 * $row_halo} {
    set state_y [expr {$cwb_top + 2 * $row_halo}]
}
set state_y [expr {$core_bottom + ceil(($state_y - $core_bottom) / $row_height_um) * $row_height_um}]
check_fits "entry state under the notch" [expr {$state_y + $rf_height + $row_halo}] $inner_y
check_fits "entry state east of the inner corner" $inner_x $state_west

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
