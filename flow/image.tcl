# Picture of the placed design, flops coloured by unit
read_db $::env(PLACED_ODB)

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false

    set group 0
    foreach unit {u_input* u_pass1_cw* {u_syndrome* u_record*} u_llr_buffer* u_update* u_pass2_cw* {u_output* u_counters*} {u_ring_* *_crossing*}} {
        foreach pattern $unit {
            select -type Inst -name $pattern -highlight $group
        }
        incr group
    }
    gui::clear_selections
    gui::fit
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
} false
