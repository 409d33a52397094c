# ----------------------------------------------------------------------
# abstract_view.tcl
# Abstract LEF, supply straps and netlists of the routed block
# ----------------------------------------------------------------------

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------
set strap_layer met5
set straps [open $::env(VIEWS_STRAPS) w]
puts $straps "units [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
        continue
      }
      puts $straps "[$net getName] $type $strap_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
    }
  }
}
close $straps

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
# The logical netlist leaves out every physical-only cell, as the flow's
# 6_final.v does. The netlist with supply pins keeps the taps and antenna
# diodes, which hold devices for LVS, and drops only the fill.
set physical_only {}
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[string match ENDCAP* $type] || $type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH
                                                 CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
    if {$type eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill $::env(VIEWS_NETLIST_PG)
