source flow/common.tcl

read_db $build/$::env(STAGE).odb
write_def $::env(DEF)
