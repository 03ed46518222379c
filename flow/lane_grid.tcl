# =============================================================================
# lane_grid.tcl : lane power grid, M1 rails, M5 and M6 straps
# =============================================================================

# M6 straps are the lane's supply pins, reached by the top's M7 straps. M5
# straps run over the SRAMs and drop vias onto their M4 supply stripes.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails on every row boundary. A 5.4 um strap pitch keeps each M1 rail span
# short enough for the lane's 0.5% share of the static drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# One column of cuts under each M5 strap: the outer cuts of a wider array
# stood 27 nm from routed V1 vias and from V1 inside scan flops, against the
# deck's 30 nm (V1.S.3), which the router does not know.
add_pdn_connect -grid core -layers {M1 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Via pads on the SRAM stripes
# -----------------------------------------------------------------------------
# The grid sizes the M4 pad of each via onto an SRAM supply stripe to the
# stripe's own 96 nm, an even multiple of the 24 nm M4 width, which the deck
# bars (M4.W.3). The kit has no layout for the SRAMs, so in the GDS the pads
# stand alone. Each such pad is cut by 24 nm, keeping both cuts, which it
# still encloses by 24 nm.
set block [ord::get_db_block]
foreach via [$block getVias] {
  set pad ""
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4" && ([$box yMax] - [$box yMin]) % 48 == 0} {
      set pad $box
    }
  }
  if {$pad eq ""} continue

  set trimmed [odb::dbVia_create $block "[$via getName]_m4trim"]
  foreach box [$via getBoxes] {
    set y_min [$box yMin]
    set y_max [$box yMax]
    if {$box eq $pad} {
      incr y_min 12
      incr y_max -12
    }
    odb::dbBox_create $trimmed [$box getTechLayer] [$box xMin] $y_min [$box xMax] $y_max
  }

  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] ne $via} continue
        lassign [$sbox getViaXY] x y
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $trimmed $x $y $shape
        incr count
      }
    }
  }
  puts "via [$via getName]: $count pads trimmed to [expr {[$pad yMax] - [$pad yMin] - 24}] nm"
}
