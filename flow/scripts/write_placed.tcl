# legal placement for the checks and the early sign-off run
write_def $::env(WORK_HOME)/placed.def
