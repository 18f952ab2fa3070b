# Stop conditions for a placed block: names that match nothing, unconstrained
# paths in the timed modes, illegal macros and loose supplies
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source [file dirname [info script]]/checks.tcl

# Each SDC must match in full. The timed ones are read in turn and checked for
# unconstrained paths; the others are only read, since OpenSTA stops the clock
# at an ICG whose test enable is held at 1 and so reports the registers behind
# it as unclocked in the shift mode.
foreach sdc [concat $::env(CHECK_TIMED_SDCS) $::env(CHECK_READ_SDCS)] {
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
  if {$unmatched} {
    utl::error FLW 904 "$unmatched names in [file tail $sdc] match nothing"
  }
  puts "Constraints: every name in [file tail $sdc] matches"
  if {$sdc in $::env(CHECK_TIMED_SDCS)} {
    check_constraints
  }
}

check_macros
check_supplies
