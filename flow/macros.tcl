# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SIZES
# A channel beside a macro keeps rows of 14 um after the halos, so that it gets taps.
set halo_x $::env(MACRO_ROWS_HALO_X)
set channel [expr {14.0 + 2 * $halo_x}]

# The way-mux channel of the second half also carries the buses to the log column and the east side. At the common
# width its mouth at the corridor needed 1,481 nets across against 1,433 tracks in global routing.
set east_channel [expr {$channel + 6.0}]
set request_band [expr {14.0 + $halo_x}]
set data_width 33.25
set data_height 84.0
set check_width 16.72
set check_height 42.0
set tag_width 8.93
set tag_height 42.0
set log_width 33.25
set log_height 46.8

# Over a macro only M6 runs east-west, so the two macro rows leave a corridor of standard cells for the east-west buses.
# Both rows are flush with the north edge of the core, and the south band below them holds the clock root, epoch
# control and ring node.
set corridor 20.0

# The released plan has a check column on each side of the corrector channel. The stacked plan puts all four check
# macros in one column west of it, with two in each macro row.
set plan $::env(MACRO_PLAN)
switch -- $plan {
    split_checks   { set check_columns 2 }
    stacked_checks { set check_columns 1 }
    default        { utl::error FLW 907 "unknown macro plan $plan" }
}
set fixed [expr {$request_band + $tag_width + 4 * $data_width + 2 * $channel + $east_channel \
    + $check_columns * $check_width + $channel + $log_width}]
set spare [expr {$core_right - $core_left - $fixed}]
if {$spare < 2 * $channel} {
    utl::error FLW 901 "core is [expr {$core_right - $core_left}] um wide; the macro plan needs [expr {$fixed + 2 * $channel}]"
}

# The band behind the tags holds the tag compare and the epoch state flops, so it takes three fifths of the spare width
# and the AXI4 master and line buffers on the east side the rest.
set tag_logic [expr {0.6 * $spare}]
set east_band [expr {$spare - $tag_logic}]

# place_macro rounds an origin up to the grid that puts the M4 pins on track, so the rows are rounded down to it first.
set pin_grid 0.048
set top_row [expr {floor(($core_top - $data_height) / $pin_grid + 1e-6) * $pin_grid}]
set bottom_row [expr {floor(($top_row - $corridor - $data_height) / $pin_grid + 1e-6) * $pin_grid}]
if {$bottom_row - $core_bottom < 30.0} {
    utl::error FLW 902 "the south band is only [expr {$bottom_row - $core_bottom}] um tall"
}

proc place {pattern master x y orientation} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 903 "[llength $found] instances of $master match $pattern"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 904 "[$inst getName] lies outside the core"
    }
}

# Stacked macros keep a gap, so that no pin of one sits at the seam with the other's edge, where the router shorted
# pins to the neighbour's obstruction.
set seam [expr {20 * $pin_grid}]

# TAG COLUMN
# Pins face east, to the tag compare logic.
set x [expr {$core_left + $request_band}]
place {^u_tag_pipe\.u_tag_ram_w0\.u_macro$} fakeram7_256x34 $x $bottom_row MY
place {^u_tag_pipe\.u_tag_ram_w1\.u_macro$} fakeram7_256x34 $x [expr {$bottom_row + $tag_height + $seam}] MY
place {^u_tag_pipe\.u_tag_ram_w2\.u_macro$} fakeram7_256x34 $x [expr {$top_row - $seam}] MY
place {^u_tag_pipe\.u_tag_ram_w3\.u_macro$} fakeram7_256x34 $x [expr {$top_row + $tag_height}] MY

# DATA HALF 0
# Ways 0 and 2 are mirrored and ways 1 and 3 are not, so that all pins face the channel of the way mux.
set x [expr {$x + $tag_width + $tag_logic}]
place {^u_data_banks\.u_data_ram_w0_h0\.u_macro$} fakeram7_256x256 $x $bottom_row MY
place {^u_data_banks\.u_data_ram_w2_h0\.u_macro$} fakeram7_256x256 $x $top_row MY
set x [expr {$x + $data_width + $channel}]
place {^u_data_banks\.u_data_ram_w1_h0\.u_macro$} fakeram7_256x256 $x $bottom_row R0
place {^u_data_banks\.u_data_ram_w3_h0\.u_macro$} fakeram7_256x256 $x $top_row R0

