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
# where the reset bounds count from. the reason of the bounds is one core
# period from the reset pin. the release grade counts it from the mean clock
# arrival at the registers, which is stricter by that arrival and is kept so
# that the release grade's build stays as released; the fast grade counts it
# from the pin.
set reset_bound_start [dict get {release mean fast pin} $speed_grade]
