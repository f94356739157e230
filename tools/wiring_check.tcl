# Wiring check hook

# Count opens and dead ends by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
