lassign $argv input_path output_path instance_pattern pin value

set file [open $input_path]
set text [read $file]
close $file

# pin tied in each statement of a matching instance
set statements [split $text ";"]
set edited 0
set result {}
foreach statement $statements {
  if {[regexp {^\s*[A-Za-z][A-Za-z0-9_]*\s+\\?(\S+)\s*\(} $statement -> name] &&
      ($name eq $instance_pattern || [string match $instance_pattern $name]) &&
      [regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($value\)" statement]} {
    incr edited
    puts "tied $pin of $name to $value"
  }
  lappend result $statement
}
if {$edited == 0} {
  puts "no instance matches $instance_pattern with a pin $pin"
  exit 1
}

set file [open $output_path w]
puts -nonewline $file [join $result ";"]
close $file
