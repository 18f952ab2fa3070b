# No buffer of the resizer's own repair may sit on a clock net. The tree builder's clock net
# repair is off (TOP_CTS_ARGS), the long branches of the tree get strong drivers before timing
# repair (clock_balance.tcl), and a clock net that still gets wire buffers is a defect of the
# tree, not a slew repair: in a rebuild of T15's flow, wire11983 and max_length11984 on a branch of
# column 2's clock gates took 357 ps of slew at their input in sign-off. The resizer names such
# buffers wireN, max_lengthN and splitN; the stage stops if a clock net drives one of them.
proc check_clock_repairs {stage} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(wire|max_length|split)[0-9]+$} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend found "[$inst getName] on [[$iterm getNet] getName]"
      }
    }
  }
  puts "$stage: [llength $found] repair buffers on clock nets"
  if {[llength $found]} {
    utl::error FLW 944 "repair buffers on clock nets: [lrange $found 0 9]"
  }
}