# CHECK COLUMNS
# Each half abuts the data macros beside it on their pinless edges, and the check macros sit next to the corridor.
set x [expr {$x + $data_width}]
if {$plan eq "split_checks"} {
    set lower [expr {$bottom_row + $data_height - $check_height}]
    place {^u_data_banks\.u_check_ram_w0\.u_macro$} fakeram_256x64 $x $lower MY
    place {^u_data_banks\.u_check_ram_w2\.u_macro$} fakeram_256x64 $x $top_row MY
    set x [expr {$x + $check_width + $channel}]
    place {^u_data_banks\.u_check_ram_w1\.u_macro$} fakeram_256x64 $x $lower R0
    place {^u_data_banks\.u_check_ram_w3\.u_macro$} fakeram_256x64 $x $top_row R0
    set x [expr {$x + $check_width}]
} else {
    # Stacked as the tag column is, two to a macro row with a seam between them
    place {^u_data_banks\.u_check_ram_w0\.u_macro$} fakeram_256x64 $x $bottom_row MY
    place {^u_data_banks\.u_check_ram_w1\.u_macro$} fakeram_256x64 $x [expr {$bottom_row + $check_height + $seam}] MY
    place {^u_data_banks\.u_check_ram_w2\.u_macro$} fakeram_256x64 $x [expr {$top_row - $seam}] MY
    place {^u_data_banks\.u_check_ram_w3\.u_macro$} fakeram_256x64 $x [expr {$top_row + $check_height}] MY
    set x [expr {$x + $check_width + $channel}]
}

# DATA HALF 1
place {^u_data_banks\.u_data_ram_w0_h1\.u_macro$} fakeram7_256x256 $x $bottom_row MY
place {^u_data_banks\.u_data_ram_w2_h1\.u_macro$} fakeram7_256x256 $x $top_row MY
set x [expr {$x + $data_width + $east_channel}]
place {^u_data_banks\.u_data_ram_w1_h1\.u_macro$} fakeram7_256x256 $x $bottom_row R0
place {^u_data_banks\.u_data_ram_w3_h1\.u_macro$} fakeram7_256x256 $x $top_row R0

# LOG COLUMN
# Pins face west, towards the corrector that fills the staging entries.
set x [expr {$x + $data_width + $channel}]
switch -- $::env(LOG_COLUMN) {
    north {
        set y [expr {floor(($core_top - $log_height) / $pin_grid + 1e-6) * $pin_grid}]
        place {^u_log_queue\.u_log_ram_0\.u_macro$} fakeram7_64x256 $x $y R0
        place {^u_log_queue\.u_log_ram_1\.u_macro$} fakeram7_64x256 $x [expr {$y - $log_height - $seam}] R0
        place {^u_log_queue\.u_log_ram_2\.u_macro$} fakeram7_64x256 $x [expr {$y - 2 * ($log_height + $seam)}] R0
    }
    split {
        # The column leaves the corridor open, so that its east-west buses reach the east band on every layer
        # rather than crossing the column on M6 alone.
        set y [expr {floor(($bottom_row + $data_height - $log_height) / $pin_grid + 1e-6) * $pin_grid}]
        place {^u_log_queue\.u_log_ram_0\.u_macro$} fakeram7_64x256 $x $top_row R0
        place {^u_log_queue\.u_log_ram_1\.u_macro$} fakeram7_64x256 $x $y R0
        place {^u_log_queue\.u_log_ram_2\.u_macro$} fakeram7_64x256 $x [expr {$y - $log_height - $seam}] R0
    }
    default {
        utl::error FLW 908 "unknown log column $::env(LOG_COLUMN)"
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# REGIONS
# Left free, the placer drew the C register's merged half, its copy one stage later, the fill buffer and the upper
# victim half into the way-mux channel of the second half (1,280 flops with their fan-in and fan-out), whose mouth then
# overflowed in global routing. Each is held to where its data flow meets: the merged halves beside the corrector
# between the check columns, the fill and victim halves in the east band by the miss unit's ports.
proc register_region {name x_min x_max patterns} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min [$core yMin] $x_max [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        utl::error FLW 905 "no instance matches $patterns for region $name"
    }
    utl::info FLW 906 "region $name: $members instances"
}

set halo_dbu [expr {int($halo_x * $dbu)}]
set corrector_left [expr {[[[$block findInst u_data_banks.u_check_ram_w2.u_macro] getBBox] xMax] + $halo_dbu}]
set corrector_east [expr {$plan eq "split_checks" ? "u_data_banks.u_check_ram_w3.u_macro" : "u_data_banks.u_data_ram_w0_h1.u_macro"}]
set corrector_right [expr {[[[$block findInst $corrector_east] getBBox] xMin] - $halo_dbu}]
register_region corrector $corrector_left $corrector_right \
    {u_data_banks.w_merged* u_data_banks.retire_merged* u_data_banks.w_check* u_data_banks.retire_check*}

set east_left [expr {[[[$block findInst u_log_queue.u_log_ram_0.u_macro] getBBox] xMax] + $halo_dbu}]
register_region east_band $east_left [[$block getCoreArea] xMax] \
    {u_data_banks.fill_half* u_data_banks.fill_check* u_data_banks.victim_upper*}
