lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# port list of the top
set header [format {module\s+%s\s*\(([^;]*)\);} $top]
if {![regexp -indices $header $text -> span]} {
  puts stderr "remove_ports: no module $top in $source"
  exit 1
}
lassign $span first last
set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
if {[llength $kept] != [llength $names] - [llength $ports]} {
  puts stderr "remove_ports: $top lacks some of $ports"
  exit 1
}
set text [string replace $text $first $last "[join $kept ",\n    "]"]

# a removed output stays as a wire, so that its driver keeps a net
foreach port $ports {
  set declaration [format {\moutput(\s+\[[^]]*\])?\s+%s\s*;} $port]
  if {![regsub $declaration $text [format {wire\1 %s;} $port] text]} {
    puts stderr "remove_ports: $port is no output of $top"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
