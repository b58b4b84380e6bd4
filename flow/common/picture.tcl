# Picture of a stage from its DEF
# LEVEL, STAGE and PICTURE name the level, the stage and the PNG file;
# PICTURE_DEF names another DEF of the level, such as the metal ECO top's.
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $lef_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
dict for {macro view} $macro_views {
    read_lef [dict get $view lef]
}
set def $results/$::env(STAGE).def
if {[info exists ::env(PICTURE_DEF)]} {
    set def $::env(PICTURE_DEF)
}
read_def $def

# The picture covers the die exactly, so that marks can be drawn on it by place
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
    -width 2400 $::env(PICTURE)
