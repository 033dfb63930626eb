lassign $argv model_dir output_path
set flavors {R L SL}

# the kit's models take their data and clock through the delayed copies of
# the timing checks. simulators that skip specify blocks leave those copies
# undriven, so each one is assigned from its port and the checks are dropped.
proc convert {text} {
  regsub -all {specify.*?endspecify} $text {} text
  set result {}
  foreach line [split $text \n] {
    append result $line \n
    if {[regexp {^\s*module\s+\S+\s*\(([^)]*)\)} $line -> ports]} {
      set module_ports [regsub -all {[\s,]+} $ports " "]
    }
    if {[regexp {^\s*wire\s+(delayed_[^;]*);} $line -> names]} {
      foreach name [split [regsub -all {\s} $names ""] ,] {
        set port [string range $name [string length delayed_] end]
        if {$port in $module_ports} {
          append result "\tassign $name = $port;\n"
        }
      }
    }
  }
  return $result
}

set modules {}
set primitives {}
foreach path [lsort [glob $model_dir/asap7sc7p5t_*.v]] {
  set file [open $path]
  set text [read $file]
  close $file

  # each file carries the same primitives, which are kept once
  foreach primitive [regexp -all -inline {\mprimitive.*?endprimitive} $text] {
    regexp {primitive\s+(\w+)} $primitive -> name
    if {![dict exists $primitives $name]} {
      dict set primitives $name $primitive
    }
  }
  regsub -all {\mprimitive.*?endprimitive} $text {} text
  append modules [convert $text]
}

set output [open $output_path w]
dict for {name primitive} $primitives {
  puts $output $primitive
}
foreach flavor $flavors {
  puts $output [regsub -all {_ASAP7_75t_R\M} $modules "_ASAP7_75t_$flavor"]
}
close $output
