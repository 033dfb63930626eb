# core clock period of each speed grade, in ps. QRX_GRADE names the grade,
# from the environment or as a variable of the session, and the release
# grade is the default.
set speed_grade release
if {[info exists ::env(QRX_GRADE)] && $::env(QRX_GRADE) ne ""} {
  set speed_grade $::env(QRX_GRADE)
} elseif {[info exists ::QRX_GRADE] && $::QRX_GRADE ne ""} {
  set speed_grade $::QRX_GRADE
}
set core_period [dict get {release 943 fast 892} $speed_grade]
