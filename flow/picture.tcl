# Layout picture from a stage DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
