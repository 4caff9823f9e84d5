foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.05 $::env(IMAGE_FILE)
