# Kit Liberty for the own timing checks, unpacked under build/own/lib/CORNER
#   tclsh scripts/own/liberty.tcl SS FF     prepares both corners before parallel sessions read them

source flow/common/platform.tcl

# The clock gate's falling arc is conditional on its enables, and OpenSTA then passes no rising
# edge through a gate held open, which leaves its registers untimed in shift. We read a run-time
# copy of the sequential library with that condition removed.
proc own_liberty_files {corner out} {
  set dir $out/lib/$corner
  file mkdir $dir
  set files {}
  foreach path [kit_liberty $corner {L R SL} $dir] {
    if {[string match *_SEQ_* [file tail $path]]} {
      set copy $dir/[file tail $path]
      if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
        set in [open $path]
        set text [read $in]
        close $in
        set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$count} { error "no conditional clock gate arc found in $path" }
        set part [open $copy.part w]
        puts -nonewline $part $text
        close $part
        file rename -force $copy.part $copy
      }
      set path $copy
    }
    lappend files $path
  }
  return $files
}

if {[info exists argv0] && [file tail $argv0] eq "liberty.tcl"} {
  set out [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "build/own"}]
  foreach corner $argv { puts "$corner: [llength [own_liberty_files $corner $out]] files" }
}
