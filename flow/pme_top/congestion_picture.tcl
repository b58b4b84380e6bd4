# Congestion map of a placed top, drawn from the DEF named by DEF into the
# PNG file named by PICTURE. The global route is the picture's own, on the
# flow's routing layers.
source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $lef_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
dict for {macro view} $macro_views {
    read_lef [dict get $view lef]
}
read_def $::env(DEF)
set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -allow_congestion

gui::set_display_controls "Instances/StdCells" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -width 1600 $::env(PICTURE)
