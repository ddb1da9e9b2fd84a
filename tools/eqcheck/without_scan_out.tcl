lassign $argv source copy

set file [open $source r]
set text [read $file]
close $file

# the module's port list ends at the first ");", its declarations follow
set header_end [string first ");" $text]
if {$header_end < 0} {
  error "$source: no module header"
}
set header [string range $text 0 [expr {$header_end + 1}]]
set body [string range $text [expr {$header_end + 2}] end]

# scan_out stays as an internal wire, so that only the functional outputs are compared
set count [regsub {\n\s*scan_out,} $header "" header]
if {$count == 0} {
  set count [regsub {,\s*scan_out\);} $header ");" header]
}
if {$count != 1} {
  error "$source: scan_out is not in the port list"
}
if {[regsub {\n\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out;} $body "\n wire \\1scan_out;" body] != 1} {
  error "$source: no single output declaration of scan_out"
}

set file [open $copy w]
puts -nonewline $file $header$body
close $file
puts "wrote $copy without the scan_out port"
