set kit [lindex $argv 0]
set channel [open $kit/withdrawn.txt]
set withdrawn [split [string trim [read $channel]] \n]
close $channel

# WITHDRAWN MACROS
set found 0
foreach path [lrange $argv 1 end] {
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        foreach name $withdrawn {
            if {[regexp "^\\s*\\\\?${name}\\M\\s*(#\\s*\\(.*\\))?\\s*(\\\\?\\S+)" $line -> parameters instance]} {
                puts stderr "ERROR: $path:$number: instance $instance of $name, a macro withdrawn from the SRAM release (use the 256x32 banks)"
                incr found
            }
        }
    }
    close $channel
}
if {$found} {
    puts stderr "ERROR: $found instances of withdrawn macros, build stopped"
    exit 1
}
