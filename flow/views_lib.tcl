# Liberty timing model of a final database at one corner, in functional mode
#
# One corner per session: with several loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the chip level.

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The functional SDC holds test_mode and scan_en low, as the chip does in operation. The SDC comes without
# set_driving_cell, because write_timing_model would count the driver into every arc. Derates are taken off, so that the chip's own on-chip variation applies to the arcs once.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
unset_timing_derate
read_spef $::env(VIEWS_SPEF)

set library $::env(VIEWS_LIBRARY)
set cell [$block getName]
write_timing_model -library_name $library -cell_name $cell $::env(VIEWS_LIB)

# Supply pins and area
# write_timing_model gives the supply ports as plain inputs and the cells' area as the cell's area. The supplies
# become pg_pin groups, as in the kit's SRAM views, and the area becomes the die's.
set file [open $::env(VIEWS_LIB)]
set text [read $file]
close $file

if { ![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage] } {
  utl::error FLW 70 "no nom_voltage in $::env(VIEWS_LIB)"
}
set voltage_maps ""
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    continue
  }
  set name [$net getName]
  set level [expr { $type == "POWER" ? $voltage : 0 }]
  set role [expr { $type == "POWER" ? "primary_power" : "primary_ground" }]
  append voltage_maps "  voltage_map ([string toupper $name], $level);\n"
  set pin_pattern [string map [list NAME $name] {pin\("NAME"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : [string toupper $name];\n      pg_type : $role;\n    }"
  if { [regsub $pin_pattern $text $pg_pin text] != 1 } {
    utl::error FLW 71 "supply pin $name not found once in $::env(VIEWS_LIB)"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_maps" text

set die [$block getDieArea]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set area [format "%.3f" [expr { [$die dx] * [$die dy] / $dbu / $dbu }]]
if { [regsub {area : [0-9.]+ *;?\n} $text "area : $area;\n" text] != 1 } {
  utl::error FLW 72 "no cell area in $::env(VIEWS_LIB)"
}

set file [open $::env(VIEWS_LIB) w]
puts -nonewline $file $text
close $file
puts "views: $library, cell $cell, area $area um2"
