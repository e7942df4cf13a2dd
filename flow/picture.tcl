foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dy] / double($::env(PICTURE_PIXELS)) / [$block getDbUnitsPerMicron]}]
file delete $::env(PNG_FILE)
save_image -resolution $resolution $::env(PNG_FILE)
if {![file exists $::env(PNG_FILE)]} {
  puts "picture: no image written"
  exit 1
}
