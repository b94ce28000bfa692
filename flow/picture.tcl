read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells and macros, without the power straps that would cover them
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] -display_option {Layers/met4 false} -display_option {Layers/met5 false} \
    -display_option {Layers/via3 false} -display_option {Layers/via4 false} $::env(PICTURE)
