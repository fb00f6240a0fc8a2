package require Tcl 8.6

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh [info script] LEF \[LISTING\]"
  exit 2
}
lassign $argv lef_file listing_file
set script_name scripts/[file tail [info script]]
set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
  puts stderr "pin order: $::lef_file: $text"
  exit 1
}

# TOKENS
# LEF is a stream of words ended by semicolons. A word that begins with # opens
# a comment to the end of the line; quoted strings are one word.
if {[catch {open $lef_file} file]} {
  fail "cannot open: $file"
}
set tokens {}
set token_lines {}
set number 0
while {[gets $file line] >= 0} {
  incr number
  foreach word [regexp -all -inline {"[^"]*"|[^\s"]+} $line] {
    if {[string index $word 0] eq "#"} break
    lappend tokens $word
    lappend token_lines $number
  }
}
close $file
set position 0
set token_count [llength $tokens]

# The next word, or a failure naming what was being read when the file ended.
proc next_token {context} {
  if {$::position >= $::token_count} {
    fail "the file ends inside $context (truncated?)"
  }
  set word [lindex $::tokens $::position]
  incr ::position
  return $word
}

proc here {} {
  return "line [lindex $::token_lines [expr {$::position - 1}]]"
}

# Words up to the next semicolon, which is taken.
proc statement {context} {
  set words {}
  while {[set word [next_token $context]] ne ";"} {
    lappend words $word
  }
  return $words
}

proc number {word context} {
  if {![string is double -strict $word]} {
    fail "[here]: '$word' is not a number in $context"
  }
  return $word
}

# UNITS
# Distances in LEF are always in microns; DATABASE MICRONS gives the grid. The
# other units are known and play no part here.
set known_units {
  TIME NANOSECONDS CAPACITANCE PICOFARADS RESISTANCE OHMS POWER MILLIWATTS
  CURRENT MILLIAMPS VOLTAGE VOLTS FREQUENCY MEGAHERTZ DATABASE MICRONS
}
set dbu ""

proc read_units {} {
  while {[set word [next_token UNITS]] ne "END"} {
    set words [linsert [statement UNITS] 0 $word]
    lassign $words kind unit value
    if {![dict exists $::known_units $kind] || [dict get $::known_units $kind] ne $unit} {
      fail "[here]: unknown unit '[join [lrange $words 0 1]]'"
    }
    if {[llength $words] != 3} {
      fail "[here]: unit '[join $words]' takes one value"
    }
    number $value "UNITS $kind"
    if {$kind eq "DATABASE"} {
      if {![string is integer -strict $value] || $value <= 0} {
        fail "[here]: DATABASE MICRONS $value is not a positive integer"
      }
      set ::dbu $value
    }
  }
  if {[next_token UNITS] ne "UNITS"} {
    fail "[here]: UNITS ends with END [lindex $::tokens [expr {$::position - 1}]]"
  }
}

# MACRO
# Pin records: name, use, and a list of shapes {layer x0 y0 x1 y1} in microns
# as written.
set macros {}
set pins {}
set pin_order {}
set size ""
set origin {0 0}

set macro_statements {CLASS FOREIGN EEQ LEQ SYMMETRY SITE PROPERTY FIXEDMASK SOURCE POWER}
set pin_statements {TAPERRULE DIRECTION NETEXPR SUPPLYSENSITIVITY GROUNDSENSITIVITY SHAPE MUSTJOIN PROPERTY
  CAPACITANCE RESISTANCE LEAKAGE RISETHRESH FALLTHRESH RISESATCUR FALLSATCUR VLO VHI TIEOFFR
  RISEVOLTAGETHRESHOLD FALLVOLTAGETHRESHOLD}

proc read_macro {} {
  set name [next_token MACRO]
  lappend ::macros $name
  while 1 {
    set word [next_token "MACRO $name"]
    switch -- $word {
      END {
        set closing [next_token "MACRO $name"]
        if {$closing ne $name} {
          fail "[here]: MACRO $name ends with END $closing"
        }
        return
      }
      PIN {
        read_pin
      }
      OBS - DENSITY {
        # Statements up to a bare END.
        while {[set inner [next_token "$word of MACRO $name"]] ne "END"} {
          statement "$word of MACRO $name"
        }
      }
      SIZE {
        set words [statement "SIZE of MACRO $name"]
        if {[llength $words] != 3 || [lindex $words 1] ne "BY"} {
          fail "[here]: SIZE of MACRO $name is not 'SIZE w BY h'"
        }
        set ::size [list [number [lindex $words 0] SIZE] [number [lindex $words 2] SIZE]]
      }
      ORIGIN {
        set words [statement "ORIGIN of MACRO $name"]
        if {[llength $words] != 2} {
          fail "[here]: ORIGIN of MACRO $name is not 'ORIGIN x y'"
        }
        set ::origin [list [number [lindex $words 0] ORIGIN] [number [lindex $words 1] ORIGIN]]
      }
      default {
        if {$word ni $::macro_statements} {
          fail "[here]: unexpected '$word' in MACRO $name"
        }
        statement "$word of MACRO $name"
      }
    }
  }
}

