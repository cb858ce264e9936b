# The build stops on any name in the constraints that matches nothing.
sta::redirect_string_begin
set line_mode flow
set status [catch {source $::env(STONECROP_ROOT)/constraints/line.sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$status} {
  error $message
}
if {[regexp {not found|no valid objects} $warnings]} {
  error "constraints: a name matches nothing"
}
