# SETTINGS FROM TCL OR THE ENVIRONMENT
proc sdc_setting {name fallback} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $fallback
}
