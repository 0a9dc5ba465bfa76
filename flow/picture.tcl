# ---------------------------------------------------------------
# picture.tcl : layout picture from a DEF
# ---------------------------------------------------------------

# openroad -exit flow/picture.tcl with DEF_FILE and IMAGE_FILE set
source [file join [file dirname [info script]] settings.tcl]

read_lef $::TECH_LEF
read_lef $::CELL_LEF
read_lef $::SRAM_LEF
read_def $::env(DEF_FILE)

# Taps and the met1 rails would cover the cells at this scale
save_image -resolution 2.0 \
    -display_option {Instances/Physical/* false} \
    -display_option {Layers/met1 false} \
    $::env(IMAGE_FILE)
