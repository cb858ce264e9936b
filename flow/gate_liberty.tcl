# The kit's clock gates pass GCLK only under a condition on ENA and SE, which OpenSTA does not meet while SE is held
# at 1 (shift), so every register behind a gate goes untimed there. Timing sessions read a run-time copy of each
# sequential library without that condition, as sign-off does. Returns the library to read: for a sequential library
# its copy in folder, otherwise the library itself. A sequential library without the condition stops the session,
# since its gates would then be timed differently from sign-off's without notice.
proc gate_condition_free {library folder} {
  if {![string match *_SEQ_* [file tail $library]]} {
    return $library
  }
  if {[file extension $library] ne ".lib"} {
    error "gate liberty: $library is not a plain Liberty file"
  }
  set copy $folder/[file tail $library]
  if {![file exists $copy]} {
    file mkdir $folder
    set file [open $library]
    set text [read $file]
    close $file
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      error "gate liberty: no clock gate condition in $library"
    }
    set file [open $copy.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.[pid] $copy
  }
  return $copy
}
