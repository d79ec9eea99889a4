# ----------------------------------------------------------------------------
# floorplan.tcl : macro placement, keep-outs and pins by interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x      [expr {double([$core xMin]) / $dbu}]
set core_y      [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Rounds a coordinate in um down to a multiple of the pitch.
proc snap {value pitch} {
    return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

# Rounds a size in um up to a multiple of the pitch.
proc snap_up {value pitch} {
    return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
}

# Macro origins sit on the site grid in x, and in y on 2.16 um, where the
# rows (0.27 um) and the M4 tracks of the macro pins (0.048 um) meet.
set site 0.054
set row  2.16

# ----------------------------------------------------------------------------
# Macros by use
# ----------------------------------------------------------------------------

# The shadow sets and the cache data share a master and are told apart by
# their hierarchy. The reorder buffer's lane is the first group in name order.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x28"} {
        lappend tags $name
    } elseif {$master eq "fakeregfile_64x64"} {
        lappend reorder $name
    } elseif {$master eq "fakeram7_64x256"} {
        if {[regexp -nocase {dedupe|shadow} $name]} {
            lappend shadow $name
        } else {
            lappend data $name
        }
    }
}
foreach {group count} {tags 4 data 4 shadow 4 reorder 8} {
    if {![info exists $group] || [llength [set $group]] != $count} {
        error "floorplan: expected $count $group macros"
    }
    set $group [lsort -dictionary [set $group]]
}

# Every macro has its pins on the west edge (M4), so it is placed R0 when
# its pins face a channel to its west and MY when they face east. Positions
# count from the core origin.
proc place_at {name x y orientation} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set left   [expr {double([$core xMin]) / $dbu + $x}]
    set bottom [expr {double([$core yMin]) / $dbu + $y}]
    place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# Widths are the masters' own, heights are rounded up to the macro grid.
set data_master [[$block findInst [lindex $data 0]] getMaster]
set tag_master  [[$block findInst [lindex $tags 0]] getMaster]
set rob_master  [[$block findInst [lindex $reorder 0]] getMaster]

