# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(INPUT_DEF)

# Draw the cells and macros without the power grid
save_image -resolution 0.1 -display_option {Nets/* false} $::env(OUTPUT_IMAGE)
