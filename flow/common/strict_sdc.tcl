# Reads a constraint file and stops on any warning of the reader, such as a
# pattern that matches nothing or a command that does nothing. The flow would
# otherwise carry a stale constraint silently.
proc read_strict_sdc {path} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $path]} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  set warnings [regexp -all -line -inline {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
  if {[llength $warnings] > 0} {
    utl::error FLW 940 "[llength $warnings] warnings while reading [file tail $path]."
  }
}
