source flow/$::env(LEVEL)/setup.tcl
source eco/v1.2/views.tcl

read_kit
read_def [stage_file $::env(STAGE) def]
extract_routed_parasitics [stage_file $::env(STAGE) spef]
