# tie cells are shared on the legal placement, since detailed placement
# moves cells by up to 15 um here and would carry loads out of reach
source [file dirname [info script]]/tie_share.tcl

# legal placement for the checks and the early sign-off run
write_def $::env(WORK_HOME)/placed.def
