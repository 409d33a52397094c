# ----------------------------------------------------------------------
# clock_pad_cells.tcl
# Tree builder's balance buffers on a smaller cell
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Balance buffers as clkbuf_4
# A balance stage drives one clock input a few um away, where a clkbuf_4
# gives the same delay as a clkbuf_16 at ss (22 stages ahead of the
# ungated registers of r23's placement: 5.460 against 5.280 ns, slew
# 0.117 ns) for a third of its area and input capacitance.
set pad_master [[ord::get_db] findMaster $::env(HS_PAD_CELL)]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^delaybuf_\d+_} $name]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  set load ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set load $iterm
    }
  }
  set load_master [[$load getInst] getMaster]
  if {![regexp {__(clk)?buf_\d+$|dlclkp_\d+$} [$load_master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set other [[$load getInst] getBBox]
  set distance [expr {abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])}]
  if {$distance > $::env(HS_PAD_NET_UM) * $dbu} {
    continue
  }
  if {[$inst getMaster] ne $pad_master} {
    $inst swapMaster $pad_master
    incr resized
  }
}
utl::info FLW 982 "$resized balance buffers resized to $::env(HS_PAD_CELL)"

