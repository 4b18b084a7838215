# Gallarate-FDE layout picture

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(PICTURE_DEF)

# Draw cells, macros and pins without the supply mesh
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE)
