# Layout picture

source $::env(SETUP_TCL)

# Read the views and the layout
read_lef $setup(tech_lef)
foreach lef [concat $setup(cell_lefs) $setup(macro_lefs)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, macros and pins, without the supply grid
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 900 $::env(PICTURE_PNG)
} false
puts "picture: written $::env(PICTURE_PNG)"
