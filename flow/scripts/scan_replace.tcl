# ----------------------------------------------------------------------
# scan_replace.tcl
# Scan flops in place of plain flops
# ----------------------------------------------------------------------

# Runs before the power grid. The chains are stitched after the first
# global placement (scan_stitch.tcl).
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  if {"CLK" ni $pins || "GCLK" in $pins || [$master isBlock]} {
    continue
  }
  if {"SCE" in $pins} {
    incr scan
  } else {
    puts "ERROR: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
puts "Scan replacement: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
  utl::error FLW 960 "$plain flops were not replaced by scan flops"
}
