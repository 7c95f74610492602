# ============================================================================
# images.tcl : cell density map of a stage
# ============================================================================

source [file dirname [info script]]/platform.tcl

set image_db     [env_default IMAGE_ODB    $build_dir/placed.odb]
set image_prefix [env_default IMAGE_PREFIX $build_dir/placed]

read_db $image_db

# ============================================================================
# Density map
# ============================================================================
# The viewer's heat maps stay empty without a display, so the map is drawn
# here: standard-cell area per 2 um bin from black (empty) to white (full),
# macros in blue and the keep-out in red.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set bin      [expr {2 * $dbu}]
set die      [$block getDieArea]
set columns  [expr {int(ceil(double([$die dx]) / $bin))}]
set rows     [expr {int(ceil(double([$die dy]) / $bin))}]
set scale    6

set area [dict create]
set mask [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set x [expr {[$box xMin] / $bin}]} {$x < [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y < [$box yMax] / $bin} {incr y} {
        dict set mask $x,$y macro
      }
    }
    continue
  }
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  dict incr area $key [expr {[$box getDX] * [$box getDY]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x < [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y < [$box yMax] / $bin} {incr y} {
      dict set mask $x,$y keepout
    }
  }
}

set pixels ""
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line "\x00"
  for {set x 0} {$x < $columns} {incr x} {
    set kind [expr {[dict exists $mask $x,$y] ? [dict get $mask $x,$y] : "cells"}]
    switch $kind {
      macro   { set rgb [binary format ccc 40 60 160] }
      keepout { set rgb [binary format ccc 160 30 30] }
      default {
        set used 0
        if {[dict exists $area $x,$y]} {
          set used [dict get $area $x,$y]
        }
        set level [expr {min(255, int(255.0 * $used / ($bin * $bin)))}]
        set rgb [binary format ccc $level $level $level]
      }
    }
    append line [string repeat $rgb $scale]
  }
  append pixels [string repeat $line $scale]
}

proc png_chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}
set png [open ${image_prefix}_density.png wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [png_chunk IHDR [binary format IIccccc \
  [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $pixels]]
puts -nonewline $png [png_chunk IEND ""]
close $png
