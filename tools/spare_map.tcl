# Synthesis of a metal-only patch onto the spare kinds

foreach name {SYNTH_LIBS SPARE_KINDS CONE_RTL CONE_TOP CONE_OUT} {
    if {![info exists ::env($name)]} {
        error "spare map: the environment variable $name is not set"
    }
}

# Read the slow corner
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Allow only the logic kinds that the spares offer
set channel [open $::env(SPARE_KINDS)]
set kinds [split [string trim [read $channel]] \n]
close $channel
if {[llength $kinds] == 0} {
    error "spare map: $::env(SPARE_KINDS) names no kind"
}
set_dont_use {*}
foreach kind $kinds {
    unset_dont_use $kind
}
puts "spare map: [llength $kinds] kinds: [join $kinds {, }]"

# Map the cone
read_rtl -top $::env(CONE_TOP) $::env(CONE_RTL)
synthesize
report_cell_usage -flat
write_netlist -flat $::env(CONE_OUT)
puts "spare map: wrote $::env(CONE_OUT)"
