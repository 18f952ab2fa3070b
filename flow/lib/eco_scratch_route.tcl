# Detailed routing of an ECO's changed nets in a session of its own, read from DEF, with every
# other net held as special wiring. On a database read back from .odb the router could not start
# from its own wiring (DRT-1231 on pins far from any change), so the held nets become fixed
# shapes here and only the changed nets are routed.
source $::env(SCRIPTS_DIR)/util.tcl
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
read_guides $::env(SCRATCH_GUIDES)
set block [ord::get_db_block]

set file [open $::env(SCRATCH_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# The held nets get their own wires back from a copy of this session's database, whose vias and
# pins have the same ids.
set held_copy $::env(SCRATCH_OUT)_held.odb
write_db $held_copy

set held [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  dict set held [$net getName] [expr {$wire ne "NULL"}]
  $net clearGuides
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "ECO scratch: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO scratch: [dict size $held] nets held as special wiring, [dict size $changed] to route"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(SCRATCH_OUT)_drc.rpt -verbose 1
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "ECO scratch: $violations violations left"

# held wires back
set copy [odb::dbDatabase_create]
odb::read_db $copy $held_copy
set copy_block [[$copy getChip] getBlock]
dict for {name wired} $held {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  if {$wired} {
    [odb::dbWire_create $net] append [[$copy_block findNet $name] getWire]
  }
}
odb::dbDatabase_destroy $copy
file delete $held_copy

write_db $::env(SCRATCH_OUT).odb
write_def $::env(SCRATCH_OUT).def
if {$violations} {
  utl::error FLW 971 "ECO scratch: $violations routing violations left"
}
