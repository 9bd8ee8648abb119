# Outline of the strip: about six times as wide as it is tall
source [file dirname [info script]]/common.tcl

set check "sdfec_top aspect"
set low 5.5
set high 6.5

set block [open_database $check]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {$width <= 0 || $height <= 0} {
  give_up $check "the block has no die area"
}

set aspect [expr {$width / $height}]
verdict $check [expr {$aspect >= $low && $aspect <= $high}] \
  [format "%.2f:1 (%.3f x %.3f um, %.0f um2), limits %.1f to %.1f" $aspect $width $height \
    [expr {$width * $height}] $low $high]
