source tests/cases/floorplan/settings.tcl
set frozen_outline {960.00 500.00}
