# Layout picture of a database, placement coloured by unit
#
# PICTURE_DB=build/.../6_final.odb PICTURE_OUT=build/pictures/x.png QT_QPA_PLATFORM=offscreen \
#   openroad -no_init -exit scripts/layout_picture.tcl

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set block_name [$block getName]

# Unit groups of each level
# A group is a legend name, a list of instance name patterns and one of the
# GUI's eight highlight colours, which are fixed. An instance goes to the first
# group that matches it, so the macros are taken before their wrappers' logic.
set highlight_colors {
  green        #00ff00
  yellow       #ffff00
  cyan         #00ffff
  magenta      #ff00ff
  red          #ff0000
  dark_green   #008000
  dark_magenta #800080
  blue         #0000ff
}
set level_groups {
  ec_line {
    canceller           {u_canceller/*}                    green
    {coefficient bank}  {u_coefficient_bank/*}             yellow
    {reference line}    {u_reference_line/*}               cyan
    {half-band stage 1} {u_stage1/*}                       magenta
    {half-band stage 2} {u_stage2/*}                       blue
    divider             {u_divider/*}                      red
    {pair registers}    {u_residual_pair/* u_stage1_pair/*} dark_green
    {port registers}    {adc* reference* strobe_reg coef_write* out_data* out_valid_reg} dark_magenta
  }
  gomphrena_ec {
    {line partitions}   {u_line*}                          green
    {SRAM macros}       {u_*_ram*/u_macro}                 blue
    {LMS engine}        {u_engine/*}                       yellow
    {captures}          {u_error_capture*/* u_ref_ram*/* u_err_ram*/*} cyan
    {relays}            {u_relay*/*}                       magenta
    {register block}    {u_regs/* u_server/*}              dark_magenta
    {port registers}    {u_inputs/* u_outputs/*}           dark_green
    {divider and reset} {u_divider/* u_reset/*}            red
  }
}

# PICTURE_GROUPS replaces the level's list, written the same way
if {[info exists ::env(PICTURE_GROUPS)]} {
  set groups $::env(PICTURE_GROUPS)
} elseif {[dict exists $level_groups $block_name]} {
  set groups [dict get $level_groups $block_name]
} else {
  error "layout picture: no unit groups for $block_name, set PICTURE_GROUPS"
}
if {[llength $groups] % 3 != 0 || [llength $groups] > 24} {
  error "layout picture: groups must be at most eight name, patterns, colour triples"
}
set used_colors {}
foreach {group patterns color} $groups {
  if {![dict exists $highlight_colors $color] || $color in $used_colors} {
    error "layout picture: colour '$color' of '$group' is not a free one of [dict keys $highlight_colors]"
  }
  lappend used_colors $color
}

# Instances of each group
set rules {}
foreach {group patterns color} $groups {
  foreach pattern $patterns {
    lappend rules $pattern $group
  }
}
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {pattern group} $rules {
    if {[string match $pattern $name]} {
      dict lappend members $group $name
      break
    }
  }
}
foreach {group patterns color} $groups {
  if {![dict exists $members $group]} {
    error "layout picture: group '$group' ($patterns) matches no instance of $block_name"
  }
  puts "legend: $group, $color, [llength [dict get $members $group]] instances"
}

# Picture frame
# The legend takes a column right of the die, the scale bar a strip below it.
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set pixel $::env(PICTURE_RESOLUTION)
} else {
  set pixel [expr {max($die_width, $die_height) / 1150.0}]
}
set frame [list [expr {$die_x0 - 30 * $pixel}] [expr {$die_y0 - 90 * $pixel}] \
  [expr {$die_x1 + 400 * $pixel}] [expr {$die_y1 + 30 * $pixel}]]

set scale_length 1
foreach length {2 5 10 20 50 100 200 500 1000} {
  if {$length <= $die_width / 3} {
    set scale_length $length
  }
}

gui::show {
  # Cells, macros and pins
  # Block pins are drawn with their nets, so signal nets stay on with their
  # routing shapes off. The pin markers also vanish when pin names are off,
  # although the names are too small to be drawn at this scale.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true

  # Units
  foreach {group patterns color} $groups {
    set highlight [lsearch -exact [dict keys $highlight_colors] $color]
    foreach name [dict get $members $group] {
      gui::highlight_inst $name $highlight
    }
  }

  # Legend
  set legend_x [expr {$die_x1 + 50 * $pixel}]
  set row_y [expr {$die_y1 - 20 * $pixel}]
  foreach {group patterns color} $groups {
    add_label -position [list $legend_x $row_y] -anchor "left center" -size 22 \
      -color [dict get $highlight_colors $color] "\u25a0"
    add_label -position [list [expr {$legend_x + 32 * $pixel}] $row_y] -anchor "left center" \
      -size 22 -color white $group
    set row_y [expr {$row_y - 40 * $pixel}]
  }
  add_label -position [list [expr {$legend_x + 32 * $pixel}] $row_y] -anchor "left center" \
    -size 22 -color gray "other cells"

  # Scale bar
  set bar_y [expr {$die_y0 - 50 * $pixel}]
  gui::add_ruler $die_x0 $bar_y [expr {$die_x0 + $scale_length}] $bar_y ""
  add_label -position [list [expr {$die_x0 + $scale_length + 8 * $pixel}] $bar_y] \
    -anchor "left center" -size 16 -color white "\u00b5m"

  save_image -area $frame -resolution $pixel $::env(PICTURE_OUT)
} false
