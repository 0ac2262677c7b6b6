# Verdict line of an own check

# Prints the check's verdict and ends the session with its status
proc verdict {check passed figure} {
  puts "$check: [expr {$passed ? {PASS} : {FAIL}}], $figure"
  exit [expr {$passed ? 0 : 1}]
}
