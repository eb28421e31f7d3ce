# l2x_slice placement picture

# Draw the picture without the GUI, which cannot write images here.

read_db build/l2x_slice/3_5_repair.odb
set block [ord::get_db_block]
set file build/l2x_slice/reports/placement.png

# canvas, 2.5 pixels a micron
set die [$block getDieArea]
set scale [expr {2.5 / [$block getDbUnitsPerMicron]}]
set width [expr {int(ceil([$die dx] * $scale))}]
set height [expr {int(ceil([$die dy] * $scale))}]
set pixels [lrepeat [expr {$width * $height}] 0]

# palette: background, core, macro, logic, flop, buffer, clock gate, tap
set palette {255 255 255  235 235 235  120 120 130  90 170 90  60 90 200  240 150 40  220 30 30  200 200 200}

proc paint {box color} {
    global pixels width height scale
    set x0 [expr {max(0, int([$box xMin] * $scale))}]
    set x1 [expr {min($width - 1, int([$box xMax] * $scale))}]
    set y0 [expr {max(0, int([$box yMin] * $scale))}]
    set y1 [expr {min($height - 1, int([$box yMax] * $scale))}]
    for {set y $y0} {$y <= $y1} {incr y} {
        set row [expr {($height - 1 - $y) * $width}]
        for {set x $x0} {$x <= $x1} {incr x} {
            lset pixels [expr {$row + $x}] $color
        }
    }
}

# draw the core, the macros, then the cells
paint [$block getCoreArea] 1
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set color 3
    if {[[$inst getMaster] isBlock]} { set color 2 }
    if {[regexp {^(SDF|DFF)} $name]} { set color 4 }
    if {[regexp {^(BUF|HB)} $name]} { set color 5 }
    if {[regexp {^ICG} $name]} { set color 6 }
    if {[regexp {^TAPCELL} $name]} { set color 7 }
    paint [$inst getBBox] $color
}

# write an 8-bit indexed PNG
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
for {set y 0} {$y < $height} {incr y} {
    append raw [binary format c 0] [binary format c* [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]]]
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
append png [chunk PLTE [binary format c* $palette]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
file mkdir [file dirname $file]
set channel [open $file wb]
puts -nonewline $channel $png
close $channel
puts "saved $file, $width x $height pixels"
