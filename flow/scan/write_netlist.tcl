# Netlist of a stage database

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set db $::env(NETLIST_DB)
set out $::env(NETLIST_OUT)
set macro_lefs [expr {[info exists ::env(NETLIST_MACRO_LEFS)] ? $::env(NETLIST_MACRO_LEFS) : ""}]
set_thread_count 1

# Read the technology, the cells and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  if {![file readable $lef]} {
    error "missing macro LEF: $lef"
  }
  read_lef $lef
}

# Read the database and write the netlist
if {![file readable $db]} {
  error "missing database: $db"
}
read_db $db
file mkdir [file dirname $out]
write_verilog $out
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances from $db to $out"
