source flow/views_read.tcl

set corner $::env(CORNER)
write_timing_model -library_name fltx_$corner -cell_name fltx $::env(OUT).raw

# the model says what wrote it, in place of the tool's own first line
set in [open $::env(OUT).raw]
set text [read $in]
close $in
regsub {^/\*[^\n]*\*/\n} $text {} text
set text "/* timing model of fltx at $corner in func, written by make views (flow/views_model.tcl) from the final layout */\n$text"
set out [open $::env(OUT) w]
puts -nonewline $out $text
close $out
file delete $::env(OUT).raw
