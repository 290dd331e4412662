# ============================================================================
# density_image.tcl  Cell density picture of a placed database
# ============================================================================

read_db $::env(IMAGE_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set bin   [expr {15 * $units}]
set scale 4
set columns [expr {int(ceil(double([$die xMax]) / $bin))}]
set rows    [expr {int(ceil(double([$die yMax]) / $bin))}]

# ----------------------------------------------------------------------------
# Area of cells and macros in each bin
# ----------------------------------------------------------------------------

proc cover {name box} {
  upvar 1 $name grid
  global bin columns rows
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  for {set column [expr {$x1 / $bin}]} {$column <= ($x2 - 1) / $bin && $column < $columns} {incr column} {
    for {set row [expr {$y1 / $bin}]} {$row <= ($y2 - 1) / $bin && $row < $rows} {incr row} {
      set width  [expr {min($x2, ($column + 1) * $bin) - max($x1, $column * $bin)}]
      set height [expr {min($y2, ($row + 1) * $bin) - max($y1, $row * $bin)}]
      set key $column,$row
      set grid($key) [expr {([info exists grid($key)] ? $grid($key) : 0.0) + double($width) * $height}]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    cover macro [$inst getBBox]
  } elseif {[$inst isPlaced]} {
    cover cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    cover keep_out [$blockage getBBox]
  }
}

# ----------------------------------------------------------------------------
# PNG, four pixels a bin, north up
# ----------------------------------------------------------------------------

# Cells run from white through blue to red as a bin fills, macros are dark
# grey and keep-outs light grey.
proc colour {density} {
  set density [expr {min(1.0, $density)}]
  if {$density < 0.6} {
    set level [expr {$density / 0.6}]
    return [list [expr {int(255 - 215 * $level)}] [expr {int(255 - 175 * $level)}] 255]
  }
  set level [expr {($density - 0.6) / 0.4}]
  return [list [expr {int(40 + 215 * $level)}] [expr {int(80 - 80 * $level)}] [expr {int(255 - 255 * $level)}]]
}

set area [expr {double($bin) * $bin}]
set image ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [binary format c 0]
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    if {[info exists macro($key)] && $macro($key) > 0.5 * $area} {
      set pixel {70 70 70}
    } elseif {[info exists keep_out($key)] && $keep_out($key) > 0.5 * $area && ![info exists cell($key)]} {
      set pixel {200 200 200}
    } else {
      set pixel [colour [expr {[info exists cell($key)] ? $cell($key) / $area : 0.0}]]
    }
    append line [string repeat [binary format ccc {*}$pixel] $scale]
  }
  append image [string repeat $line $scale]
}

proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set file [open $::env(IMAGE_PNG) wb]
puts -nonewline $file [binary format c8 {-119 80 78 71 13 10 26 10}]
puts -nonewline $file [chunk IHDR [binary format IIccccc [expr {$scale * $columns}] [expr {$scale * $rows}] 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $image]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "wrote $::env(IMAGE_PNG): [expr {$scale * $columns}] x [expr {$scale * $rows}]"
