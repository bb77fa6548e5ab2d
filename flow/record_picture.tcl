# A small picture of a finished level for the run records, from its DEF as flow/picture.tcl
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $env(FLOW_DEF)
save_image -width $env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(FLOW_PICTURE)
