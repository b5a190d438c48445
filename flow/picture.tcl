# Layout picture

# Draw in the viewer, which this script starts on itself once the design is read
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  # Colour the registers of each unit, which keep their hierarchical names
  set colour 0
  foreach unit {u_ingress.* u_core_ctrl.* u_egress.u_xcross.* u_egress.u_remap.* u_egress.u_reply_queue.* u_egress.u_client_table.*} {
    select -type Inst -name $unit -highlight $colour
    incr colour
  }
  save_image -width 1200 $::env(PICTURE_PNG)
  return
}

# Read the kit's views and the layout
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32} {
  read_lef $::env(PLATFORM_DIR)/lef/$memory.lef
}
read_def $::env(PICTURE_DEF)

gui::show "source [info script]" false
exit
