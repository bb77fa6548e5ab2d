# The register tree's SLVT buffers are barred from repair, and freed while the tree is built
unset_dont_use $settings(clock_buffers)
source flow/operand_buffet/clock_tree.tcl
set_dont_use $settings(dont_use)
