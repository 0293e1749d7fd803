# Layout picture

foreach name {LAYOUT_DEF LAYOUT_PNG FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts stderr "layout_picture: $name is not set"
    exit 1
  }
}
file delete $::env(LAYOUT_PNG)

# Read the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef] {
  read_lef $lef_dir/$lef
}
read_def $::env(LAYOUT_DEF)

# Draw the cells, the signal and clock wires and the pins, without the supply grid
gui::show [join [list \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Nets/Signal" visible true} \
  {gui::set_display_controls "Nets/Clock" visible true} \
  "save_image -width 1000 $::env(LAYOUT_PNG)"] "\n"] false

if { ![file exists $::env(LAYOUT_PNG)] } {
  puts stderr "layout_picture: no picture written"
  exit 1
}
puts "layout_picture: wrote $::env(LAYOUT_PNG)"
