set block [ord::get_db_block]
set db [ord::get_db]

# KINDS
# Every spare is RVT. An RVT cell leaks about a tenth of an LVT one, spares
# switch only once an ECO has wired them in, and a metal-only change cannot
# give a cell another threshold voltage anyway. ASAP7 has no 2:1 mux, so an
# AO22 stands in for one, with an inverter of its own on the select.
set masters {
  inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1
  xor2 XOR2x1 mux AO22x1 muxsel INVx1 flop SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}

# Inputs go to the island's tie-low, except those of the NAND2 and OAI21,
# which go to its tie-high, so that both ties drive loads.
set tied_high {nand2 oai21}

set kinds {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] kind count
  if {![dict exists $masters $kind] || ![string is integer -strict $count] || $count < 1} {
    error "spares: unreadable entry $entry in SPARE_MIX"
  }
  dict set kinds $kind $count
  if {$kind eq "mux"} {
    dict set kinds muxsel $count
  }
}

# CLOCK
# The spare flop hangs on the root clock net, so that the flow checks see a
# clocked register. At the top the tree builder gives it a leaf; the tile
# moves it behind a clock gate around the tree (spare_clocks.tcl). A flop
# with its clock tied off is an unclocked register to the
# timer, which the flow checks fail.
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no clock net on port $::env(SPARE_CLOCK)"
}
set clock_net [$clock_port getNet]

# AREA
# The tile spreads its islands over the core. The top puts them in the band
# between the two rows of tiles, where its own logic lies.
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
if {$::env(SPARE_AREA) eq "band"} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set y0 [$core yMin]
  set y1 [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SPARE_TILE_MASTER)} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set y0 [expr {max($y0, [$box yMax])}]
    } else {
      set y1 [expr {min($y1, [$box yMin])}]
    }
  }
  if {$y0 == [$core yMin] || $y1 == [$core yMax]} {
    error "spares: no band between two rows of $::env(SPARE_TILE_MASTER)"
  }
} elseif {$::env(SPARE_AREA) ne "core"} {
  error "spares: SPARE_AREA is core or band, not $::env(SPARE_AREA)"
}

# COVERED CELLS
# The tile covers its registers, the top every cell of its own logic. The
# buffers that the flow puts at ports and in repair are left out, because a
# fix can tap their nets at the logic on either side.
proc covered {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    return 0
  }
  if {$::env(SPARE_COVER) eq "registers"} {
    return [regexp {^(SDFH|DFF)} [$master getName]]
  }
  return [expr {![string match BUF* [$master getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GRID
# Each island stands at the middle of the covered cells of its grid cell,
# which keeps it off the SRAMs and brings it no farther from them than the
# middle of the grid cell would. A grid cell with nothing to cover gets no
# island.
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {double($x1 - $x0) / $columns}]
set pitch_y [expr {double($y1 - $y0) / $rows}]
set extents {}
foreach inst [$block getInsts] {
  if {![covered $inst]} continue
  lassign [centre $inst] x y
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
  set key [list [expr {int(($x - $x0) / $pitch_x)}] [expr {int(($y - $y0) / $pitch_y)}]]
  if {[dict exists $extents $key]} {
    lassign [dict get $extents $key] left bottom right top
    dict set extents $key [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
      [expr {max($right, $x)}] [expr {max($top, $y)}]]
  } else {
    dict set extents $key [list $x $y $x $y]
  }
}
if {![dict size $extents]} {
  error "spares: nothing to cover in the spare area"
}

# ISLANDS
# An island's cells are set out in rows about 3 um wide around its middle,
# on the site grid, and detailed placement legalizes them with the rest.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_width [expr {3 * [$block getDefUnits]}]

set islands 0
set cells 0
foreach key [lsort -dictionary [dict keys $extents]] {
  lassign $key column row
  lassign [dict get $extents $key] left bottom right top
  set prefix spare_${column}_${row}

  set instances {}
  foreach kind {tielo tiehi} {
    set master [$db findMaster [dict get $masters $kind]_ASAP7_75t_R]
    lappend instances [odb::dbInst_create $block $master ${prefix}_$kind]
  }
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [[lindex $instances 0] findITerm L] connect $low
  [[lindex $instances 1] findITerm H] connect $high

  dict for {kind count} $kinds {
    set master [$db findMaster [dict get $masters $kind]_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spares: no master [dict get $masters $kind]_ASAP7_75t_R"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$kind in $tied_high} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      lappend instances $inst
    }
  }

  # The flop stays free of dont_touch, or the tree builder stops (ODB-0370).
  foreach inst $instances {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  set middle_x [expr {($left + $right) / 2}]
  set middle_y [expr {($bottom + $top) / 2}]
  set layout {}
  set width 0
  foreach inst $instances {
    set cell_width [[$inst getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $row_width} {
      set width 0
    }
    if {$width == 0} {
      lappend layout {}
    }
    lset layout end [concat [lindex $layout end] [list $inst]]
    incr width $cell_width
  }
  set y [expr {$middle_y - [llength $layout] * $row_height / 2}]
  foreach line $layout {
    set width 0
    foreach inst $line {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$middle_x - $width / 2}]
    foreach inst $line {
      set snap_x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
      set snap_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
      $inst setLocation $snap_x $snap_y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }
    incr y $row_height
  }

  incr islands
  incr cells [llength $instances]
}

global_connect
puts "spares: $cells cells in $islands islands on a $columns x $rows grid"