proc read_pin {} {
  set name [next_token PIN]
  if {[dict exists $::pins $name]} {
    fail "[here]: PIN $name is defined twice"
  }
  set use SIGNAL
  set shapes {}
  while 1 {
    set word [next_token "PIN $name"]
    switch -- $word {
      END {
        set closing [next_token "PIN $name"]
        if {$closing ne $name} {
          fail "[here]: PIN $name ends with END $closing"
        }
        break
      }
      USE {
        set use [lindex [statement "PIN $name"] 0]
      }
      PORT {
        lappend shapes {*}[read_port $name]
      }
      default {
        if {$word ni $::pin_statements && ![string match ANTENNA* $word]} {
          fail "[here]: unexpected '$word' in PIN $name"
        }
        statement "PIN $name"
      }
    }
  }
  dict set ::pins $name [list $use $shapes]
  lappend ::pin_order $name
}

proc read_port {pin} {
  set context "PORT of PIN $pin"
  set layer ""
  set shapes {}
  while {[set word [next_token $context]] ne "END"} {
    switch -- $word {
      LAYER {
        set layer [lindex [statement $context] 0]
      }
      CLASS - WIDTH {
        statement $context
      }
      RECT {
        set words [statement $context]
        if {[lindex $words 0] eq "MASK"} {
          set words [lrange $words 2 end]
        }
        if {[lindex $words 0] eq "ITERATE"} {
          fail "[here]: RECT ITERATE in PIN $pin is not read"
        }
        if {[llength $words] != 4} {
          fail "[here]: RECT in PIN $pin has [llength $words] values, not 4"
        }
        if {$layer eq ""} {
          fail "[here]: RECT in PIN $pin comes before any LAYER"
        }
        lassign $words x0 y0 x1 y1
        foreach value $words {
          number $value "RECT of PIN $pin"
        }
        lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      POLYGON - PATH - VIA {
        fail "[here]: $word shapes in PIN $pin are not read"
      }
      default {
        fail "[here]: unexpected '$word' in $context"
      }
    }
  }
  return $shapes
}

# FILE
# Header statements, the units, property definitions and macros, and END
# LIBRARY, which a file cut short lacks.
set header_statements {VERSION BUSBITCHARS DIVIDERCHAR NAMESCASESENSITIVE NOWIREEXTENSIONATPIN MANUFACTURINGGRID
  CLEARANCEMEASURE USEMINSPACING FIXEDMASK}
set ended 0
while {$position < $token_count} {
  set word [next_token "the file"]
  switch -- $word {
    UNITS {
      read_units
    }
    PROPERTYDEFINITIONS {
      while {[set inner [next_token PROPERTYDEFINITIONS]] ne "END"} {
        statement PROPERTYDEFINITIONS
      }
      next_token PROPERTYDEFINITIONS
    }
    MACRO {
      read_macro
    }
    END {
      if {[set closing [next_token "END LIBRARY"]] ne "LIBRARY"} {
        fail "[here]: unexpected END $closing"
      }
      set ended 1
      break
    }
    default {
      if {$word ni $header_statements} {
        fail "[here]: unexpected '$word' at the top level (not a macro LEF?)"
      }
      statement $word
    }
  }
}

# CHECKS
if {![llength $macros]} {
  fail "no MACRO"
}
if {[llength $macros] > 1} {
  fail "[llength $macros] MACROs ([join [lrange $macros 0 3] {, }]); this script reads one"
}
if {!$ended} {
  fail "no END LIBRARY: the file ends after MACRO [lindex $macros 0] (truncated?)"
}
if {$size eq ""} {
  fail "MACRO [lindex $macros 0] has no SIZE"
}
if {![llength $pin_order]} {
  fail "MACRO [lindex $macros 0] has no PIN"
}
set bare {}
foreach name $pin_order {
  if {![llength [lindex [dict get $pins $name] 1]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] PIN with no RECT: [join [lrange $bare 0 9] {, }]"
}
set dbu_given [expr {$dbu ne ""}]
if {!$dbu_given} {
  set dbu 1000
}

# GEOMETRY
# Everything goes to database units, shifted by the ORIGIN so that the outline
# runs from 0 to the SIZE. Offsets are kept doubled, since a centre may fall on
# half a unit.
proc dbu {value what} {
  set scaled [expr {$value * $::dbu}]
  set whole [expr {round($scaled)}]
  if {abs($scaled - $whole) > 1e-6} {
    fail "$what: $value um is off the grid of 1/$::dbu um"
  }
  return $whole
}

proc um {twice} {
  set text [format %.6f [expr {$twice / (2.0 * $::dbu)}]]
  regsub {(\.\d\d\d\d*?)0+$} $text {\1} text
  return $text
}

set macro [lindex $macros 0]
set width [dbu [lindex $size 0] SIZE]
set height [dbu [lindex $size 1] SIZE]
lassign [lmap value $origin { dbu $value ORIGIN }] origin_x origin_y

# Entries: {edge twice_offset layer pin}. A shape on a corner lies on two edges.
set edge_entries {R0 {} MX {}}
set off_edge {R0 {} MX {}}
set supply {R0 {} MX {}}
set signal_count 0
foreach name $pin_order {
  lassign [dict get $pins $name] use shapes
  set is_supply [expr {$use in {POWER GROUND}}]
  if {!$is_supply} {
    incr signal_count
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set x0 [expr {[dbu $x0 "PIN $name"] + $origin_x}]
    set x1 [expr {[dbu $x1 "PIN $name"] + $origin_x}]
    set y0 [expr {[dbu $y0 "PIN $name"] + $origin_y}]
    set y1 [expr {[dbu $y1 "PIN $name"] + $origin_y}]
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      fail "PIN $name has a $layer shape outside the outline"
    }
    foreach orientation {R0 MX} {
      if {$orientation eq "MX"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set edges {}
      if {$x0 == 0} {
        lappend edges [list left [expr {$y0 + $y1}]]
      }
      if {$x1 == $width} {
        lappend edges [list right [expr {$y0 + $y1}]]
      }
      if {$y0 == 0} {
        lappend edges [list bottom [expr {$x0 + $x1}]]
      }
      if {$y1 == $height} {
        lappend edges [list top [expr {$x0 + $x1}]]
      }
      if {$is_supply} {
        dict lappend supply $orientation [list $name $use $layer $x0 $y0 $x1 $y1 [lmap edge $edges { lindex $edge 0 }]]
        continue
      }
      if {![llength $edges]} {
        dict lappend off_edge $orientation [list $name $layer $x0 $y0 $x1 $y1]
      }
      foreach edge $edges {
        lassign $edge side twice
        dict lappend edge_entries $orientation [list $side $twice $layer $name]
      }
    }
  }
}

# LISTING
set edges {left right bottom top}
set edge_text {
  left {left edge (x = 0), offset = y from the lower end}
  right {right edge (x = width), offset = y from the lower end}
  bottom {bottom edge (y = 0), offset = x from the left end}
  top {top edge (y = height), offset = x from the left end}
}

# The view's path as the reader of the repository sees it: relative to the
# repository's root, without resolving the build folder's link.
proc shown_path {path} {
  set parts {}
  foreach part [file split [file join [pwd] $path]] {
    if {$part eq "."} continue
    if {$part eq ".."} {
      set parts [lrange $parts 0 end-1]
    } else {
      lappend parts $part
    }
  }
  set full [file join {*}$parts]
  set prefix $::root/
  if {[string first $prefix $full] == 0} {
    return [string range $full [string length $prefix] end]
  }
  return "[file tail $path] (outside the repository)"
}

# Bit ranges of a list of indices, as 0-5,8,10-12, or only the lowest and
# highest bit where the bits are scattered over more than three ranges.
proc ranges {indices} {
  set text {}
  set start ""
  foreach index [lsort -integer -unique $indices] {
    if {$start eq ""} {
      lassign [list $index $index] start last
    } elseif {$index == $last + 1} {
      set last $index
    } else {
      lappend text [expr {$start == $last ? $start : "$start-$last"}]
      lassign [list $index $index] start last
    }
  }
  lappend text [expr {$start == $last ? $start : "$start-$last"}]
  if {[llength $text] > 3} {
    set indices [lsort -integer $indices]
    return "some of [lindex $indices 0]-[lindex $indices end]"
  }
  return [join $text ,]
}

set out {}
lappend out "# Pin order of $macro by edge, as drawn (R0) and mirrored about the x axis (MX)."
lappend out "# Generated by $script_name from the view [shown_path $lef_file]"
lappend out "# (make pin-order); do not edit by hand."
lappend out "#"
lappend out [format "# Outline %s x %s um, %d database units a um%s." [um [expr {2 * $width}]] [um [expr {2 * $height}]] \
  $dbu [expr {$dbu_given ? "" : " (the LEF gives none; assumed)"}]]
lappend out "# Offsets are in um to the centre of each shape along its edge: along the left and"
lappend out "# right edges from the lower end, along the bottom and top edges from the left end."
lappend out "# MX is the copy in the Z row: a pin at y lies at [um [expr {2 * $height}]] - y, the bottom"
lappend out "# and top edges swap, and the left and right edges are measured from the new lower end."
lappend out "# A pin with shapes on more than one layer or edge is listed once for each."
lappend out [format "# %d signal pins, %d supply pins." $signal_count [expr {[llength $pin_order] - $signal_count}]]

# Summary: for each edge, each bus and layer, its bits and the span of its offsets.
foreach orientation {R0 MX} {
  lappend out ""
  lappend out "== $orientation summary by edge, bus and layer"
  lappend out [format "%-7s %-17s %-5s %5s  %-18s %9s %9s" edge bus layer pins bits first last]
  foreach edge $edges {
    set groups {}
    foreach entry [dict get $edge_entries $orientation] {
      lassign $entry side twice layer name
      if {$side ne $edge} continue
      if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        lassign [list $name ""] bus bit
      }
      set key [list $bus $layer]
      if {![dict exists $groups $key]} {
        dict set groups $key [list {} $twice $twice 0]
      }
      lassign [dict get $groups $key] bits low high count
      if {$bit ne ""} {
        lappend bits $bit
      }
      dict set groups $key [list $bits [expr {min($low, $twice)}] [expr {max($high, $twice)}] [incr count]]
    }
    set rows {}
    dict for {key group} $groups {
      lappend rows [list {*}$key {*}$group]
    }
    foreach row [lsort -integer -index 3 $rows] {
      lassign $row bus layer bits low high count
      lappend out [format "%-7s %-17s %-5s %5d  %-18s %9s %9s" $edge $bus $layer $count \
        [expr {[llength $bits] ? [ranges $bits] : "-"}] [um $low] [um $high]]
    }
  }
}

foreach orientation {R0 MX} {
  set entries [dict get $edge_entries $orientation]
  foreach edge $edges {
    set rows [lmap entry $entries {
      if {[lindex $entry 0] ne $edge} continue
      lrange $entry 1 end
    }]
    set rows [lsort -unique $rows]
    set rows [lsort -dictionary -index 2 $rows]
    set rows [lsort -dictionary -index 1 $rows]
    set rows [lsort -integer -index 0 $rows]
    lappend out ""
    lappend out "== $orientation [dict get $edge_text $edge]: [llength $rows] shapes"
    foreach row $rows {
      lassign $row twice layer name
      lappend out [format "%9s  %-3s  %s" [um $twice] $layer $name]
    }
  }
  set loose [dict get $off_edge $orientation]
  lappend out ""
  lappend out "== $orientation signal pin shapes on no edge: [llength $loose]"
  foreach item [lsort -dictionary -index 0 $loose] {
    lassign $item name layer x0 y0 x1 y1
    lappend out [format "%-20s %-3s  x %s to %s, y %s to %s" $name $layer \
      [um [expr {2 * $x0}]] [um [expr {2 * $x1}]] [um [expr {2 * $y0}]] [um [expr {2 * $y1}]]]
  }
}

# Supply pins are not part of the pin order. They are listed by their shapes,
# with the edges that each reaches.
foreach orientation {R0 MX} {
  set items [dict get $supply $orientation]
  lappend out ""
  lappend out "== $orientation supply pin shapes, not part of the order: [llength $items]"
  foreach item [lsort -integer -index 4 [lsort -integer -index 3 $items]] {
    lassign $item name use layer x0 y0 x1 y1 reached
    lappend out [format "%-5s %-6s %-3s  x %s to %s, y %s to %s, on edges: %s" $name $use $layer \
      [um [expr {2 * $x0}]] [um [expr {2 * $x1}]] [um [expr {2 * $y0}]] [um [expr {2 * $y1}]] \
      [expr {[llength $reached] ? [join $reached {, }] : "none"}]]
  }
}

set text [join $out \n]\n
if {$listing_file eq ""} {
  puts -nonewline $text
} else {
  set temporary $listing_file.new
  set file [open $temporary w]
  puts -nonewline $file $text
  close $file
  file rename -force $temporary $listing_file
}

set counts {}
foreach edge $edges {
  set count 0
  foreach entry [dict get $edge_entries R0] {
    if {[lindex $entry 0] eq $edge} {
      incr count
    }
  }
  lappend counts "$edge $count"
}
puts stderr [format "pin order: %s, %d signal pins; R0 shapes on edges: %s; %d signal shapes on no edge; %d supply shapes%s" \
  $macro $signal_count [join $counts {, }] [llength [dict get $off_edge R0]] [llength [dict get $supply R0]] \
  [expr {$listing_file eq "" ? "" : "; written to $listing_file"}]]
