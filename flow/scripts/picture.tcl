# Layout picture of a database, for the run records
# Run under a display: xvfb-run -a openroad -no_init -exit picture.tcl
# with PICTURE_ODB, PICTURE_PNG and PICTURE_RESOLUTION (um per pixel).
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] picture_show.tcl]" false
