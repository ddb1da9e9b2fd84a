lassign $argv source copy port

set file [open $source r]
set text [read $file]
close $file

# the cell output that drives the port moves to a wire of its own, so that the port floats
set escaped [string map {[ \\[ ] \\] . \\.} $port]
set pattern "\\.(X|Y|Q|Q_N|GCLK|L_HI|L_LO)\\($escaped\\)"
set count [regsub -all $pattern $text ".\\1(${port}_undriven)" text]
if {$count != 1} {
  error "$source: $count cell outputs drive $port, expected 1"
}

# declare the new wire after the module header
set header_end [string first ");" $text]
set text "[string range $text 0 [expr {$header_end + 1}]]\n wire ${port}_undriven;[string range $text [expr {$header_end + 2}] end]"

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "wrote $copy with $port undriven"
