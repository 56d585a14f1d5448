# Picture of the placed die

source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# Draw cells, SRAMs, regions and pads without the supply grid
set picture $::env(PICTURE_FILE)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} -display_option {Misc/Instances/Names false} $picture

# Name the generator in a text chunk right after the PNG's header chunk
set channel [open $picture rb]
set png [read $channel]
close $channel
set text "Software\0OpenROAD save_image, flow/picture.tcl of Moorcroft-DFE, from [file tail $::env(PICTURE_DEF)]"
set chunk [binary format Ia*a*I [string length $text] tEXt $text [zlib crc32 tEXt$text]]
set channel [open $picture wb]
puts -nonewline $channel [string range $png 0 32]$chunk[string range $png 33 end]
close $channel
puts "picture: wrote $picture"
