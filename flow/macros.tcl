# ==============================================================================
# macros.tcl : four SRAM rows around one north-south channel
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set gap  $halo

# ------------------------------------------------------------------------------
# Rows, north to south
# ------------------------------------------------------------------------------

# Pins of a macro lie on its south edge in R0, so R0 rows face the band to the
# south and MX rows the band to the north. The two middle rows are back to back.
set rows {
    north  R0 {u_ipb0  u_ctx0  channel u_axb0}
    band_a MX {u_ipb1  u_ctx1  channel u_axb1}
    band_b R0 {u_sec0  u_sec1  u_hash0 channel u_flt0}
    south  MX {u_sec2  u_sec3  u_hash1 channel u_flt1}
}

set macro_by_name {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^(u_[a-z]+[0-9])\\?[./]u_macro$} [$inst getName] -> wrapper]} {
        dict set macro_by_name $wrapper $inst
    }
}
foreach {row orient names} $rows {
    foreach name $names {
        if {$name ne "channel" && ![dict exists $macro_by_name $name]} {
            utl::error FLW 1 "No macro $name/u_macro in the netlist."
        }
    }
}
if {[dict size $macro_by_name] != 14} {
    utl::error FLW 2 "Expected 14 SRAM macros, found [dict size $macro_by_name]."
}

proc macro_width  {inst} { [$inst getMaster] getWidth }
proc macro_height {inst} { [$inst getMaster] getHeight }

# ------------------------------------------------------------------------------
# Columns and channel
# ------------------------------------------------------------------------------

proc snap_up {value origin step} { expr {$origin + ($value - $origin + $step - 1) / $step * $step} }
proc snap_down {value origin step} { expr {$origin + ($value - $origin) / $step * $step} }

# West groups are packed from the west edge and east groups from the east
# edge. The channel runs between the widest of each, so it is straight from
# north to south, and the last west macro of each row moves east against it.
set column {}
set channel_west [$core xMin]
set channel_east [$core xMax]
foreach {row orient names} $rows {
    set split [lsearch $names channel]
    set x [$core xMin]
    foreach name [lrange $names 0 $split-1] {
        set x [snap_up $x [$core xMin] $site_width]
        dict set column $name $x
        set x [expr {$x + [macro_width [dict get $macro_by_name $name]] + $gap}]
    }
    set channel_west [expr {max($channel_west, $x - $gap)}]
    set x [$core xMax]
    foreach name [lreverse [lrange $names $split+1 end]] {
        set x [snap_down [expr {$x - [macro_width [dict get $macro_by_name $name]]}] [$core xMin] $site_width]
        dict set column $name $x
        set x [expr {$x - $gap}]
    }
    set channel_east [expr {min($channel_east, $x + $gap)}]
}
foreach {row orient names} $rows {
    set name [lindex $names [lsearch $names channel]-1]
    set x [snap_down [expr {$channel_west - [macro_width [dict get $macro_by_name $name]]}] [$core xMin] $site_width]
    dict set column $name [expr {max($x, [dict get $column $name])}]
}
if {$channel_east - $channel_west < 4 * $halo} {
    utl::error FLW 3 [format "Channel of %.1f um is too narrow; the core is too small for the macro rows." \
                          [expr {($channel_east - $channel_west) / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Band heights
# ------------------------------------------------------------------------------

# The space between the macro rows goes to the two bands in proportion to the
# cell area of the units that each band carries. The context loop is split,
# since its hash side sits in band B.
set band_area {a 0.0 b 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    switch -regexp -- [$inst getName] {
        {^(u_frontend_[0-9]|u_packet_buffer|u_pes_parser|u_ring_writer|u_control_status|u_mbist_a)[./]} {
            dict set band_area a [expr {[dict get $band_area a] + $area}]
        }
        {^(u_section_assembler|u_filter_match|u_mbist_b)[./]} {
            dict set band_area b [expr {[dict get $band_area b] + $area}]
        }
        {^u_pid_lookup[./]} {
            dict set band_area a [expr {[dict get $band_area a] + $area / 2}]
            dict set band_area b [expr {[dict get $band_area b] + $area / 2}]
        }
    }
}
set band_total [expr {[dict get $band_area a] + [dict get $band_area b]}]
set share_a [expr {$band_total > 0 ? [dict get $band_area a] / $band_total : 0.5}]

set row_heights {}
foreach {row orient names} $rows {
    set tallest 0
    foreach name $names {
        if {$name ne "channel"} { set tallest [expr {max($tallest, [macro_height [dict get $macro_by_name $name]])}] }
    }
    dict set row_heights $row $tallest
}
set free_height [expr {[$core dy] - $gap - [tcl::mathop::+ {*}[dict values $row_heights]]}]
set band_a_height [expr {round($free_height * $share_a / $row_height) * $row_height}]
if {$free_height < 8 * $halo} {
    utl::error FLW 4 "The core is too low for four macro rows and two bands."
}

# The stream and AXI pins on the west and east edges have been frozen since
# release 1.0 and must face band A, so band A reaches down past the lowest of
# them whatever the area shares give.
set side_pin_low [$core yMax]
set positions [open $::env(PIN_POSITIONS)]
foreach line [split [read $positions] "\n"] {
    if {[regexp {^place_pin -pin_name \{(ts|axi)_[^\}]*\} -layer \S+ -location \{[0-9.]+ ([0-9.]+)\} -pin_size \{[0-9.]+ ([0-9.]+)\}} \
             $line -> prefix y height]} {
        set side_pin_low [expr {min($side_pin_low, round(($y - $height / 2.0) * $dbu))}]
    }
}
close $positions
set band_a_floor [expr {[$core yMax] - [dict get $row_heights north] - $side_pin_low}]
set band_a_floor [expr {int(ceil(double($band_a_floor) / $row_height)) * $row_height}]
if {$band_a_floor > $band_a_height} {
    puts [format "Macros: band A raised from %.2f to %.2f um high to face the pins down to y %.2f um" \
              [expr {$band_a_height / double($dbu)}] [expr {$band_a_floor / double($dbu)}] \
              [expr {$side_pin_low / double($dbu)}]]
    set band_a_height $band_a_floor
}

# Row edges: north and south rows at the core edges, the middle rows back to
# back on a row boundary below band A.
set north_top    [$core yMax]
set band_a_base  [expr {$north_top - [dict get $row_heights north] - $band_a_height}]
set middle_line  [expr {$band_a_base - [dict get $row_heights band_a]}]
set middle_line  [snap_down $middle_line [$core yMin] $row_height]
set band_b_top   [expr {$middle_line - $gap}]
set south_base   [$core yMin]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc place_macro {inst orient x y halo} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

foreach {row orient names} $rows {
    foreach name $names {
        if {$name eq "channel"} continue
        set inst [dict get $macro_by_name $name]
        set height [macro_height $inst]
        switch $row {
            north  { set y [expr {$north_top - $height}] }
            band_a { set y $middle_line }
            band_b { set y [expr {$band_b_top - $height}] }
            south  { set y $south_base }
        }
        place_macro $inst $orient [dict get $column $name] [snap_down $y [$core yMin] $row_height] $halo
    }
}

puts [format "Macros: channel %.2f to %.2f um (%.1f um wide), band A share %.2f" \
          [expr {$channel_west / double($dbu)}] [expr {$channel_east / double($dbu)}] \
          [expr {($channel_east - $channel_west) / double($dbu)}] $share_a]
