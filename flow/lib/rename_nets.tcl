# Nets named like an instance are renamed, since Yosys cannot read a netlist in which a cell and
# a wire share a name. The layout is unchanged.
read_db $::env(RENAME_DB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    utl::error FLW 940 "cannot rename net $name: $new_name exists"
  }
  $net rename $new_name
  incr renamed
}
puts "Renamed $renamed nets that shared a name with an instance"
write_db $::env(RENAME_OUT)