set data_width   [expr {double([$data_master getWidth]) / $dbu}]
set data_height  [snap_up [expr {double([$data_master getHeight]) / $dbu}] $row]
set tag_width    [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height   [snap_up [expr {double([$tag_master getHeight]) / $dbu}] $row]
set rob_width    [expr {double([$rob_master getWidth]) / $dbu}]
set rob_height   [snap_up [expr {double([$rob_master getHeight]) / $dbu}] $row]

set channel     25.0
set rob_channel 20.0
set halo         5.0

# ----------------------------------------------------------------------------
# Cache, south-west
# ----------------------------------------------------------------------------

# Two data columns face a channel that holds the lookup and fill logic. The
# tag macros close the channel's north end.
set cache_west 0.0
set cache_east [snap_up [expr {$data_width + $channel}] $site]

place_at [lindex $data 0] $cache_west 0.0          MY
place_at [lindex $data 1] $cache_west $data_height MY
place_at [lindex $data 2] $cache_east 0.0          R0
place_at [lindex $data 3] $cache_east $data_height R0

set tag_base [expr {2 * $data_height}]
set tag_west [snap [expr {$data_width - $tag_width}] $site]

place_at [lindex $tags 0] $tag_west   $tag_base                       MY
place_at [lindex $tags 1] $tag_west   [expr {$tag_base + $tag_height}] MY
place_at [lindex $tags 2] $cache_east $tag_base                       R0
place_at [lindex $tags 3] $cache_east [expr {$tag_base + $tag_height}] R0

set cache_top   [expr {$tag_base + 2 * $tag_height}]

# ----------------------------------------------------------------------------
# Shadow sets, north-east
# ----------------------------------------------------------------------------

set shadow_east [snap [expr {$core_width - 15.0 - $data_width}] $site]
set shadow_west [snap [expr {$shadow_east - $channel - $data_width}] $site]
set shadow_top  [snap [expr {$core_height - $data_height}] $row]
set shadow_base [expr {$shadow_top - $data_height}]

place_at [lindex $shadow 0] $shadow_west $shadow_base MY
place_at [lindex $shadow 1] $shadow_west $shadow_top  MY
place_at [lindex $shadow 2] $shadow_east $shadow_base R0
place_at [lindex $shadow 3] $shadow_east $shadow_top  R0

# ----------------------------------------------------------------------------
# Late-change area
# ----------------------------------------------------------------------------

# The shadow-set invalidation goes in as an ECO beside the shadow channel. A
# partial blockage of 100 x 10 um along the channel's south mouth keeps this
# area at 20% density for it. The blockage is also soft, because the
# detailed placer's check takes a hard one as a hole in the rows and fails
# on the tap cells inside it.
set channel_middle [expr {$shadow_west + $data_width + $channel / 2}]
set eco_left   [expr {$channel_middle - 50.0}]
set eco_right  [expr {$channel_middle + 50.0}]
set eco_top    [expr {$shadow_base - $halo}]
set eco_bottom [expr {$eco_top - 10.0}]
set eco [odb::dbBlockage_create $block \
    [expr {round(($core_x + $eco_left) * $dbu)}] [expr {round(($core_y + $eco_bottom) * $dbu)}] \
    [expr {round(($core_x + $eco_right) * $dbu)}] [expr {round(($core_y + $eco_top) * $dbu)}]]
$eco setMaxDensity 20.0
$eco setSoft

# ----------------------------------------------------------------------------
# Reorder buffer, centre
# ----------------------------------------------------------------------------

# Lane 0 and lane 1 each form two columns facing their own channel, centred
# between the cache and the late-change area. The lanes stand one halo
# apart, so no row is left between them.
set rob_base [snap [expr {($cache_top + $eco_bottom) / 2 - $rob_height}] $row]
set lane_width [expr {2 * $rob_width + $rob_channel}]
set lane_gap $halo
set lane_west [snap [expr {$core_width / 2 - $lane_gap / 2 - $lane_width}] $site]
set lane_east [snap_up [expr {$core_width / 2 + $lane_gap / 2}] $site]

if {$rob_base - $halo < $cache_top || $rob_base + 2 * $rob_height + $halo > $eco_bottom} {
    error "floorplan: the reorder buffer does not fit between the cache and the late-change area"
}

foreach lane {0 1} west [list $lane_west $lane_east] {
    set east [snap_up [expr {$west + $rob_width + $rob_channel}] $site]
    set slices [lrange $reorder [expr {4 * $lane}] [expr {4 * $lane + 3}]]
    place_at [lindex $slices 0] $west $rob_base                         MY
    place_at [lindex $slices 1] $west [expr {$rob_base + $rob_height}] MY
    place_at [lindex $slices 2] $east $rob_base                         R0
    place_at [lindex $slices 3] $east [expr {$rob_base + $rob_height}] R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east pins are on M4, which the macros block, so the west edge
# keeps its pins north of the cache column. Regions are in die coordinates.
set middle    [expr {$core_y + $core_height / 2}]
set top       [expr {$core_y + $core_height}]
set right     [expr {$core_x + $core_width}]

set_io_pin_constraint -region "left:[expr {$core_y + $cache_top + $halo}]-[expr {$middle - 20}]" \
    -pin_names {test_mode scan_en scan_in[*] scan_out[*]}
set_io_pin_constraint -region "left:[expr {$middle - 19}]-[expr {$middle - 1}]" \
    -pin_names {draw_valid draw_data[*] draw_ready}
set_io_pin_constraint -region "left:$middle-[expr {$middle + 3}]" \
    -pin_names {clk rst_n}
set_io_pin_constraint -region "left:[expr {$middle + 10}]-[expr {$top - 10}]" \
    -pin_names {ring_*}

set_io_pin_constraint -region "bottom:[expr {$core_x + $data_width + $halo}]-[expr {$right - 22}]" \
    -pin_names {l2_*}
set_io_pin_constraint -region "bottom:[expr {$right - 21}]-[expr {$right - 1}]" \
    -pin_names {notify_*}

set_io_pin_constraint -region "right:[expr {$middle - 40}]-[expr {$top - 10}]" \
    -pin_names {update_*}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
