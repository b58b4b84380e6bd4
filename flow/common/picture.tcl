# Picture of a stage from its DEF
# LEVEL, STAGE and PICTURE name the level, the stage and the PNG file.
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $lef_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
dict for {macro view} $macro_views {
    read_lef [dict get $view lef]
}
read_def $results/$::env(STAGE).def
save_image -width 2400 $::env(PICTURE)
