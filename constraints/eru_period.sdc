# CORE PERIOD
# The functional core clock's period in ps, which sets every bound below that
# is one core period. Each level passes it as ERU_CORE_PERIOD_PS (the sign-off
# for each mode, the flow from its settings); the base's 1000 stands when none
# is given.
if {[info exists ::ERU_CORE_PERIOD_PS]} {
  set core_period $::ERU_CORE_PERIOD_PS
} elseif {[info exists ::env(ERU_CORE_PERIOD_PS)]} {
  set core_period $::env(ERU_CORE_PERIOD_PS)
} else {
  set core_period 1000
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "ERU_CORE_PERIOD_PS is not a period in ps: '$core_period'"
}
