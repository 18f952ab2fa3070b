# Detailed routing of an ECO's changed nets in a session of its own, read from DEF, with every
# other net held as special wiring. On a database read back from .odb the router could not start
# from its own wiring (DRT-1231 on pins far from any change), so the held nets become fixed
# shapes here and only the changed nets are routed.
#
# The router checks no corner spacing between the wires that it routes and special wiring, so a
# later round names, in SCRATCH_FREED, unchanged nets that stay ordinary nets with their wires and
# guides: the router sees every rule against them and may move them. In such a round SCRATCH_REDO
# names the nets whose wires are taken up again; every other changed net keeps the wires that the
# round before gave it.
source $::env(SCRIPTS_DIR)/util.tcl
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# The DEF writer gives a partial placement blockage both SOFT and PARTIAL, which the DEF reader
# refuses (DEFPARS-6543). Placement blockages mean nothing to the router, so those are left out.
set file [open $::env(SCRATCH_DEF)]
set text [read $file]
close $file
set text [regsub -all -line {^\s*- PLACEMENT .*\+ PARTIAL .*;\n} $text {}]
set text [regsub {BLOCKAGES \d+ ;\nEND BLOCKAGES\n} $text {}]
set blockages [regexp -all -line {^\s*- (LAYER|PLACEMENT) } [regexp -inline {BLOCKAGES \d+ ;.*?END BLOCKAGES} $text]]
regsub {BLOCKAGES \d+ ;} $text "BLOCKAGES $blockages ;" text
set def [file rootname $::env(SCRATCH_OUT)]_input.def
set file [open $def w]
puts -nonewline $file $text
close $file
read_def $def
read_guides $::env(SCRATCH_GUIDES)
set block [ord::get_db_block]

proc name_set {path} {
  set names [dict create]
  if {$path ne "" && [file exists $path]} {
    set file [open $path]
    foreach name [split [string trim [read $file]] "\n"] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $file
  }
  return $names
}
set changed [name_set $::env(SCRATCH_NETS)]
set freed [name_set [expr {[info exists ::env(SCRATCH_FREED)] ? $::env(SCRATCH_FREED) : ""}]]
set later_round [info exists ::env(SCRATCH_REDO)]
set redo [name_set [expr {$later_round ? $::env(SCRATCH_REDO) : ""}]]

# The held nets get their own wires back from a copy of this session's database, whose vias and
# pins have the same ids.
set held_copy $::env(SCRATCH_OUT)_held.odb
write_db $held_copy

# The wire path iterator leaves out the router's patches (RECT in DEF), so the held nets' patches
# are read from the DEF itself.
proc def_patches {path} {
  set patches [dict create]
  set inside 0
  set current ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [string map {\\ ""} $name]
    }
    if {[regexp {(?:NEW|ROUTED|FIXED|COVER) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
        -> layer x y dx1 dy1 dx2 dy2]} {
      dict lappend patches $current [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    } elseif {[string first RECT $line] >= 0} {
      utl::error FLW 974 "ECO scratch: unparsed patch in the DEF: $line"
    }
  }
  close $file
  return $patches
}
set patches [def_patches $::env(SCRATCH_DEF)]
set tech [[ord::get_db] getTech]

set held [dict create]
set held_patches 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $freed [$net getName]]} {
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
  set key [string map {\\ ""} [$net getName]]
  if {[dict exists $patches $key]} {
    foreach patch [dict get $patches $key] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr held_patches
    }
  }
  odb::dbWire_destroy $wire
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "ECO scratch: no net $name"
  }
  if {[$net getWire] ne "NULL" && (!$later_round || [dict exists $redo $name])} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [dict keys $redo] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "ECO scratch: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO scratch: [dict size $held] nets held as special wiring ($held_patches patches), [dict size $freed] freed, [dict size $changed] to route\
  ([expr {$later_round ? "[dict size $redo] nets taken up again, the others keep their wires" : "all"}])"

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
