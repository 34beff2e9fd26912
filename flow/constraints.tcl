# Constraint reader

# Read an SDC file and stop on any warning of the reader. Where a name matches nothing,
# the reader only warns and drops the constraint.
proc read_constraints {path} {
  tee -variable messages [list read_sdc $path]
  if {[regexp -line {^\[WARNING } $messages]} {
    error "constraints: $path does not read cleanly, see the warnings above"
  }
}
