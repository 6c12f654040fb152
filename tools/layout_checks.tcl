# Checks that end a layout stage

# End on the checks that the make include names for the stage; slack is reported, not judged, before the tree
check_run $::env(STAGE_CHECKS)
