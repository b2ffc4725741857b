# Netlist from a layout

foreach name {CHECKS_LEFS INPUT_DEF OUTPUT_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: the environment variable $name is not set"
    exit 2
  }
}
foreach file [concat $::env(CHECKS_LEFS) [list $::env(INPUT_DEF)]] {
  if {![file readable $file]} {
    puts "write_netlist: cannot read $file"
    exit 2
  }
}

# Read the layout
foreach lef $::env(CHECKS_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Write the stitched netlist
set block [ord::get_db_block]
set output $::env(OUTPUT_NETLIST)
file mkdir [file dirname $output]
write_verilog $output.new
file rename -force $output.new $output
puts "write_netlist: [llength [$block getInsts]] instances from $::env(INPUT_DEF) into $output"
