# Final layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(INPUT_DEF)

# Draw the cells and the signal wiring
# The supply nets and the fill would cover the rest, so they are hidden.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(OUTPUT_IMAGE)
