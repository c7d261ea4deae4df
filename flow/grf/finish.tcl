# Top fill, extraction and final timing

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit $corners
read_db $build_dir/5_eco.odb
routing_settings
source $root/flow/final.tcl
