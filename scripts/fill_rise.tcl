set database $::env(FILL_DB)
set variant $::env(FILL_VARIANT)
set out $::env(FILL_WORK)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# fill by layer
set fills [$block getFills]
if {[llength $fills] == 0} {
  puts "FAIL: $database holds no metal fill, so there is nothing to bound"
  exit 1
}
set by_layer {}
foreach fill $fills {
  dict incr by_layer [[$fill getTechLayer] getName]
}
puts "fill in $database: [llength $fills] shapes ([join [lmap {layer count} $by_layer {list $layer $count}] {, }])"

# The extractor skips fill objects, so the fill is copied into a special wire of the ground net, which
# it does extract. Grounded fill draws more capacitance than floating fill, so the rise is an upper bound.
if {$variant eq "grounded"} {
  set ground NULL
  foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND" && [$net isSpecial]} {
      set ground $net
      break
    }
  }
  if {$ground eq "NULL"} {
    puts "FAIL: $database has no ground net to tie the fill to"
    exit 1
  }
  set wire [odb::dbSWire_create $ground ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
  }
  puts "fill tied to [$ground getName]"
} elseif {$variant eq "plain"} {
  write_def $out/routed.def
} else {
  puts "FAIL: FILL_VARIANT must be plain or grounded, not $variant"
  exit 1
}

# rules and cut resistances of the sign-off extraction, nominal corner
if {[llength $::env(CUT_RESISTANCE)] == 0} {
  puts "FAIL: no cut resistances given"
  exit 1
}
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    puts "FAIL: CUT_RESISTANCE names $layer, which the technology does not have"
    exit 1
  }
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES_FILE)
write_spef $out/$variant.spef
puts "session complete"
