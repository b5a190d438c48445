# Layout picture of the four-port top

# Draw in the viewer, which this script starts on itself once the design is read
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  # Colour the shim registers of each port
  set colour 0
  foreach shim {u_shim0.* u_shim1.* u_shim2.* u_shim3.*} {
    select -type Inst -name $shim -highlight $colour
    incr colour
  }
  save_image -width 1600 $::env(PICTURE_PNG)
  return
}

# Read the kit's views, the block's abstract and the layout
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PICTURE_LEF)
read_def $::env(PICTURE_DEF)

gui::show "source [info script]" false
exit
