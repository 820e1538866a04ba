# Frozen outline

# The die must fit inside the outline fixed at RTL freeze. The specification's limits hold it as three goals, the
# die's width, height and area at most; read them from there, so that the flow and the floorplan check use the same
# figures. Stop if any is missing or holds more than one number.
proc frozen_outline {design_home} {
  set path [file join $design_home signoff wse_engine.limits.toml]
  set source [open $path]
  set text [read $source]
  close $source
  set outline {}
  foreach figure {die_width_um die_height_um die_area_um2} {
    set found [regexp -all -inline \
      "\\\[\\\[goal\\\]\\\]\\s*\\nfigure\\s*=\\s*\"$figure\"\\s*\\nmax\\s*=\\s*(\[0-9.\]+)\\s*\\n" $text]
    if {[llength $found] != 2} {
      error "outline: $path holds [expr {[llength $found] / 2}] goals with a maximum on $figure, not one"
    }
    dict set outline $figure [lindex $found 1]
  }
  return $outline
}
