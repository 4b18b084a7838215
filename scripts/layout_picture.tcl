# Gallarate-FDE layout picture

foreach lef [concat $env(TECH_LEF) $env(SC_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(PICTURE_DEF)

# Draw cells, macros and pins without the supply mesh
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE)
