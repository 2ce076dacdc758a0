# Picture of a database for the run records: IMAGE_ODB in, IMAGE_PNG out, IMAGE_RESOLUTION um per pixel.
read_db $::env(IMAGE_ODB)

set script [file join [file dirname [info script]] layout_image_view.tcl]
gui::show "source $script" false
