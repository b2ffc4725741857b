# Netlist from a layout database

foreach name {INPUT_DB OUTPUT_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "database_netlist: the environment variable $name is not set"
    exit 2
  }
}
if {![file readable $::env(INPUT_DB)]} {
  puts "database_netlist: cannot read $::env(INPUT_DB)"
  exit 2
}

# Read the database
read_db $::env(INPUT_DB)

# Write the netlist without supply pins
set block [ord::get_db_block]
set output $::env(OUTPUT_NETLIST)
file mkdir [file dirname $output]
write_verilog $output.new
file rename -force $output.new $output
puts "database_netlist: [llength [$block getInsts]] instances from $::env(INPUT_DB) into $output"
