# Extraction of a routed stage by OpenROAD, from its DEF, as sign-off
# extracts: the place and route tool splits long wires into short segments,
# and on the crossbar's long M6 nets its delays read up to 70 ps below those
# of sign-off's parasitics. Run as LEVEL=... STAGE=... openroad -exit this.
source flow/$::env(LEVEL)/setup.tcl
read_kit
read_def [stage_file $::env(STAGE) def]
extract_routed_parasitics [stage_file $::env(STAGE) spef]
