# ============================================================================
# image.tcl : layout picture of a placed level, units highlighted
# ============================================================================

# DATABASE, IMAGE and LEVEL come from the environment; flow/image.sh runs
# this in the OpenROAD GUI under Xvfb. Each highlight group colours one unit.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false

if {$::env(LEVEL) eq "proj_tile"} {
    set units {u_setup* u_stepper* u_weight* u_forward_sum* u_request_port* u_scheduler* u_event_buffer* u_config*}
} else {
    set units {*u_ingress* *u_return_port* *u_image_bank* *u_ratio* u_xbus* u_stream_in* u_dispatch* u_unload*}
}
set group 0
foreach unit $units {
    select -type Inst -name $unit -highlight $group
    incr group
}

set width [expr {[$die dx] / double($scale)}]
set height [expr {[$die dy] / double($scale)}]
save_image -resolution [expr {$width / 1000.0}] -area [list 0 0 $width $height] $::env(IMAGE)
exit
