source tests/cases/floorplan/domain.tcl
source flow/stages.tcl

# spare clusters over the case's few registers
set spare_radius 30
