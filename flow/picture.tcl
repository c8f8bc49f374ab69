# Layout picture from a stage DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply grid
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(PICTURE_PNG)
